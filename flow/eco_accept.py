#!/usr/bin/env python3
"""ECO acceptance

Keep the ECO's database only if its routed result is no worse than the routed database it started from,
on the same extraction: setup slack not lower, and hold slack not lower than the smaller of the earlier
figure and zero. Otherwise remove its output, so that the final stage takes the routed database. A log
that cannot be read rejects the ECO.

    eco_accept.py LOGS RESULTS
"""
import os
import re
import sys


def figures(path, heading):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"eco_accept: cannot read {path}: {error}")
    for index, line in enumerate(lines):
        if line.strip() == heading:
            values = {}
            for follow in lines[index + 1:index + 4]:
                match = re.match(r"^(worst slack max|worst slack min|tns max) (-?[0-9.]+)$", follow)
                if match:
                    values[match.group(1)] = float(match.group(2))
            if len(values) == 3:
                return values
            break
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    logs, results = sys.argv[1:]
    before = figures(os.path.join(logs, "5_4_eco.log"), "eco: extracted wires of the routed database")
    after = None
    for name in ("5_4_eco_antenna.log", "5_4_eco_antenna_none.log"):
        if os.path.exists(os.path.join(logs, name)):
            after = figures(os.path.join(logs, name), "eco_antenna: routed database after the ECO") or after
    print(f"eco_accept: before the ECO {before}")
    print(f"eco_accept: after the ECO  {after}")
    reason = None
    if before is None or after is None:
        reason = "the ECO's slack figures were not found in its logs"
    elif after["worst slack max"] < before["worst slack max"]:
        reason = f"setup {after['worst slack max']} ns after it, {before['worst slack max']} ns before"
    elif after["worst slack min"] < min(before["worst slack min"], 0.0):
        reason = f"hold {after['worst slack min']} ns after it, {before['worst slack min']} ns before"
    if reason is None:
        print("eco_accept: the ECO is kept")
        return 0
    for name in ("6_1_fill.odb", "6_1_fill.sdc", "eco_after.spef"):
        path = os.path.join(results, name)
        if os.path.exists(path):
            os.remove(path)
    print(f"FAIL eco_accept: the ECO made the routed database worse ({reason}); its output is removed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
