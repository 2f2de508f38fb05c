#!/usr/bin/env python3
"""Nets whose extracted resistance network leaves a pin unconnected.

The extraction builds each net's network from the order of its routed wire, and a wire that the router
wrote with two paths meeting end to end at a jog came out split in two (run s7, spare_r08_c14_high), an
open that sign-off's parasitics check reports although the metal is connected. The ECO routes such nets
again.

    spef_opens.py SPEF    prints "open NET" for each such net, then a count
"""
import sys


def find(parent, node):
    root = node
    while parent.setdefault(root, root) != root:
        root = parent[root]
    while parent[node] != root:
        parent[node], node = root, parent[node]
    return root


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    with open(sys.argv[1]) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                nets += 1
                net = fields[1]
                pins = []
                parent = {}
                resistors = 0
                section = None
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                if net is None:
                    sys.exit(f"spef_opens: {sys.argv[1]} line {number}: *END outside a net")
                if resistors and len(pins) > 1:
                    roots = {find(parent, pin) for pin in pins}
                    if len(roots) > 1:
                        opens.append(net)
                net = None
                section = None
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "conn" and key in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "res":
                if len(fields) < 4:
                    sys.exit(f"spef_opens: {sys.argv[1]} line {number}: cannot read {line.strip()}")
                parent[find(parent, fields[1])] = find(parent, fields[2])
                resistors += 1
    if nets == 0:
        sys.exit(f"spef_opens: {sys.argv[1]} has no nets")
    for net in opens:
        print("open", names.get(net, net))
    print(f"spef_opens: {len(opens)} of {nets} nets with a pin outside the driver's network")


if __name__ == "__main__":
    main()
