# ==============================================================================
# ports.py  Port-by-port timing of a view against the block's own
# ==============================================================================
"""Compares two port files written by common.tcl (write_ports).

Each line: name clock direction, then the worst slack of a rise and a fall
for max and for min, then the latest and earliest arrival of a rise and a
fall at an output; '-' where there is no path, or 'const' for a port held by
case analysis. Inputs are judged on setup (max) and hold (min), outputs on
their latest (max) and earliest (min) clock-to-output, as slacks. Every line
must be in both files, with a path in both or in neither, within the
tolerance. The worst difference is printed by port group, and with --spread
the spread of the block's clock-to-output by output group.

usage: ports.py BLOCK VIEW --tolerance PS [--spread] [--label TEXT]
"""

import argparse
import re
import sys

CHECKS = {"input": ("setup", "hold"), "output": ("max", "min")}


def read_ports(path):
    ports = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 4 and fields[3] == "const":
                ports[tuple(fields[:2])] = (fields[2], "const")
                continue
            if len(fields) != 11 or fields[2] not in CHECKS:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            values = [None if field == "-" else float(field) for field in fields[3:]]
            ports[tuple(fields[:2])] = (fields[2], values)
    if not ports:
        raise ValueError(f"{path}: no port")
    return ports


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("view")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--spread", action="store_true")
    parser.add_argument("--label", default="view")
    arguments = parser.parse_args()
    try:
        block = read_ports(arguments.block)
        view = read_ports(arguments.view)
    except (OSError, ValueError) as error:
        print(f"COMPARE FAIL  {error}")
        return 1

    failures = []
    worst = {}
    compared = 0
    for key in sorted(set(block) | set(view)):
        name, clock = key
        if key not in block or key not in view:
            failures.append(("missing", f"{name} ({clock}) only in the {'view' if key in view else 'block'}"))
            continue
        direction, ours = block[key]
        other_direction, theirs = view[key]
        if direction != other_direction:
            failures.append(("direction", f"{name} is an {direction} of the block and an {other_direction} of the {arguments.label}"))
            continue
        # A port held constant has no path; a model, which holds no case
        # analysis, has no arc for it.
        ours = [None] * 8 if ours == "const" else ours
        theirs = [None] * 8 if theirs == "const" else theirs
        for index, check in enumerate(CHECKS[direction]):
            for offset, edge in ((0, "rise"), (1, "fall")):
                slot = 2 * index + offset
                a, b = ours[slot], theirs[slot]
                if a is None and b is None:
                    continue
                if a is None or b is None:
                    failures.append(("path", f"{name} {check} {edge} ({clock}) only in the {'block' if a is not None else arguments.label}"))
                    continue
                compared += 1
                difference = b - a
                entry = (group_of(name), direction, check)
                if entry not in worst or abs(difference) > abs(worst[entry][0]):
                    worst[entry] = (difference, f"{name} {edge} {clock}", a, b)
                if abs(difference) > arguments.tolerance:
                    failures.append((check, f"{name} {edge} ({clock}) {difference:+.1f} ps", abs(difference)))

    print(f"{'group':<16}{'check':<8}{'worst':>9}  {'at':<32}{'block':>10}{arguments.label:>10}")
    for (group, direction, check), (difference, where, a, b) in sorted(worst.items()):
        flag = "" if abs(difference) <= arguments.tolerance else "  beyond"
        print(f"{group:<16}{check:<8}{difference:>+9.2f}  {where:<32}{a:>10.2f}{b:>10.2f}{flag}")

    if arguments.spread:
        spreads = {}
        for (name, clock), (direction, values) in block.items():
            if direction != "output" or values == "const" or clock != "core_clk":
                continue
            latest_rise, earliest_rise, latest_fall, earliest_fall = values[4:]
            if None in (latest_rise, earliest_rise, latest_fall, earliest_fall):
                continue
            spread = max(latest_rise - earliest_rise, latest_fall - earliest_fall)
            group = spreads.setdefault(group_of(name), [0, 0.0, "", 1e9, -1e9])
            group[0] += 1
            if spread >= group[1]:
                group[1], group[2] = spread, name
            group[3] = min(group[3], earliest_rise, earliest_fall)
            group[4] = max(group[4], latest_rise, latest_fall)
        print()
        print("clock-to-output of the block without derate, ps: the largest spread of a bit (latest - earliest),")
        print("and the earliest and latest of the group")
        print(f"{'group':<16}{'bits':>5}{'spread':>9}  {'at':<18}{'earliest':>9}{'latest':>9}")
        for group, (bits, spread, name, earliest, latest) in sorted(spreads.items()):
            print(f"{group:<16}{bits:>5}{spread:>9.1f}  {name:<18}{earliest:>9.1f}{latest:>9.1f}")
        print()

    if not compared:
        failures.append(("none", "no path compared"))
    if failures:
        kinds = {}
        for kind, text, *size in failures:
            kinds.setdefault(kind, []).append((size[0] if size else 0.0, text))
        shown = "; ".join(f"{kind}: {len(texts)} beyond, worst {max(texts)[1]}" if kind in ("setup", "hold", "max", "min")
                          else f"{kind}: {len(texts)}, first {texts[0][1]}" for kind, texts in kinds.items())
        print(f"COMPARE FAIL  {shown}")
        return 1
    largest = max(abs(entry[0]) for entry in worst.values())
    ports = len({key[0] for key in block})
    print(f"COMPARE PASS  {ports} ports, {compared} slacks within {arguments.tolerance:g} ps (worst {largest:.2f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
