#!/usr/bin/env python3
# ==============================================================================
# route_diff.py  Nets whose routing differs between two DEFs
# ==============================================================================

import argparse
import collections
import re
import sys

def read_nets(path):
    """Return {net: (pins, {layer: set of segment texts})} of the NETS section."""
    nets = {}
    section = False
    ended = False
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            if not section:
                if re.match(r"^NETS\s+\d+\s*;", line):
                    section = True
                continue
            if line.startswith("END NETS"):
                ended = True
                break
            stripped = line.strip()
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and name is not None:
                nets[name] = parse_net(" ".join(text))
                name = None
    if not section:
        sys.exit(f"route_diff: {path} has no NETS section")
    if name is not None or not ended:
        sys.exit(f"route_diff: {path} ends inside its NETS section")
    return nets


def parse_net(text):
    head, _, routing = text.partition("+ ROUTED")
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
    layers = collections.defaultdict(set)
    for segment in re.split(r"\bNEW\b", routing):
        segment = re.sub(r"\+ \w+.*$", "", segment).strip(" ;")
        if not segment:
            continue
        fields = segment.split()
        text = " ".join(fields)
        points = re.findall(r"\([^)]*\)", segment)
        if len(points) >= 2:
            layers[fields[0]].add(text)
        if not fields[-1].endswith(")"):
            # VIA12 joins M1 and M2 through V1
            cut = re.match(r"VIA(\d)", fields[-1])
            layers["V" + cut.group(1) if cut else fields[-1]].add(text)
    return pins, dict(layers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", help="write the changed nets here, one a line")
    arguments = parser.parse_args()

    before = read_nets(arguments.before)
    after = read_nets(arguments.after)
    changed = []
    by_layer = collections.Counter()
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        if old == new:
            continue
        changed.append(name)
        old_layers = old[1] if old else {}
        new_layers = new[1] if new else {}
        for layer in set(old_layers) | set(new_layers):
            if old_layers.get(layer) != new_layers.get(layer):
                by_layer[layer] += 1

    print(f"nets          {len(before)} before, {len(after)} after")
    print(f"changed nets  {len(changed)}")
    for layer, count in sorted(by_layer.items()):
        print(f"layer {layer:<24} {count} nets changed")
    if arguments.nets:
        with open(arguments.nets, "w") as out:
            out.write("".join(name + "\n" for name in changed))


if __name__ == "__main__":
    main()
