# ==============================================================================
# arcs.py  A model with one input's setup moved, for the views self-test
# ==============================================================================

import argparse
import re
import sys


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
parser_shift = commands.add_parser("shift")
parser_shift.add_argument("liberty")
parser_shift.add_argument("port")
parser_shift.add_argument("ps", type=float)
parser_shift.set_defaults(run=shift)
arguments = parser.parse_args()
sys.exit(arguments.run(arguments))
