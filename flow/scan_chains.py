#!/usr/bin/env python3
# dace-dcf scan chain order

import argparse
import math
import sys
from collections import Counter

HILBERT_ORDER = 10


def read_facts(path):
    origin, count, flops = None, None, {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "origin":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "chains":
                count = int(words[1])
            elif words[0] == "flop":
                flops[words[1]] = {"x": float(words[2]), "y": float(words[3]), "clock": words[4],
                                   "partner": None if words[5] == "-" else words[5]}
    if origin is None or count is None or not flops:
        sys.exit("scan_chains.py: incomplete facts")
    return origin, count, flops


def units_of(flops):
    # A synchronizer's first stage travels with its second stage, in that order.
    seconds = {f["partner"] for f in flops.values() if f["partner"]}
    units = []
    for name, flop in flops.items():
        if name in seconds:
            continue
        members = [name] if not flop["partner"] else [name, flop["partner"]]
        x = sum(flops[m]["x"] for m in members) / len(members)
        y = sum(flops[m]["y"] for m in members) / len(members)
        units.append({"members": members, "x": x, "y": y, "clock": flop["clock"]})
    return units


def hilbert_index(x, y, order):
    # Position along a Hilbert curve over a 2**order grid, so that neighbours on the curve are neighbours on the die.
    size = 1 << order
    index = 0
    side = size >> 1
    while side > 0:
        right = 1 if x & side else 0
        up = 1 if y & side else 0
        index += side * side * ((3 * right) ^ up)
        if up == 0:
            if right == 1:
                x, y = size - 1 - x, size - 1 - y
            x, y = y, x
        side >>= 1
    return index


def curve_order(units, origin, span):
    steps = 1 << HILBERT_ORDER
    def key(unit):
        gx = min(steps - 1, int((unit["x"] - origin[0]) / span * steps))
        gy = min(steps - 1, int((unit["y"] - origin[1]) / span * steps))
        return hilbert_index(max(gx, 0), max(gy, 0), HILBERT_ORDER)
    return sorted(units, key=key)


def distance(unit, origin):
    return math.hypot(unit["x"] - origin[0], unit["y"] - origin[1])


def split_balanced(units, sizes):
    # Cut the units, in curve order, into segments of the given flop counts. A synchronizer pair that
    # would straddle a cut swaps places with the next single flop.
    pending = list(units)
    segments = []
    for size in sizes:
        segment, count = [], 0
        while pending and count < size:
            room = size - count
            position = 0
            if len(pending[0]["members"]) > room:
                position = next((i for i, u in enumerate(pending[:64]) if len(u["members"]) <= room), None)
                if position is None:
                    break
            unit = pending.pop(position)
            segment.append(unit)
            count += len(unit["members"])
        if count != size:
            sys.exit(f"scan_chains.py: could not fill a segment of {size} flops")
        segments.append(segment)
    if pending:
        sys.exit("scan_chains.py: flops left over after the last segment")
    return segments


def group_clocks(order, main_clock):
    # Keep each other clock's flops together, so that a chain changes clock as seldom as possible.
    result = [u for u in order if u["clock"] == main_clock]
    others = [u for u in order if u["clock"] != main_clock]
    if not result:
        return others
    for clock in sorted({u["clock"] for u in others}):
        block = [u for u in others if u["clock"] == clock]
        first = order.index(block[0])
        position = sum(1 for u in order[:first] if u["clock"] == main_clock)
        position = min(max(position, 1), len(result) - 1) if len(result) > 1 else 1
        result[position:position] = block
    return result


def main():
    parser = argparse.ArgumentParser(description="Order the dace_dcf scan chains by location.")
    parser.add_argument("facts", help="flops written by scan_stitch.tcl")
    parser.add_argument("order", help="chains, one line each")
    args = parser.parse_args()

    origin, count, flops = read_facts(args.facts)
    main_clock = Counter(f["clock"] for f in flops.values()).most_common(1)[0][0]
    units = units_of(flops)

    # Every chain starts and ends at a flop of the main clock near the south-west corner, where the test pins are.
    near = sorted((u for u in units if len(u["members"]) == 1 and u["clock"] == main_clock),
                  key=lambda u: distance(u, origin))[:2 * count]
    if len(near) < 2 * count:
        sys.exit("scan_chains.py: too few flops for the chain ends")
    anchors = {id(u) for u in near}
    body = [u for u in units if id(u) not in anchors]

    # Cut the rest along a Hilbert curve into one compact region per chain, balanced to one flop.
    total = sum(len(u["members"]) for u in units)
    small, extra = divmod(total, count)
    sizes = [small + (1 if index < extra else 0) - 2 for index in range(count)]
    span = max(max(u["x"] for u in units) - origin[0], max(u["y"] for u in units) - origin[1]) + 1.0
    segments = split_balanced(curve_order(body, origin, span), sizes)

    with open(args.order, "w") as out:
        for index, segment in enumerate(segments):
            head, tail = near[2 * index], near[2 * index + 1]
            if distance(segment[-1], (head["x"], head["y"])) < distance(segment[0], (head["x"], head["y"])):
                segment = segment[::-1]
            order = [head] + group_clocks(segment, main_clock) + [tail]
            names = [name for unit in order for name in unit["members"]]
            changes = sum(1 for a, b in zip(order, order[1:]) if a["clock"] != b["clock"])
            length = sum(math.hypot(a["x"] - b["x"], a["y"] - b["y"]) for a, b in zip(order, order[1:]))
            out.write(f"chain {index} {' '.join(names)}\n")
            print(f"scan: chain {index} has {len(names)} flops, {changes} clock changes, "
                  f"{length / 1000:.1f} mm between flops")


if __name__ == "__main__":
    main()
