#!/usr/bin/env python3
# Memory BIST simulation on the final netlist

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
RESULTS = os.path.join(PROJECT_DIR, "build", "flow", "results", "ihp-sg13g2", "dace_dcf", "base")
STDCELL_VERILOG = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_VERILOG = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CORNERS = {
    "slow": {"stdcell": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "spef": "slow_1p08V_125C"},
    "fast": {"stdcell": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "spef": "fast_1p32V_m40C"},
}

# Register map
ID = 0x01C
ID_VALUE = 0x0DCF0003
TEST_CONTROL = 0x00C
TEST_STATUS = 0x010
BIST_FAIL = 0x014
BUSY, BIST_DONE, CLEAR_DONE, ANY_FAIL = 0x1, 0x2, 0x4, 0x8

# BIST_FAIL bit 5i+j for lane i and macro j
LANES = 3
MACROS = ("u_even_lo", "u_even_hi", "u_odd_lo", "u_odd_hi", "u_thr")
CORE_PERIOD_NS = 8.70
APB_PERIOD_NS = 20.0
POLL_LIMIT = 800
UNIT_DELAY_NS = 0.1
ASYNCHRONOUS_PINS = ("RESET_B", "SET_B")


class Failure(Exception):
    pass


def run(command, log_path, cwd=None, timeout=None):
    print(f"run  {' '.join(command[:3])} ... (log {log_path})", flush=True)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} did not finish within {timeout} s")
    if result.returncode != 0:
        tail = open(log_path).read().strip().splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode}:\n" + "\n".join(tail))


def macro_name(lane, macro):
    return f"g_lane[{lane}].u_lane.u_fetch.{macro}.u_macro"


def find_macro(name, macros):
    for instance in macros:
        if instance in (name, f"{name}.u_macro"):
            return instance
    raise Failure(f"{name} is no macro of the netlist")


def fail_bit(instance):
    for lane in range(LANES):
        for index, macro in enumerate(MACROS):
            if instance == macro_name(lane, macro):
                return 5 * lane + index
    raise Failure(f"{instance} is none of the {LANES * len(MACROS)} macros")


# Netlist

def read_netlist(path, top):
    if not os.path.isfile(path):
        raise Failure(f"netlist {path} is missing")
    text = open(path).read()
    header = re.search(rf"^module\s+{top}\s*\((.*?)^endmodule", text, re.S | re.M)
    if header is None:
        raise Failure(f"module {top} not found in {path}")
    body = header.group(0)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    macros = {}
    for cell, name in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(", body, re.M):
        macros[name] = cell
    return ports, macros


# Simulation models

def without_specify(text):
    # Neither simulator runs the timing checks here, and without them the delayed copies of clock and data
    # that every sequential cell is built on stay undriven. Each specify block is replaced by plain
    # assignments of its delayed nets.
    def assignments(match):
        nets = set()
        for reference, data in re.findall(r",\s*(delayed_\w+)\s*,\s*(delayed_\w+)\s*\)\s*;", match.group(0)):
            nets.update((reference, data))
        return "".join(f"assign {net} = {net[len('delayed_'):]};\n" for net in sorted(nets))

    text, count = re.subn(r"\bspecify\b.*?\bendspecify\b", assignments, text, flags=re.S)
    if count == 0:
        raise Failure("no specify block found in the cell models")
    undriven = set(re.findall(r"\bdelayed_\w+", text)) - set(re.findall(r"assign (delayed_\w+)", text))
    if undriven:
        raise Failure(f"delayed nets {', '.join(sorted(undriven))} of the cell models are left undriven")
    return text, f"{count} specify blocks replaced by the delayed-net assignments"


def delay_wrappers(text):
    # Each cell with outputs is renamed <cell>_logic and wrapped in a module that takes its rise and fall
    # delay as parameters
    wrappers = []

    def wrap(match):
        name, ports, body = match.group(1), match.group(2), match.group(3)
        inputs, outputs = ([port.strip() for group in re.findall(rf"^\s*{direction}\s+([^;]+);", body, re.M)
                            for port in group.split(",")] for direction in ("input", "output"))
        if not outputs or re.search(r"^\s*inout\b", body, re.M):
            return match.group(0)
        connections = ", ".join([f".{port}({port})" for port in inputs]
                                + [f".{port}({port}_logic)" for port in outputs])
        wrappers.append(
            f"module {name} #(parameter real RISE = 0.0, parameter real FALL = 0.0) ({ports});\n"
            + "".join(f"  input {port};\n" for port in inputs)
            + "".join(f"  output {port};\n  wire {port}_logic;\n" for port in outputs)
            + f"  {name}_logic u_logic ({connections});\n"
            + "".join(f"  assign #(RISE, FALL) {port} = {port}_logic;\n" for port in outputs)
            + "endmodule\n")
        return f"module {name}_logic ({ports});{body}endmodule"

    text = re.sub(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", wrap, text, flags=re.M | re.S)
    text += "\n`timescale 1ns/1ps\n" + "\n".join(wrappers)
    return text, f"{len(wrappers)} cells wrapped with a rise and fall delay"


def unit_delay(text):
    # Without SDF every clock buffer takes zero time, yet a clock that passes more buffers than the one
    # of its data source still arrives a few simulation steps later and catches the new data. Flop and
    # latch outputs get 100 ps to keep every capture on the old value.
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);",
                          lambda match: f"{match.group(1)}buf #({UNIT_DELAY_NS}) ({match.group(2)}, {match.group(3)});",
                          text, flags=re.M)
    if count == 0:
        raise Failure("no flop or latch output found in the cell models for the unit delay")
    return text, f"{count} flop and latch outputs delayed by {UNIT_DELAY_NS} ns"


FAULT_HOOK = """\
reg [P_DATA_WIDTH-1:0]    dr_r;

// Planted fault, selected by plusargs
string  fault_macro;
string  fault_path;
string  fault_tail;
integer fault_address = -1;
integer fault_bit = 0;
integer fault_value = 0;

initial begin
  if ($value$plusargs("fault_macro=%s", fault_macro)) begin
    fault_path = $sformatf("%m");
    fault_tail = {".", fault_macro, ".i_SRAM_1P_behavioral_bm_bist"};
    if (fault_path.len() > fault_tail.len()
        && fault_path.substr(fault_path.len() - fault_tail.len(), fault_path.len() - 1) == fault_tail) begin
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      $display("fault planted in %s: word %0d bit %0d stuck at %0d", fault_path, fault_address, fault_bit,
               fault_value);
    end
  end
end

function [P_DATA_WIDTH-1:0] with_fault(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);
  with_fault = word;
  if (address == fault_address) with_fault[fault_bit] = fault_value[0];
endfunction
"""


def sram_core_with_fault(source, target, delayed):
    # Every read of the planted word returns the stuck bit, which March C- sees as a stuck cell
    text = open(source).read()
    replacements = [
        (r"reg \[P_DATA_WIDTH-1:0\]\s+dr_r;\n", FAULT_HOOK),
        (r"dr_r<= \(memory\[ADDR_MUX\] & ~BM_MUX\) \| \(DIN_MUX & BM_MUX\);",
         "dr_r<= with_fault(ADDR_MUX, (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX));"),
        (r"dr_r<=memory\[ADDR_MUX\];", "dr_r<=with_fault(ADDR_MUX, memory[ADDR_MUX]);"),
    ]
    if delayed:
        replacements.append((r"assign A_DOUT=\s*dr_r;", f"assign #({UNIT_DELAY_NS}) A_DOUT = dr_r;"))
    for pattern, replacement in replacements:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            raise Failure(f"{source} no longer matches the model change at '{pattern}'")
    open(target, "w").write("`timescale 1ns/1ps\n" + text)


def write_models(macros, simulator, sdf, out_dir):
    stdcell = os.path.join(STDCELL_VERILOG, "sg13g2_stdcell.v")
    udp = os.path.join(STDCELL_VERILOG, "sg13g2_udp.v")
    core = os.path.join(SRAM_VERILOG, SRAM_CORE)
    wrappers = [os.path.join(SRAM_VERILOG, f"{cell}.v") for cell in sorted(set(macros.values()))]
    for path in [stdcell, udp, core] + wrappers:
        if not os.path.isfile(path):
            raise Failure(f"model {path} is missing")

    # Copy the cell models with the simulator's fixes
    text = open(stdcell).read()
    text, change = without_specify(text)
    changes = [change]
    text, change = delay_wrappers(text) if sdf else unit_delay(text)
    changes.append(change)
    stdcell_copy = os.path.join(out_dir, "sg13g2_stdcell.v")
    open(stdcell_copy, "w").write(text)
    print(f"model {stdcell_copy}: {', '.join(changes)}")

    # Copy the SRAM core with the fault hook
    core_copy = os.path.join(out_dir, SRAM_CORE)
    sram_core_with_fault(core, core_copy, not sdf)
    delay = f", read data delayed by {UNIT_DELAY_NS} ns" if not sdf else ""
    print(f"model {core_copy}: fault hook added, inactive without +fault_macro{delay}")
    return [stdcell_copy, udp, core_copy] + wrappers


# Testbench

def write_testbench(ports, top, out_dir, sdf, stop_after):
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        if direction == "input" and port in ("core_clk", "apb_clk", "core_rst_n", "apb_rst_n") \
                or port.startswith("apb_"):
            signal = port
        elif direction == "input":
            signal = "'0"
        else:
            signal = ""
        connections.append(f"    .{port}({signal})")
    annotate = f'    $sdf_annotate("{sdf}", dut);\n' if sdf else ""
    bench = f"""\
`timescale 1ns/1ps
module bist_tb;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire  apb_pready;
  wire  apb_pslverr;
  logic [31:0] data;
  logic error;
  integer polls;
  integer start_cycle;
  integer core_cycles = 0;

  {top} dut (
{(',' + chr(10)).join(connections)}
  );

  always #{CORE_PERIOD_NS / 2:.3f} core_clk = ~core_clk;
  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  // Measure the output delay of apb_pready, which shows whether delays are applied
  realtime apb_edge;
  realtime pready_delay;
  always @(posedge apb_clk) apb_edge = $realtime;
  always @(posedge apb_pready) pready_delay = $realtime - apb_edge;

  initial begin
    #7.071;
    forever #{APB_PERIOD_NS / 2:.3f} apb_clk = ~apb_clk;
  end

  // Access the register at the negative edge, sample 1 ns before the rising edge
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    integer waits;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #{APB_PERIOD_NS / 2 - 1:.3f};
      if (apb_pready === 1'b1) break;
      if (waits == 200) begin
        $display("hung APB %s of 0x%03h: no apb_pready in 200 cycles", write ? "write" : "read", address);
        $finish;
      end
      waits = waits + 1;
      @(negedge apb_clk);
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (error !== 1'b0) $display("pslverr APB %s of 0x%03h ended with apb_pslverr %b", write ? "write" : "read",
                                 address, error);
  endtask

  task automatic poll(input logic [31:0] mask, input logic [31:0] value, input string what);
    polls = 0;
    start_cycle = core_cycles;
    do begin
      apb(1'b0, 12'h{TEST_STATUS:03X}, '0);
      polls = polls + 1;
    end while ((data & mask) !== value && polls < {POLL_LIMIT});
    $display("%s TEST_STATUS 0x%08h bits %b after %0d reads, %0d core cycles", what, data, data[3:0], polls,
             core_cycles - start_cycle);
  endtask

  initial begin
{annotate}    #100 apb_rst_n = 1'b1;
    #13 core_rst_n = 1'b1;
    repeat (20) @(negedge apb_clk);

    apb(1'b0, 12'h{ID:03X}, '0);
    $display("read ID 0x%08h", data);
    $display("apb_pready rises %0.3f ns after apb_clk", pready_delay);
    apb(1'b0, 12'h{TEST_STATUS:03X}, '0);
    $display("read TEST_STATUS 0x%08h", data);

    apb(1'b1, 12'h{TEST_CONTROL:03X}, 32'h2);
    poll(32'h{BUSY | CLEAR_DONE:X}, 32'h{CLEAR_DONE:X}, "clear");
"""
    if stop_after != "clear":
        bench += f"""
    apb(1'b1, 12'h{TEST_CONTROL:03X}, 32'h1);
    poll(32'h{BUSY | BIST_DONE:X}, 32'h{BIST_DONE:X}, "bist");
    apb(1'b0, 12'h{TEST_STATUS:03X}, '0);
    $display("result TEST_STATUS 0x%08h bits %b", data, data[3:0]);
    apb(1'b0, 12'h{BIST_FAIL:03X}, '0);
    $display("result BIST_FAIL 0x%08h", data);
    $display("result BIST_FAIL bits %b", data[{LANES * len(MACROS) - 1}:0]);
"""
    bench += """
    $display("end at %0t ps", $time);
    $finish;
  end
endmodule
"""
    path = os.path.join(out_dir, "bist_tb.sv")
    with open(path, "w") as handle:
        handle.write(bench)
    return path


# SDF

def antenna_list(sdf):
    return os.path.splitext(sdf)[0] + "_antenna_cells.txt"


def write_sdf(corner, odb, spef, out_dir):
    names = CORNERS[corner]
    libraries = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{names['stdcell']}.lib"] + \
        [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x{width}_c2_bm_bist_{names['sram']}.lib"
         for width in (64, 32)]
    for path in libraries + [odb, spef]:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    sdf = os.path.join(out_dir, f"{corner}.sdf")
    sdc = os.path.splitext(odb)[0] + ".sdc"
    script = os.path.join(out_dir, f"write_sdf_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write("".join(f"read_liberty {path}\n" for path in libraries))
        handle.write(f"read_db {odb}\n")
        if os.path.isfile(sdc):
            handle.write(f"read_sdc {sdc}\n")
        handle.write(f"read_spef {spef}\nreport_parasitic_annotation\n"
                     f"write_sdf -divider . -digits 4 {sdf}\n")
        # list the antenna diodes, which the netlist leaves out
        handle.write(f"set stream [open {antenna_list(sdf)} w]\n"
                     "foreach inst [[ord::get_db_block] getInsts] {\n"
                     "  if {[[$inst getMaster] getType] eq \"CORE_ANTENNACELL\"} {puts $stream [$inst getName]}\n"
                     "}\nclose $stream\nexit\n")
    for path in (sdf, antenna_list(sdf)):
        if os.path.exists(path):
            os.remove(path)
    started = time.time()
    log = os.path.join(out_dir, f"write_sdf_{corner}.log")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], log)
    if not os.path.isfile(sdf) or os.path.getsize(sdf) == 0:
        raise Failure(f"openroad wrote no SDF (log {log})")
    if not os.path.isfile(antenna_list(sdf)):
        raise Failure(f"openroad wrote no list of antenna diodes (log {log})")
    print(f"sdf {corner}: {sdf} ({os.path.getsize(sdf) / 1e6:.0f} MB) in {time.time() - started:.0f} s")
    unannotated = re.search(r"Found (\d+) unannotated drivers", open(log).read())
    if unannotated is None:
        raise Failure(f"openroad reports no parasitic annotation (log {log})")
    print(f"sdf {corner}: {unannotated.group(1)} drivers without parasitics")
    return sdf


# Netlist and SDF copies for Icarus

def plain(name):
    return "esc_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def sdf_instance(token, mapping):
    name = re.sub(r"\\(.)", r"\1", token)
    if "\\" not in token:
        return name
    if name not in mapping:
        raise Failure(f"SDF instance {name} is not an escaped name of the netlist")
    return mapping[name]


def sdf_pin(token, mapping):
    # The last unescaped dot starts the pin. A name without one is a port.
    split = re.match(r"^((?:[^\\.]|\\.)*)\.([^.\\]+)$", token)
    if split is None:
        return None, token
    return sdf_instance(split.group(1), mapping), split.group(2)


def sdf_value(triple, pick):
    values = [float(value) for value in triple.split(":") if value]
    if not values:
        return 0.0
    return max(values) if pick == "max" else min(values)


def copy_for_icarus(netlist, sdf, pick, out_dir):
    # Icarus's SDF reader splits an instance name at every dot, escaped or not, so escaped names are made
    # plain identifiers in both copies
    text = open(netlist).read()
    escaped = set(re.findall(r"\\(\S+)", text))
    mapping = {name: plain(name) for name in escaped}
    taken = set(re.findall(r"\b[A-Za-z_][A-Za-z0-9_$]*\b", re.sub(r"\\\S+", " ", text)))
    if len(set(mapping.values())) != len(mapping) or set(mapping.values()) & taken:
        raise Failure("escaped names of the netlist do not map to unique plain identifiers")
    text = re.sub(r"\\(\S+)", lambda match: mapping[match.group(1)], text)

    # Icarus finds every SDF instance and INTERCONNECT by a search of the whole scope, which on a flat
    # netlist of this size reads a few kB of SDF per second. The standard-cell delays therefore go into
    # the netlist copy: each cell drives its output through one rise and one fall delay, the worst of its
    # IOPATH entries at the slow corner and the best at the fast one, and each wire delay becomes a
    # delayed net in front of its load pin. Only the macros stay in the SDF copy.
    wires = {}
    cell_delays = {}
    to_ports = 0
    macros = 0
    choose = max if pick == "max" else min
    sdf_copy = os.path.join(out_dir, "annotate.sdf")
    with open(sdf) as source, open(sdf_copy, "w") as output:
        depth = 0
        cell = None
        for line in source:
            stripped = line.strip()
            before = depth
            depth += line.count("(") - line.count(")")
            if cell is None:
                if stripped == "(CELL":
                    cell = {"type": None, "instance": None, "paths": []}
                elif before <= 1 and not re.match(r"\((?:VOLTAGE|PROCESS|TEMPERATURE)\b", stripped):
                    output.write(line)
                continue
            if stripped.startswith("(CELLTYPE"):
                cell["type"] = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                token = stripped[len("(INSTANCE"):].strip(" )")
                cell["instance"] = sdf_instance(token, mapping) if token else ""
            elif stripped.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([^)]*)\)\s*(?:\(([^)]*)\))?", stripped)
                if match is None:
                    raise Failure(f"SDF line not understood: {stripped}")
                instance, pin = sdf_pin(match.group(2), mapping)
                rise = sdf_value(match.group(3), pick)
                fall = sdf_value(match.group(4) if match.group(4) is not None else match.group(3), pick)
                if instance is None:
                    to_ports += 1
                elif rise > 0 or fall > 0:
                    wires.setdefault(instance, {})[pin] = (rise, fall)
            elif stripped.startswith("(IOPATH"):
                match = re.match(r"\(IOPATH\s+(\S+)\s+(\S+)\s+\(([^)]*)\)\s*(?:\(([^)]*)\))?", stripped)
                if match is None:
                    raise Failure(f"SDF line not understood: {stripped}")
                start, finish = match.group(1), match.group(2)
                cell["paths"].append((start, finish, match.group(3),
                                      match.group(4) if match.group(4) is not None else match.group(3)))
            if depth > 1:
                continue

            # Take a flop's delay from its clock alone. OpenSTA writes the reset arc with a zero fall delay,
            # which would make every falling output instant at the fast corner.
            edges = []
            paths = [path for path in cell["paths"] if path[0] not in ASYNCHRONOUS_PINS] or cell["paths"]
            if cell["type"].startswith("RM_IHPSG13_"):
                paths = [path for path in paths if path[0] == "A_CLK" and path[1].startswith("A_DOUT")]
            for index in (2, 3):
                known = [sdf_value(path[index], pick) for path in paths if path[index].strip(": ")]
                edges.append(choose(known) if known else 0.0)
            if cell["type"].startswith("RM_IHPSG13_"):
                # Icarus takes no bit of a bus in an IOPATH, so the read delay is the one of the worst bit at
                # the slow corner and of the best at the fast one. Liberty gives it from A_CLK only, and
                # A_BIST_CLK, on the same net in this netlist, gets the same.
                if not paths:
                    raise Failure(f"SDF gives macro {cell['instance']} no delay from A_CLK to A_DOUT")
                output.write(f' (CELL\n  (CELLTYPE "{cell["type"]}")\n  (INSTANCE {cell["instance"]})\n'
                             "  (DELAY\n   (ABSOLUTE\n"
                             + "".join(f"    (IOPATH {clock} A_DOUT ({edges[0]:.4f}) ({edges[1]:.4f}))\n"
                                       for clock in ("A_CLK", "A_BIST_CLK"))
                             + "   )\n  )\n )\n")
                macros += 1
            elif cell["instance"] and cell["paths"]:
                cell_delays[cell["instance"]] = tuple(edges)
            cell = None

    declarations = []

    def delayed(net, rise, fall):
        wire = f"wire_delay_{len(declarations)}"
        declarations.append((f"  wire {wire};\n", f"  assign #({rise:.4f}, {fall:.4f}) {wire} = {net};\n"))
        return wire

    def rewrite(match):
        statement = match.group(0)
        delays = cell_delays.pop(match.group(2), None)
        if delays is not None:
            statement = re.sub(r"^(\s*\w+)\s+", lambda head: f"{head.group(1)} #({delays[0]:.4f}, {delays[1]:.4f}) ",
                               statement, count=1)
        pins = wires.pop(match.group(2), None)
        if pins is None:
            return statement

        def connection(pin_match):
            name, expression = pin_match.group(1), pin_match.group(2).strip()
            bits = {int(pin[len(name) + 1:-1]): value for pin, value in pins.items()
                    if pin.startswith(name + "[")}
            if name in pins:
                return f".{name}({delayed(expression, *pins.pop(name))})"
            if not bits:
                return pin_match.group(0)
            elements = [element.strip() for element in expression.strip("{}").split(",")]
            for bit, value in bits.items():
                index = len(elements) - 1 - bit
                elements[index] = delayed(elements[index], *value)
                pins.pop(f"{name}[{bit}]")
            return f".{name}({{{', '.join(elements)}}})"

        body = re.sub(r"\.(\w+)\s*\(([^()]*)\)", connection, statement)
        if pins:
            raise Failure(f"pins {', '.join(sorted(pins))} of {match.group(2)} from the SDF are not in the netlist")
        return body

    annotated = len(cell_delays)
    text = re.sub(r"^\s*(?!module\b)([A-Za-z_]\w*)\s+([A-Za-z_][\w$]*)\s*\((?:[^;]*?)\);", rewrite, text,
                  flags=re.M | re.S)
    # Antenna diodes are in the database but not in the netlist. The flow names them ANTENNA_* in routing
    # and the ECO and touchup_antenna_* in the touch-up, so take them by master from the database.
    if not os.path.isfile(antenna_list(sdf)):
        raise Failure(f"{antenna_list(sdf)} is missing: antenna diodes can't be told from missing instances")
    antenna_cells = set(open(antenna_list(sdf)).read().split())
    diodes = [instance for instance in wires if instance in antenna_cells]
    others = sorted((set(wires) - set(diodes)) | set(cell_delays))
    if others:
        raise Failure(f"{len(others)} SDF instances are not in the netlist, for example {others[0]}")
    # Declare the delayed nets ahead of their use and drive them after every other net is declared
    header = re.search(r"^module\s+\w+\s*\([^;]*\);\n", text, re.M).end()
    end = text.rindex("endmodule")
    text = ("`timescale 1ns/1ps\n" + text[:header] + "".join(wire for wire, _ in declarations) + text[header:end]
            + "".join(assign for _, assign in declarations) + text[end:])
    netlist_copy = os.path.join(out_dir, "netlist_icarus.v")
    open(netlist_copy, "w").write(text)
    print(f"copy {sdf_copy}: the {macros} macros")
    print(f"copy {netlist_copy}: {len(mapping)} escaped names made plain, {annotated} cells with their delays, "
          f"{len(declarations)} wire delays as delayed nets ({pick} values), {to_ports} wire delays to output "
          f"ports and {len(diodes)} to antenna diodes left out")
    return netlist_copy, sdf_copy, mapping


# Build and run

def fingerprint(paths, out_dir, extra):
    # Files written by this script count by their content, all others by size and time
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        if os.path.dirname(os.path.abspath(path)) == out_dir and not path.endswith(".sdf"):
            digest.update(open(path, "rb").read())
        else:
            stat = os.stat(path)
            digest.update(f"{os.path.abspath(path)} {stat.st_size} {stat.st_mtime_ns}".encode())
    return digest.hexdigest()


def build(simulator, sources, netlist, out_dir, jobs, sdf, triple):
    build_dir = os.path.join(out_dir, f"obj_{simulator}")
    stamp = os.path.join(build_dir, "stamp")
    key = fingerprint(sources + [netlist] + ([sdf] if sdf else []), out_dir, f"{simulator} {sdf} {triple}")
    if os.path.isfile(stamp) and open(stamp).read() == key:
        print(f"build: {build_dir} is up to date")
        return build_dir
    shutil.rmtree(build_dir, ignore_errors=True)
    os.makedirs(build_dir)
    started = time.time()
    # The SRAM wrappers build their timing branch on the delayed nets of their timing checks too. It is
    # used only where the SDF gives it delays, and the functional branch everywhere else.
    if simulator == "verilator":
        run(["verilator", "--binary", "--timing", "--top-module", "bist_tb", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-DFUNCTIONAL",
             "-j", str(jobs), "--build-jobs", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1",
             "-Mdir", build_dir, "-o", "bist_sim"] + sources + [netlist],
            os.path.join(out_dir, "verilator.log"))
    else:
        options = ["-gspecify"] if sdf else ["-DFUNCTIONAL"]
        run(["iverilog", "-g2012"] + options + ["-s", "bist_tb", "-o", os.path.join(build_dir, "bist_sim.vvp")]
            + sources + [netlist], os.path.join(out_dir, "iverilog.log"))
    open(stamp, "w").write(key)
    print(f"build: {simulator} in {time.time() - started:.0f} s")
    return build_dir


def simulate(simulator, build_dir, out_dir, plusargs, name, timeout):
    log = os.path.join(out_dir, f"{name}.log")
    if simulator == "verilator":
        command = [os.path.join(build_dir, "bist_sim")] + plusargs
    else:
        command = ["vvp", "-n", os.path.join(build_dir, "bist_sim.vvp")] + plusargs
    started = time.time()
    run(command, log, cwd=out_dir, timeout=timeout)
    print(f"simulate {name}: {time.time() - started:.0f} s")
    return open(log).read()


# Checks

def register(text, label, name):
    match = re.search(rf"^{label} {name} 0x([0-9a-fA-FxXzZ]{{8}})", text, re.M)
    if match is None:
        raise Failure(f"the simulation log has no '{label} {name}' line")
    value = match.group(1).lower()
    if not re.fullmatch(r"[0-9a-f]{8}", value):
        return None, value
    return int(value, 16), value


def finished(text, label, done):
    # Busy low and the done bit high, whatever the other bits read
    match = re.search(rf"^{label} TEST_STATUS 0x\S+ bits ([01xXzZ]{{4}})", text, re.M)
    if match is None:
        raise Failure(f"the simulation log has no '{label} TEST_STATUS' bits")
    bits = match.group(1)[::-1]
    return bits[0] == "0" and bits[done.bit_length() - 1] == "1"


def check(text, stop_after, expected_fail, fault):
    problems = []
    for line in re.findall(r"^(?:hung|pslverr) .*$", text, re.M):
        problems.append(line)

    value, raw = register(text, "read", "ID")
    print(f"check ID 0x{raw}, expected 0x{ID_VALUE:08x}")
    delay = re.search(r"^apb_pready rises ([\d.]+) ns after apb_clk", text, re.M)
    if delay is None:
        problems.append("the simulation log gives no apb_pready delay")
    else:
        print(f"measure apb_pready {delay.group(1)} ns after the rising edge of apb_clk")
    if value != ID_VALUE:
        problems.append(f"ID reads 0x{raw}")

    value, raw = register(text, "clear", "TEST_STATUS")
    print(f"check clear: TEST_STATUS 0x{raw}")
    if not finished(text, "clear", CLEAR_DONE):
        problems.append(f"the clear did not finish (TEST_STATUS 0x{raw})")

    planted = re.findall(r"^fault planted in (\S+): (.*)$", text, re.M)
    if fault:
        where = "; ".join(f"{path} {what}" for path, what in planted)
        print(f"check fault: {len(planted)} macro model reports it, {where}")
        if len(planted) != 1:
            problems.append(f"the fault was planted in {len(planted)} macro models, not one")
    elif planted:
        problems.append("a fault was planted in the clean run")

    if stop_after == "clear":
        return problems

    status, raw_status = register(text, "bist", "TEST_STATUS")
    if not finished(text, "bist", BIST_DONE):
        problems.append(f"BIST did not finish (TEST_STATUS 0x{raw_status})")
    status, raw_status = register(text, "result", "TEST_STATUS")
    fails, raw_fails = register(text, "result", "BIST_FAIL")
    expected_status = BIST_DONE | (ANY_FAIL if expected_fail else 0)
    print(f"check TEST_STATUS 0x{raw_status}, expected 0x{expected_status:08x}")
    print(f"check BIST_FAIL 0x{raw_fails}, expected 0x{expected_fail:08x}")
    if status != expected_status:
        problems.append(f"TEST_STATUS reads 0x{raw_status} after BIST, expected 0x{expected_status:08x}")
    if fails != expected_fail:
        problems.append(f"BIST_FAIL reads 0x{raw_fails}, expected 0x{expected_fail:08x}")

    bits = re.search(r"^result BIST_FAIL bits ([01xXzZ]+)$", text, re.M)
    if bits is None or len(bits.group(1)) != LANES * len(MACROS):
        problems.append("the simulation log gives no fail bit per macro")
        return problems
    print(f"{'bit':>3}  {'macro':<44} {'expected':>8} {'reported':>8}")
    for lane in range(LANES):
        for index, macro in enumerate(MACROS):
            bit = 5 * lane + index
            reported = bits.group(1)[-1 - bit].lower()
            print(f"{bit:>3}  {macro_name(lane, macro):<44} {(expected_fail >> bit) & 1:>8} {reported:>8}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--out", default=os.path.join(PROJECT_DIR, "build", "bist_netlist_sim"))
    parser.add_argument("--top", default="dace_dcf")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--corner", choices=sorted(CORNERS), help="write this corner's SDF and annotate it (Icarus)")
    parser.add_argument("--odb", help="database for the SDF, by default the netlist's .odb")
    parser.add_argument("--spef", help="parasitics for the SDF, by default sign-off's extraction")
    parser.add_argument("--sdf", help="annotate this SDF instead of writing one (Icarus)")
    parser.add_argument("--triple", choices=("min", "max"),
                        help="SDF value to take, by default max at the slow corner and min at the fast one")
    parser.add_argument("--fault", metavar="MACRO:WORD:BIT:VALUE",
                        help="plant a stuck-at bit, for example g_lane[1].u_lane.u_fetch.u_odd_lo.u_macro:300:17:0")
    parser.add_argument("--expect-fail", metavar="MACRO",
                        help="macro that BIST must report, by default the faulty one (none in a clean run)")
    parser.add_argument("--stop-after", choices=("clear", "bist"), default="bist")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="simulation time-out in seconds")
    args = parser.parse_args()
    started = time.time()

    tools = ["verilator", "make"] if args.simulator == "verilator" else ["iverilog", "vvp"]
    if args.corner:
        tools.append("openroad")
    for tool in tools:
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    if (args.corner or args.sdf) and args.simulator != "icarus":
        raise Failure("Verilator takes no SDF: run the routed delays with --simulator icarus")
    os.makedirs(args.out, exist_ok=True)
    out_dir = os.path.abspath(args.out)
    netlist_path = os.path.abspath(args.netlist)

    # Read the netlist
    print(f"read {netlist_path}", flush=True)
    ports, macros = read_netlist(netlist_path, args.top)
    for port in ("core_clk", "apb_clk", "core_rst_n", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite",
                 "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr"):
        if port not in ports:
            raise Failure(f"port {port} is missing from {args.top}")
    expected_macros = {macro_name(lane, macro) for lane in range(LANES) for macro in MACROS}
    if set(macros) != expected_macros:
        raise Failure(f"the netlist holds macros {', '.join(sorted(set(macros) ^ expected_macros))} "
                      f"other than the {len(expected_macros)} expected")
    cells = sorted(set(macros.values()))
    print(f"netlist: {len(macros)} macros ({', '.join(f'{cell} x{list(macros.values()).count(cell)}' for cell in cells)})")

    # Choose the fault and the expected fail bits
    fault = None
    expected_fail = 0
    if args.fault:
        fields = args.fault.rsplit(":", 3)
        if len(fields) != 4 or not all(field.isdigit() for field in fields[1:]):
            raise Failure(f"--fault {args.fault} is not MACRO:WORD:BIT:VALUE")
        instance = find_macro(fields[0], macros)
        word, bit, value = (int(field) for field in fields[1:])
        width = int(re.search(r"512x(\d+)", macros[instance]).group(1))
        if word >= 512 or bit >= width or value > 1:
            raise Failure(f"--fault {args.fault} is outside the {macros[instance]} macro")
        fault = (instance, word, bit, value)
        expected_fail = 1 << fail_bit(instance)
        print(f"fault: {instance} word {word} bit {bit} stuck at {value}, BIST_FAIL bit {fail_bit(instance)}")
    if args.expect_fail:
        instance = find_macro(args.expect_fail, macros)
        expected_fail = 1 << fail_bit(instance)
        print(f"expect: BIST_FAIL bit {fail_bit(instance)} alone ({instance})")
    print("note: the design keeps one sticky fail bit per macro and has no failing-address register, "
          "so the failing word is not read back")

    # Write the SDF of the corner
    sdf = os.path.abspath(args.sdf) if args.sdf else None
    if args.corner:
        odb = args.odb or os.path.splitext(netlist_path)[0] + ".odb"
        spef = args.spef or os.path.join(PROJECT_DIR, "build", "signoff", "dace_dcf", "parasitics",
                                          f"{CORNERS[args.corner]['spef']}.spef")
        sdf = write_sdf(args.corner, os.path.abspath(odb), os.path.abspath(spef), out_dir)
    if sdf and not os.path.isfile(sdf):
        raise Failure(f"SDF {sdf} is missing")
    delays = f"SDF {sdf}" if sdf else f"none from the layout, {UNIT_DELAY_NS} ns on flop, latch and SRAM outputs"
    corner = args.corner or (os.path.basename(sdf) if sdf else None)
    print(f"delays: {delays}")

    # Copy the netlist and the SDF for Icarus
    triple = args.triple or ("min" if args.corner == "fast" else "max")
    if sdf:
        started_copy = time.time()
        netlist_path, sdf, mapping = copy_for_icarus(netlist_path, sdf, triple, out_dir)
        if fault:
            fault = (mapping.get(fault[0], fault[0]),) + fault[1:]
        print(f"delays: {triple} values of the SDF, copies in {time.time() - started_copy:.0f} s")

    # Build
    models = write_models(macros, args.simulator, sdf, out_dir)
    bench = write_testbench(ports, args.top, out_dir, sdf, args.stop_after)
    build_dir = build(args.simulator, models + [bench], netlist_path, out_dir, args.jobs, sdf, triple)

    # Simulate
    name = "fault" if fault else "clean"
    plusargs = []
    if fault:
        plusargs = [f"+fault_macro={fault[0]}", f"+fault_address={fault[1]}", f"+fault_bit={fault[2]}",
                    f"+fault_value={fault[3]}"]
    text = simulate(args.simulator, build_dir, out_dir, plusargs, name, args.timeout)
    end = re.search(r"^end at (\d+) ps", text, re.M)
    if end is None:
        raise Failure(f"the simulation did not reach its end (log {os.path.join(out_dir, name + '.log')})")
    print(f"simulate {name}: {int(end.group(1)) / 1e6:.1f} us of simulated time")
    if sdf:
        # Icarus prints its annotation messages into the simulation log
        errors = re.findall(r"^.*(?:SDF ERROR|Error:|ERROR:).*$", text, re.M)
        warnings = re.findall(r"^.*SDF WARNING.*$", text, re.M)
        print(f"sdf annotation: {len(errors)} errors, {len(warnings)} warnings")
        for line in (errors + warnings)[:5]:
            print(f"info {line.strip()}")
        if errors:
            raise Failure(f"SDF annotation reports {len(errors)} errors (log {os.path.join(out_dir, name + '.log')})")

    # Check the result
    problems = check(text, args.stop_after, expected_fail, bool(args.fault))
    elapsed = time.time() - started
    label = f"{name} run, {args.simulator}, {'SDF ' + corner if corner else 'unit delay'}"
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"FAIL memory BIST, {label}: {len(problems)} problems ({elapsed:.0f} s)")
        sys.exit(1)
    what = "clear" if args.stop_after == "clear" else \
        (f"BIST_FAIL 0x{expected_fail:08x}, the planted macro alone" if expected_fail else "every fail bit clear")
    print(f"PASS memory BIST, {label}: {what} ({elapsed:.0f} s)")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL {error}")
        sys.exit(1)
