# ==============================================================================
# arcs.py  Model arcs against the block's own timing
# ==============================================================================

import argparse
import re
import sys


def read_arcs(path):
    arcs = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 5:
                arcs[tuple(fields[:4])] = float(fields[4])
    return arcs


def compare(arguments):
    block = read_arcs(arguments.block)
    model = read_arcs(arguments.model)
    failures = []
    worst = 0.0
    print(f"{'port':<16}{'check':<8}{'clock':<10}{'edge':<6}{'block':>10}{'model':>10}{'diff':>8}")
    for key in sorted(set(block) | set(model)):
        if key not in block or key not in model:
            failures.append(f"{' '.join(key)} only in the {'model' if key in model else 'block'}")
            continue
        difference = model[key] - block[key]
        worst = max(worst, abs(difference))
        flag = "" if abs(difference) <= arguments.tolerance else "  beyond"
        print(f"{key[0]:<16}{key[1]:<8}{key[2]:<10}{key[3]:<6}{block[key]:>10.2f}{model[key]:>10.2f}{difference:>8.2f}{flag}")
        if flag:
            failures.append(f"{key[0]} {key[1]} {key[3]} off by {difference:+.1f} ps")
    if not block:
        failures.append("no arc measured")
    if failures:
        print(f"COMPARE FAIL  {', '.join(failures)}")
        return 1
    print(f"COMPARE PASS  {len(block)} arcs within {arguments.tolerance:g} ps (worst {worst:.1f} ps)")
    return 0


# Adds ps to the setup constraint of one input, to make a model that is off.
def shift(arguments):
    with open(arguments.liberty) as stream:
        text = stream.read()
    start = text.index(f'pin("{arguments.port}")')
    setup = text.index("timing_type : setup_rising", start)
    end = text.index("}\n      }", setup)
    values = re.sub(r'values\("([-\d.]+)"\)',
                    lambda match: f'values("{float(match.group(1)) + arguments.ps:.5f}")',
                    text[setup:end])
    with open(arguments.liberty, "w") as stream:
        stream.write(text[:setup] + values + text[end:])
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
parser_compare = commands.add_parser("compare")
parser_compare.add_argument("block")
parser_compare.add_argument("model")
parser_compare.add_argument("--tolerance", type=float, required=True)
parser_compare.set_defaults(run=compare)
parser_shift = commands.add_parser("shift")
parser_shift.add_argument("liberty")
parser_shift.add_argument("port")
parser_shift.add_argument("ps", type=float)
parser_shift.set_defaults(run=shift)
arguments = parser.parse_args()
sys.exit(arguments.run(arguments))
