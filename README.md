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

The final database of run s3 (see below): macros in blue, standard cells in
grey by density (fillers and decaps left out), three lane bands from top to
bottom with samples entering on the west, the lanes' statistic and class
logic and the inverter in the east column. The dots are the spare clusters.

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
design review's findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst). The notes for integrating the
block into the chip are in [doc/integration.rst](doc/integration.rst). The RTL
is frozen: a change now needs a reason from a report, a review or a failing
test.

The design is not signed off. The newest build, run s3, is the first one
that `make signoff` took from a clean checkout through routing, the final
stage, the fill and sign-off: commit 009df41 built it to the routed database
(run s2, `NUM_CORES=12`), and commit e7b3699, whose stage keys matched, took
it from there. Its ECO stopped (runs/eco_pin_access.rst), so the final stage
used the routed database as it was. On its extracted wires it misses setup
by 1.31 ns on the APB read path into the core, hold by 0.05 ns at the fast
corner and by 0.13 ns in shift mode, and has slew and capacitance misses on
clock-gate and scan enables; one antenna net is left. Sign-off of s3 was
still running its DRC at landing, so it gave no verdict.

## Targets and results

Bench, coverage and mutant figures come from CI from a clean checkout of
commit e7b3699 (later commits change documents, records and the pending
list only). Layout figures name their run. s2 and s3 are one build on the
3,931.20 um core: s2 is `NUM_CORES=12 make signoff` from a clean checkout of
commit 009df41, stopped after routing (its ECO stage was an earlier one), and
s3 is `NUM_CORES=12 make signoff` from a clean checkout of commit e7b3699 in
s2's build folder, where every stage up to routing had the same inputs and
was kept (flow/stamps.py). s3's sign-off figures below are read from the
sign-off tool's own reports in its output folder while its DRC was still
running at landing; the verdict and report.json were not reached. Figures
marked r3 come from the earlier routed build on the 4,064.16 um core
(runs/route_pass5.rst), signed off in groups.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 3 samples per cycle, 345 Msamples/s | 3.0 per cycle, 344.83 Msamples/s | bench `workload`, CI |
| Latency | at most 16 cycles, the same for every sample | 16 minimum, 16 maximum | bench `workload`, CI |
| Testbench | every run passes on the RTL | 10 of 10 runs | `make bench`, CI |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.3% of branches | `make bench`, CI |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | `make bench`, CI |
| Size, structure, equivalence, RTL match, crossings | pass | pass | sign-off `size`, `structure`, `equiv`, `rtl`, `crossings`, r3 |
| Gate simulation | every run passes on both netlists | 20 of 20 | sign-off `gatesim`, r3 |
| Utilization | 53% plus or minus 1 point, final database | r3: 51.36% on the 4,064.16 um core; the 3,931.20 um core gave 53.16% after global routing (r5); not measured on s3 at landing | own check, r3 |
| Scan | at least eight balanced chains, shift on the final netlist | 8 chains of 1,464 to 1,465 flops; both patterns shift through every chain | `scripts/scan_shift_sim.py`, r3 |
| Memory BIST on the final netlist | passes, a planted fault reported on its macro | passes with unit delays and with the routed delays of the slow and fast corners (SDF); the planted fault sets only its macro's bit | `make bist-sim`, `make bist-sim-sdf`, r3 |
| Global routing | no overflow | s2: 0 overflow, 20.4% of resources; the repair hook took 31 minutes (r3: 67); setup -1.57 ns on the global routes, hold repaired | s2 |
| Detailed routing | no marker | s2: 0 markers after the first route and after each of two antenna rounds, at 12 threads | s2 |
| Setup and hold, routed and extracted | not negative in every mode and corner | s3: func and mbist setup -1.31 ns at the slow corner (APB read data into `u_regs.ack_rdata`, a 2x buffer driving 0.49 pF at the end); hold -0.053 ns at the fast corner; shift hold -0.131 ns slow, -0.056 ns fast. The flow's own extraction of the same database read core setup -0.71 ns before the ECO | sign-off `timing` reports, s3 |
| Slew, capacitance, fanout | within Liberty and the SDC | s3: about 286 pins over slew (worst 4.86 ns on clock-gate enable and scan-enable nets) and about 120 over capacitance (worst 728 fF) at the slow corner, 6 over fanout | sign-off `timing` reports, s3 |
| Clocks | port registers within 0.5 ns of the mean; clock-pin slew 150 ps at typical | port registers pass in every mode and corner; 64 of 12,127 clock pins over 150 ps (worst 179 ps) | sign-off `clocks`, r3 |
| Clock spread and insertion, core_clk | 0.5 ns spread at each corner, 3.0 ns insertion | spread 0.71 ns slow, 0.39 ns fast; insertion 3.36 ns slow (mean 2.99 ns), 1.54 ns fast | own check, r3 |
| Decap | at least 4% of the cell area, in the channels and at the clock buffers | 4.50% placed for it before routing, a decap within 10 um of 99.8% of the clock buffers | decap step and own check, r3 |
| Spare cells | every cell within 150 um of a cluster | 127.9 um worst | own check, r3 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 42 um closest, in the database and the filled GDS | own check, r3 |
| Macro pins fed only by flops without asynchronous reset | required | none with one, on the final netlist | `scripts/check_macro_fanin.py`, r3 |
| Hand-off views and their checks | every view agrees with the others; models within 10 ps of the block's timing | every check passes (LEF, GDS, netlist and models agree; slow and fast models within 6.4 ps) | `make handoff`, r3 |
| Timing on the filled database | as above, with the fill | sign-off's extraction leaves the fill out; with the fill extracted as grounded metal, slow setup -2.68 ns, hold -0.03 ns slow and -0.09 ns fast | `make fill-timing`, r3 |
| Antennas | none | s3: 1 net (s2's repair after routing took 86 nets to 6 and then to 1 in two rounds, with 325 diodes) | sign-off `antenna`, s3 |
| LVS on the filled GDS | clean | clean: every item passes, and pass4a's merged-cut short does not recur with the wider cut spacing | sign-off `lvs`, r3 |
| DRC and density on the filled GDS | clean | not finished at landing: the density, front-end, well and back-end metal decks found no marker, the maximal-rule deck was still running; fill.py estimates the emptiest Metal2 window at 24.9% against 25% | sign-off `drc`, r3 |
| Grid | every supply pin on a connected supply net | pass | sign-off `grid`, r3 |
| Placement | legal, with taps | pass | sign-off `placement`, r3 |
| Power | on the peak workload, at the signed-off period | pass; 107.0 mW (50.7 mW in the clock tree) | sign-off `power`, r3 |
| Routing and macros | no marker, open or short; macros in the die, on the grid, views agreeing | pass | sign-off `routing`, `macros`, r3 |
| Static IR drop | 1.6% per rail at the peak workload | pass; 0.65% (7.75 mV) worst rail | sign-off `ir`, r3 |

Sign-off groups on r3 (earlier build): `timing` OPEN, `logic` PASS (size,
equiv, rtl, structure, crossings), `gatesim` PASS, `lvs` PASS, `layout` with
placement, grid, power, IR drop, routing and macros passed and antenna open,
and `drc` with its density, front-end, well and back-end decks clean and the
maximal-rule deck unfinished. Sign-off of s3 ran all groups at once and had
not ended at landing.

## What is closed and what is open

Closed: the specification with its bit-exact arithmetic, the interface, the
review table, the full-size RTL (frozen), the reference model, the testbench
with all runs passing, coverage and the mutant bars met in CI, the
constraints for each mode with their crossings listed, and a flow that runs
from synthesis through scan, tie sharing, the inverter's entry registers
held beside it, a planned clock trunk with split clock gates and balanced
leaves, repair on the global routes, routing with antenna repair after it,
decap and spare cells to a filled GDS and a database with the fill, with
each stage kept across checkouts while its inputs are unchanged. `make
signoff` ran from a clean checkout through routing, the final stage, the
fill and into sign-off (s2, s3). On r3 the routed netlist is proved
equivalent to the synthesized one and matches the RTL, the gate-level
simulation passes, scan shifts through every chain, BIST passes on the final
netlist with unit delays and finds a planted fault, the port registers meet
sign-off's skew window in every mode, and LVS is clean. The hand-off views
(`make handoff`) and their checks run and pass on pass4a and r3.

Open, each listed in signoff/pending with its figure:

- The ECO on the routed database. It is a stage of `make layout` and
  `make signoff`, repairs on the extracted wires (on s3 from -0.71 ns to
  -0.041 ns of setup, hold clean) and mends shift-mode hold (-0.19 to +0.05
  ns), but its legalization left overlaps on s3 (DPL-0033) and its router
  stops on the same 23 untouched pins in every ECO session on r3 (DRT-1231).
  When it stops, the final stage takes the routed database without it and
  `make signoff` fails at its end (runs/eco_pin_access.rst).
- Setup on s3 (-1.31 ns, APB read data into the core) and inside the
  inverter's divider stages; hold at the fast corner (-0.053 ns) and in
  shift mode (-0.131 ns).
- Slew and capacitance on the clock-gate enable and scan-enable nets of s3,
  which the routed wires load far more than the global routes did.
- One antenna net on s3.
- Clock-pin slew: the 1x buffer at the end of each balance chain, now a 2x
  (runs/clock_leaf_slew.rst), not yet measured on a routed build; clock
  spread and insertion (r3: 0.71 and 3.36 ns against 0.5 and 3.0 ns).
- Utilization, the layout targets and the final-netlist simulations were not
  measured on s3 at landing; r3's figures stand in the table.
- fill.py's estimate of the emptiest Metal2 window: 24.3% on s3 against 25%.
- Sign-off's extraction leaves the metal fill out (a tool limitation, listed
  with the own figure).
- Memory BIST has no failing-address register, so a BIST failure names its
  macro only.
- The release (1.0) needs a `make signoff` that ends; s3 did not end before
  landing.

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
check on the synthesized netlist. It took 25 to 40 minutes at 8 threads on this machine, the longer with a layout run beside it.

| Target | What it does |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make cases` | regenerates the vector files in tests/cases from the model |
| `make bench` | `signoff run signoff/dace_dcf.toml --only lock,design,bench,mutants,coverage` |
| `make xprop` | four-state reset simulation in Icarus, after a run that must fail |
| `make flow-ci` | the flow through placement and its checks (`flow/ci.sh`) |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make layout` | the whole flow to the final database and GDS, the ECO included (when the ECO stops, the final stage takes the routed database and `make signoff` fails at its end) |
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
