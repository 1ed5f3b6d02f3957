#!/usr/bin/env python3
# ==============================================================================
# eco_paths.py  Slack through the ECO's nets before and after
# ==============================================================================

import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def read_slacks(path):
    if not os.path.exists(path):
        sys.exit(f"eco_paths: {path} is missing")
    slacks = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"eco_paths: {path}: cannot read '{line.strip()}'")
            name, setup, hold = fields
            for value in (setup, hold):
                if value != "-":
                    try:
                        float(value)
                    except ValueError:
                        sys.exit(f"eco_paths: {path}: {name} has slack '{value}'")
            slacks[name] = (setup, hold)
    return slacks


def number(value):
    return None if value == "-" else float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="holds before_MODE_CORNER.txt and after_MODE_CORNER.txt")
    parser.add_argument("nets", help="the nets that were listed")
    parser.add_argument("table", help="table written here")
    arguments = parser.parse_args()

    with open(arguments.nets) as stream:
        nets = [line.strip() for line in stream if line.strip()]
    if not nets:
        sys.exit("eco_paths: no nets listed")

    failed = []
    rows = []
    summary = []
    for mode in MODES:
        for corner in CORNERS:
            before = read_slacks(os.path.join(arguments.folder, f"before_{mode}_{corner}.txt"))
            after = read_slacks(os.path.join(arguments.folder, f"after_{mode}_{corner}.txt"))
            worst = {"setup": [None, None], "hold": [None, None]}
            shift = {"setup": None, "hold": None}
            for net in nets:
                if net not in after:
                    failed.append(f"{net} has no slack after the ECO ({mode} {corner})")
                    continue
                old = before.get(net, ("-", "-"))
                new = after[net]
                for index, kind in enumerate(("setup", "hold")):
                    first, second = number(old[index]), number(new[index])
                    if second is not None and second < 0:
                        failed.append(f"{net} {kind} {second:+.2f} ps ({mode} {corner})")
                    for side, value in ((0, first), (1, second)):
                        if value is not None and (worst[kind][side] is None or value < worst[kind][side]):
                            worst[kind][side] = value
                    if first is not None and second is not None:
                        change = second - first
                        if shift[kind] is None or change < shift[kind]:
                            shift[kind] = change
                rows.append(f"{mode:<6} {corner:<3} {net:<40} {old[0]:>10} {new[0]:>10} {old[1]:>9} {new[1]:>9}")

            def show(value):
                return "-" if value is None else f"{value:+.2f}"
            summary.append(f"{mode:<6} {corner:<3}  setup {show(worst['setup'][0]):>9} -> {show(worst['setup'][1]):>9}"
                           f"  (largest loss {show(shift['setup'])})"
                           f"   hold {show(worst['hold'][0]):>7} -> {show(worst['hold'][1]):>7}"
                           f"  (largest loss {show(shift['hold'])})")

    with open(arguments.table, "w") as out:
        out.write("# worst slack in ps through each net, release 1.0.1 and the ECO, sign-off parasitics\n")
        out.write(f"# {'mode':<6} {'cor':<3} {'net':<40} {'setup old':>10} {'setup new':>10} {'hold old':>9} {'hold new':>9}\n")
        out.write("\n".join(rows) + "\n")
    print(f"{len(nets)} nets, worst slack through them before -> after, in ps")
    print("\n".join(summary))
    if failed:
        for line in failed:
            print("FAIL  " + line)
        print(f"ECO PATHS FAIL  {len(failed)} problems")
        return 1
    print("ECO PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
