#!/usr/bin/env python3
"""Antenna ratios on the GDS, with the metal and gates inside the macros.

    check_antenna_gds.py GDS --work DIR [--top dace_dcf] [--threads N] [--timeout SECONDS]

The router's antenna check reads the macros' abstracts, so it does not see the macros' own wire to their
gates. This check runs the kit's KLayout antenna deck on the GDS, in a stricter form written into DIR
at run time from the kit's deck (nothing of the kit is kept in the project):
- a diffusion (a driver or a diode) protects a gate only from the layer on which it joins the gate's net:
  the metal of each layer counts towards the cumulative ratio unless the net, as joined up to that layer,
  holds more than 0.16 um2 of diffusion;
- so every gate is held to the limit without a diode (Ant.b: 200 cumulative metal, Ant.d: 20 cumulative
  via), where the kit's deck takes the limit with a diode (20,000) for any net that has a diode anywhere.
The check fails on any item that the deck reports, and on a deck it cannot make, a run that fails or times
out, or a report that it cannot read.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DECK_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Each edit of the kit's deck, as (pattern, replacement, count): the count of matches must be exact, so
# that a changed deck stops the check rather than running the kit's rule unchanged.
EDITS = [
    # The net-wide diode flag is never set, so Ant.b and Ant.d (without diode) apply to every gate.
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0", 1),
    # Each layer's ratio is evaluated with the diffusion joined so far ...
    (re.escape("{ var =>"), '{ "d" => diode, var =>', 1),
    # ... and counts zero on a net that holds a diode or driver by that layer.
    (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})", 1),
    # The deck's own includes are read from the kit.
    (r"(?m)^ *script_dir = .*$", f"script_dir = '{DECK_DIR}'", 1),
]

# Categories that the deck must report, found or empty
EXPECTED = ["Ant.a", "Ant.c"] + [f"Ant.{rule}_{layer}" for rule in ("b", "e") for layer in
                                 ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]

# The cumulative ratio of each metal layer's step
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \(([-0-9.,;]+)\)$")


def fail(message):
    print(f"FAIL antenna_gds: {message}")
    sys.exit(1)


def make_deck(work):
    source = os.path.join(DECK_DIR, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck {source} is missing")
    text = open(source).read()
    for pattern, replacement, count in EDITS:
        text, found = re.subn(pattern, lambda _match: replacement, text)
        if found != count:
            fail(f"the kit's deck has {found} matches of {pattern!r}, not {count}; the strict deck was not made")
    deck = os.path.join(work, "strict.drc")
    with open(deck, "w") as f:
        f.write(text)
    return deck


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as err:
        fail(f"cannot read the report {path}: {err}")
    categories = [c.findtext("name") for c in root.iter("category") if c.findtext("name")]
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail(f"the report has no category {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        fail("the report has no items section")
    found = []
    for number, item in enumerate(items.findall("item")):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon, ratios = None, {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match and polygon is None:
                points = [tuple(float(v) for v in p.split(",")) for p in match.group(1).split(";")]
                polygon = points
                continue
            fail(f"item {number} ({category}) has a value that is not read: {text[:120]}")
        if not category or polygon is None:
            fail(f"item {number} has no category or no polygon")
        found.append((category, cell, polygon, ratios))
    return categories, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="dace_dcf")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"{args.gds} is missing")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck = make_deck(args.work)
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(f"antenna_gds: {' '.join(command)}")
    try:
        with open(log, "w") as f:
            result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    cwd=args.work)
    except FileNotFoundError:
        fail("klayout is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the deck did not end within {args.timeout} s ({log})")
    if result.returncode != 0:
        fail(f"klayout ended with {result.returncode} ({log})")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report ({log})")

    categories, items = read_report(report)
    # One line per gate: the worst cumulative ratio over its layers
    gates = {}
    for category, cell, polygon, ratios in items:
        xs = [p[0] for p in polygon]
        ys = [p[1] for p in polygon]
        key = (cell, min(xs), min(ys), max(xs), max(ys))
        layer = category.split("_", 1)[1] if "_" in category else ""
        figure = ratios.get(CUMULATIVE.get(layer, ""), None)
        worst = gates.get(key)
        if worst is None or (figure is not None and (worst[1] is None or figure > worst[1])):
            gates[key] = (category, figure)
    print(f"antenna_gds: {len(categories)} categories, {len(items)} items, {len(gates)} gates")
    for (cell, x0, y0, x1, y1), (category, figure) in sorted(gates.items(), key=lambda g: -(g[1][1] or 0)):
        ratio = f"ratio {figure:.1f}" if figure is not None else "no ratio"
        print(f"  {category} {ratio}: gate in {cell} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")
    if items:
        fail(f"{len(gates)} gates break the antenna rules ({len(items)} items in {report})")
    print(f"ok   antenna_gds: no antenna item on {args.gds}")


if __name__ == "__main__":
    main()
