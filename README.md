# dace-dcf

dace-dcf is the dual-channel defect fuser of an unpatterned-wafer scanner's
detection ASIC, in IHP SG13G2 at 115 MHz. Three lanes, one per illumination
spot, each keep a haze estimate (two channel means and their 2x2 covariance)
for 1,024 wafer-position bins in SRAM, test every sample's normal and oblique
scatter against its bin's estimate, and report it as no defect, a particle, a
pit or crystal defect, or not tested, 16 cycles after it arrives. A shared
inverter forms each bin's inverse covariance on entry. An APB port on its own
clock loads thresholds and settings and runs memory BIST over the 15 macros.

![layout](runs/layout.png)

The routed design of run r3 (see below): macros in blue, standard cells in
grey by density (fillers and decaps left out), three lane bands from top to
bottom with samples entering on the west. The dots are the spare clusters.

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
design review's findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst). The notes for integrating the
block into the chip are in [doc/integration.rst](doc/integration.rst). The RTL
is frozen: a change now needs a reason from a report, a review or a failing
test.

The design is not signed off. Run r3, the newest routed build, misses setup
by 2.28 ns on a few inverter paths and hold by 0.10 ns on macro data inputs,
and has slew, capacitance, clock-pin slew and antenna misses. Its LVS is
clean, and the rest of what sign-off had finished on it at landing passed
(below).

## Targets and results

Bench, coverage and mutant figures come from CI from a clean checkout of
commit 89554b6 (later commits change documents and the pending list only). Layout figures come from run r3 (runs/route_pass5.rst):
synthesis, floorplan and global placement of a clean checkout of commit
11db75e (run r2, started with `make signoff`), then tie sharing, the planned
clock tree, global and detailed routing, the final stage, the fill and the
fill database with the settings that commit 89fa4fa made the flow's
defaults, each stage restarted from the saved database of the one before,
on the 4,064.16 um core of the earlier outline. The flow has since narrowed
the core to 3,931.20 um for the utilization target: run r5, a clean checkout
of commit f7b816b with that core and r3's settings, reached the end of the
global-route repair with no overflow, setup -0.89 ns, hold -0.017 ns on one
macro data input and no antenna net, and was not routed further. Sign-off
figures come from `signoff run` on r3 in groups of checks with their own
output folders; the complete
`make signoff` has not run as one command. Figures of the earlier passes are
in runs/route_first.rst and runs/route_pass4.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 3 samples per cycle, 345 Msamples/s | 3.0 per cycle, 344.83 Msamples/s | bench `workload`, CI |
| Latency | at most 16 cycles, the same for every sample | 16 minimum, 16 maximum | bench `workload`, CI |
| Testbench | every run passes on the RTL | 10 of 10 runs | `make bench`, CI |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.3% of branches | `make bench`, CI |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | `make bench`, CI |
| Size, structure, equivalence, RTL match, crossings | pass | pass | sign-off `size`, `structure`, `equiv`, `rtl`, `crossings`, r3 |
| Gate simulation | every run passes on both netlists | 20 of 20 | sign-off `gatesim`, r3 |
| Utilization | 53% plus or minus 1 point, final database | 51.36% on the 4,064.16 um core; the flow's core is now 3,931.20 um: 53.16% after global routing (r5) | own check, r3 |
| Scan | at least eight balanced chains, shift on the final netlist | 8 chains of 1,464 to 1,465 flops; both patterns shift through every chain | `scripts/scan_shift_sim.py`, r3 |
| Memory BIST on the final netlist | passes, a planted fault reported on its macro | passes with unit delays and with the routed delays of the slow and fast corners (SDF); the planted fault sets only its macro's bit | `make bist-sim`, `make bist-sim-sdf`, r3 |
| Global routing | no overflow | 0 overflow; setup -1.08 ns and no hold miss after the repair hook | r3 |
| Detailed routing | no marker | 0 markers after 66 minutes at 8 threads | r3 |
| Setup and hold, routed and extracted | not negative in every mode and corner | func setup -2.28 ns (73 endpoints, inverter paths); hold -0.07 ns slow, -0.10 ns fast (4 and 21 endpoints, write data into the odd hi macros); shift removal -0.16 ns and hold -0.12 ns on `apb_rst_n`; no output hold miss | sign-off `slack`, r3 |
| Slew, capacitance, fanout | within Liberty and the SDC | 365 pins over slew (worst 4.77 ns, enable inputs of split clock gates), 128 over capacitance (slow corner) | sign-off `electrical`, r3 |
| Clocks | port registers within 0.5 ns of the mean; clock-pin slew 150 ps at typical | port registers pass in every mode and corner; 64 of 12,127 clock pins over 150 ps (worst 179 ps) | sign-off `clocks`, r3 |
| Clock spread and insertion, core_clk | 0.5 ns spread at each corner, 3.0 ns insertion | spread 0.71 ns slow, 0.39 ns fast; insertion 3.36 ns slow (mean 2.99 ns), 1.54 ns fast | own check, r3 |
| Decap | at least 4% of the cell area, in the channels and at the clock buffers | 4.50% placed for it before routing, a decap within 10 um of 99.8% of the clock buffers | decap step and own check, r3 |
| Spare cells | every cell within 150 um of a cluster | 127.9 um worst | own check, r3 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 42 um closest, in the database and the filled GDS | own check, r3 |
| Macro pins fed only by flops without asynchronous reset | required | none with one, on the final netlist | `scripts/check_macro_fanin.py`, r3 |
| Hand-off views and their checks | every view agrees with the others; models within 10 ps of the block's timing | every check passes (LEF, GDS, netlist and models agree; slow and fast models within 6.4 ps) | `make handoff`, r3 |
| Timing on the filled database | as above, with the fill | sign-off's extraction leaves the fill out; with the fill extracted as grounded metal, slow setup -2.68 ns, hold -0.03 ns slow and -0.09 ns fast | `make fill-timing`, r3 |
| Antennas | none | 0 after the repair on the global routes; 84 nets once routed (worst 205.46 against 200) | sign-off `antenna`, r3 |
| LVS on the filled GDS | clean | clean: every item passes, and pass4a's merged-cut short does not recur with the wider cut spacing | sign-off `lvs`, r3 |
| DRC and density on the filled GDS | clean | not finished at landing: the density, front-end, well and back-end metal decks found no marker, the maximal-rule deck was still running; fill.py estimates the emptiest Metal2 window at 24.9% against 25% | sign-off `drc`, r3 |
| Grid | every supply pin on a connected supply net | pass | sign-off `grid`, r3 |
| Placement | legal, with taps | pass | sign-off `placement`, r3 |
| Power | on the peak workload, at the signed-off period | pass; 107.0 mW (50.7 mW in the clock tree) | sign-off `power`, r3 |
| Routing and macros | no marker, open or short; macros in the die, on the grid, views agreeing | pass | sign-off `routing`, `macros`, r3 |
| Static IR drop | 1.6% per rail at the peak workload | pass; 0.65% (7.75 mV) worst rail | sign-off `ir`, r3 |

Sign-off groups on r3 at landing: `timing` OPEN (slack, clocks, electrical;
corners, parasitics, sdc, constrained and exceptions pass), `logic` PASS
(size, equiv, rtl, structure, crossings), `gatesim` PASS, `lvs` PASS on
every item (its only failure is that signoff/pending still listed the short
of pass4a, since removed), `layout` with placement, grid, power, IR drop,
routing and macros passed and antenna open, and `drc` still running in its
maximal-rule deck after its other decks found no marker. Memory BIST with the routed delays passes on r3.

## What is closed and what is open

Closed: the specification with its bit-exact arithmetic, the interface, the
review table, the full-size RTL (frozen), the reference model, the testbench
with all runs passing, coverage and the mutant bars met in CI, the
constraints for each mode with their crossings listed, and a flow that runs
from synthesis through scan, tie sharing, a planned clock trunk with split
clock gates and balanced leaves, repair on the global routes, routing, decap
and spare cells to a filled GDS and a database with the fill. On r3 the
routed netlist is proved equivalent to the synthesized one and matches the
RTL, the gate-level simulation passes, scan shifts through every chain, BIST
passes on the final netlist with unit delays and finds a planted fault, the
port registers meet sign-off's skew window in every mode, and the hold
misses fell from 1,650 endpoints (pass4a) to 21. The hand-off views
(`make handoff`) and their checks run and pass on pass4a and r3.

Open, each listed in signoff/pending with its figure:

- Setup on a few inverter paths (-2.28 ns): a placement buffer drives a net
  of 0.38 pF through the gap between two macros at 2.4 ns of slew, which the
  repair at 0.75 ns of slew on the global routes did not hold.
- Hold on the write data of the odd hi macros (-0.10 ns) and the APB reset
  in shift mode (-0.16 ns removal).
- Slew and capacitance on the enable nets of the split clock gates and on
  long fanout nets; 64 clock pins over 150 ps at the typical corner.
- Clock spread 0.71 ns and insertion 3.36 ns at the slow corner, against 0.5
  and 3.0 ns.
- Utilization 51.36% on r3; the narrowed core gives 53.16% after global
  routing (r5) and has not yet been routed in detail.
- Sign-off's extraction leaves the metal fill out (a tool limitation, listed
  with the own figure).
- The ECO on the routed database (`make eco`) still stops on pins without
  access points (runs/eco_pin_access.rst), so it is not part of `make
  signoff`.
- The antenna repair after detailed routing (runs/antenna_post_route.rst) is
  in the flow but has not yet run inside it.
- Memory BIST with the routed delays fails on pass4a and has not been read
  on r3 at landing; there is no failing-address register, so a BIST failure
  names its macro only.
- A complete `make signoff` from one clean checkout has not run to its end.

## Tools

The project needs the installed `signoff` command (the sign-off, read with
`signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 PDK
in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
with its Python module in `$PYTHON_EXE`, and Python 3 with pytest. Only
`signoff run` giving SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, the sign-off tool's lock, design, bench,
coverage and mutant checks, the four-state reset simulation, the flow through
detailed placement with its constraint, macro, supply and floorplan checks,
the early sign-off checks on the placed database, and the macro-pin reset
check on the synthesized netlist. It takes about 20 minutes at 8 threads.

| Target | What it does |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make cases` | regenerates the vector files in tests/cases from the model |
| `make bench` | `signoff run signoff/dace_dcf.toml --only lock,design,bench,mutants,coverage` |
| `make xprop` | four-state reset simulation in Icarus, after a run that must fail |
| `make flow-ci` | the flow through placement and its checks (`flow/ci.sh`) |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make layout` | the whole flow to the final database and GDS, the ECO included |
| `make eco` | the flow to the routed database and the ECO on it (repair on the extracted wires, then routing of the nets that changed) |
| `make fill` | the density fill into `6_final_fill.gds`, and the same fill into `6_final_filled.odb` |
| `make fill-timing` | setup and hold with the fill extracted as grounded metal, at the slow and fast corners |
| `make bist-sim` | memory BIST through APB on the final netlist, with a planted fault first checked against the wrong macro |
| `make bist-sim-sdf` | memory BIST on the final netlist with the routed delays of the slow and fast corners |
| `make handoff` | the hand-off views (filled GDS, abstract LEF, Liberty per corner, netlists, SPEF, SDC per mode) into build/handoff, and their checks |
| `make signoff` | `make layout`, the density fill, the complete `signoff run`, and the project's own checks: scan shift through every chain of the final netlist, memory BIST on it, the four-state reset simulation, the layout targets that sign-off does not measure, the timing with the fill and the macro-pin reset check, each first shown to fail on a bad input |
| `make count-cells` | cells per unit |
| `openroad -python scripts/layout_picture.py ODB PNG` | the layout picture |
| `openroad -python scripts/unit_picture.py ODB PNG` | the placement coloured by unit |

The build folder, `build/`, is not kept in the repository. The flow's stages
save a database each, and a stage is rebuilt from the committed files. Each
stage is keyed on the content of what it reads (`flow/stamps.py`: the RTL,
the constraints, the flow settings and the stage's scripts, the make
arguments, the `DCF_` settings, the thread count and the tools), so a fresh
checkout with an earlier build folder rebuilds only from the first stage
whose inputs changed. `FLOW_STAMPS=0` leaves the folder to make's dates. The
release figures come from `NUM_CORES=12 make signoff`; another thread count
gives another placement and routing.
