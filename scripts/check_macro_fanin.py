#!/usr/bin/env python3
# Macro-pin fan-in reset check

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBS = [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_slow_1p08V_125C.lib"
             for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")]

# Clock pins and the delay select are not data
SKIPPED_PINS = {"A_CLK", "A_BIST_CLK", "A_DLY"}
RESET_PINS = ("RESET_B", "SET_B")
TIE_HIGH = {"sg13g2_tiehi"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def sequential_cells(liberty):
    text = open(liberty).read()
    cells = set()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        body_end = text.find("\n  cell", match.end())
        body = text[match.end():body_end if body_end > 0 else len(text)]
        if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body):
            cells.add(match.group(1))
    if not cells:
        fail(f"no sequential cells found in {liberty}")
    return cells


def read_netlist(netlist, top):
    with tempfile.TemporaryDirectory() as scratch:
        json_path = os.path.join(scratch, "netlist.json")
        script = "".join(f"read_liberty -lib {lib}\n" for lib in [STDCELL_LIB] + SRAM_LIBS)
        script += f"read_verilog {netlist}\nhierarchy -top {top}\nflatten\nwrite_json {json_path}\n"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0 or not os.path.exists(json_path):
            fail(f"yosys could not read {netlist}: {result.stderr.strip()[-500:]}")
        return json.load(open(json_path))["modules"][top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dace_dcf")
    args = parser.parse_args()

    print(f"check_macro_fanin: reading {args.netlist}")
    sequential = sequential_cells(STDCELL_LIB)
    module = read_netlist(args.netlist, args.top)
    cells = module["cells"]

    # Index the driver of every net bit
    drivers = {}
    for name, cell in cells.items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = (name, pin)
    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                ports[bit] = name

    macros = [name for name, cell in cells.items() if cell["type"].startswith("RM_IHPSG13")]
    if not macros:
        fail("no SRAM macro in the netlist")
    print(f"check_macro_fanin: {len(macros)} macros, {len(cells)} cells")

    def constant_high(bits):
        for bit in bits:
            if bit == "1":
                continue
            driver = drivers.get(bit)
            if driver is None or cells[driver[0]]["type"] not in TIE_HIGH:
                return False
        return True

    # Walk back from each macro input to the flops and ports in front of it
    offenders = {}
    inputs_reached = set()
    flops_checked = set()
    for macro in macros:
        cell = cells[macro]
        start = [bit for pin, direction in cell["port_directions"].items()
                 if direction == "input" and pin not in SKIPPED_PINS
                 for bit in cell["connections"][pin]]
        seen = set()
        pending = [bit for bit in start if bit not in ("0", "1", "x", "z")]
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ports:
                inputs_reached.add(ports[bit])
                continue
            driver = drivers.get(bit)
            if driver is None:
                fail(f"net bit {bit} in front of {macro} has no driver")
            name, _ = driver
            kind = cells[name]["type"]
            if kind in sequential:
                flops_checked.add(name)
                for reset in RESET_PINS:
                    connection = cells[name]["connections"].get(reset)
                    if connection is not None and not constant_high(connection):
                        offenders.setdefault(name, set()).add(macro)
                continue
            for pin, direction in cells[name]["port_directions"].items():
                if direction == "input":
                    pending.extend(b for b in cells[name]["connections"][pin] if b not in ("0", "1", "x", "z"))

    print(f"check_macro_fanin: {len(flops_checked)} flops and {len(inputs_reached)} input ports feed macro pins")
    for port in sorted(inputs_reached):
        print(f"info input port {port} reaches a macro pin through logic")
    if not flops_checked:
        fail("no flop found in front of any macro pin")
    for name in sorted(offenders):
        print(f"FAIL {name} has an asynchronous reset and drives {', '.join(sorted(offenders[name]))}")
    if offenders:
        sys.exit(1)
    print("ok   every flop in front of a macro input pin has no asynchronous reset")


if __name__ == "__main__":
    main()
