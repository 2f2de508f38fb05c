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

The final database of run s4 (see below): macros in blue, standard cells in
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

The design is not signed off. The newest build, run s4, is
`NUM_CORES=12 make signoff` from a clean checkout of commit 1bde4be in the
build folder of run s2, whose stages up to routing had the same inputs and
were kept. It ran the ECO through routing for the first time (no router
marker), but the routed result read worse than the database before it
(setup -2.32 ns against -1.31 ns, from 1x repeaters that the repair put on
millimetre-long nets), so the ECO's acceptance check rejected it and the
final stage took s2's routed database. Its sign-off ended SIGNOFF OPEN: 25 groups passed, DRC and density and LVS on the filled GDS among them, and antenna, slack and electrical stayed open. On that database sign-off
reads setup -1.31 ns on the APB read path into the core, hold -0.053 ns at
the fast corner and -0.131 ns in shift mode, 287 pins over slew and 121 over
capacitance on clock-gate and scan enables, and one antenna net. `make
signoff` itself ended with a failure, as it must while these stand: the ECO
was rejected, the own layout check failed on the clock spread and insertion
delay, and the own timing with the fill extracted missed setup and hold.

## Targets and results

Bench, coverage and mutant figures come from CI from a clean checkout of
commit be20bcd (later commits change the ECO's acceptance in the Makefile,
documents, records and the pending list; sign-off's bench, coverage and
mutant groups of run s4 passed too). Layout figures are run s4's unless the
row names another run: `NUM_CORES=12 make signoff` from a clean checkout of
commit 1bde4be, on the 3,931.20 um core, with every figure below read from
its sign-off (runs/signoff.csv, written by `signoff run --record`), its own
checks and its logs. s4's final database is s2's routed database (s2 is
`make signoff` of commit 009df41, stopped after routing), so the routing
figures are s2's. Figures marked r3 come from the earlier routed build on
the 4,064.16 um core (runs/route_pass5.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 3 samples per cycle, 345 Msamples/s | 3.0 per cycle, 344.83 Msamples/s | bench `workload`, CI |
| Latency | at most 16 cycles, the same for every sample | 16 minimum, 16 maximum | bench `workload`, CI |
| Testbench | every run passes on the RTL | 10 of 10 runs | `make bench`, CI |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.3% of branches | `make bench`, CI |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | `make bench`, CI |
| Size, structure, equivalence, RTL match, crossings | pass | pass | sign-off `size`, `structure`, `equiv`, `rtl`, `crossings`, s4 |
| Gate simulation | every run passes on both netlists | 20 of 20 | sign-off `gatesim`, s4 |
| Utilization | 53% plus or minus 1 point, final database | 53.54% (standard cells and macros over the core, without fillers and decaps) | own check, s4 |
| Scan | at least eight balanced chains, shift on the final netlist | 8 chains of 1,464 to 1,465 flops (11,715), both patterns shift through every chain on the final netlist, after a broken chain was shown to fail | `scripts/scan_shift_sim.py`, s4 |
| Memory BIST on the final netlist | passes, a planted fault reported on its macro | passes on the routed netlist with unit delays and with the routed delays of the slow and fast corners (SDF); a planted stuck-at fault sets only its macro's bit, after a wrong expectation was shown to fail | `make bist-sim`, `make bist-sim-sdf`, s4 |
| Global routing | no overflow | 0 overflow, 20.4% of resources; setup -1.57 ns on the global routes, hold repaired | s2 |
| Detailed routing | no marker | 0 markers after the first route and after each of two antenna rounds | s2 |
| Setup and hold, routed and extracted | not negative in every mode and corner | func and mbist setup -1.31 ns at the slow corner (55 endpoints, TNS -17.5 ns; APB read data into `u_regs.ack_rdata`, a 2x buffer driving 0.49 pF); hold -0.053 ns at the fast corner (9 endpoints, macro write data); shift hold -0.118 ns and removal -0.131 ns on `apb_rst_n` at the slow corner | sign-off `slack`, s4 |
| Slew, capacitance, fanout | within Liberty and the SDC | 287 pins over slew (worst 4.86 ns on a clock-gate enable buffer's input) and 121 over capacitance (worst 728 fF at `fanout58646`) at the slow corner, func mode | sign-off `electrical`, s4 |
| Clocks | port registers within 0.5 ns of the mean; clock-pin slew 150 ps at typical | pass in every mode and corner | sign-off `clocks`, s4 |
| Clock spread and insertion, core_clk | 0.5 ns spread at each corner, 3.0 ns insertion | spread 0.710 ns slow (over), 0.363 ns fast; insertion 3.281 ns slow (mean 2.902 ns, over), 1.489 ns fast; apb_clk 3.482 ns slow with its scan delay (over) | own check, s4 |
| Decap | at least 4% of the cell area, in the channels and at the clock buffers | decap cells hold 162.7% of the cell area (the decap step's 4.5% and the decaps that fill the row gaps), a decap within 10 um of 99.7% of the clock buffers, and in every lane's channel | own check, s4 |
| Spare cells | every cell within 150 um of a cluster | 129.2 um worst | own check, s4 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 42 um closest, in the database and in the filled GDS | own check, s4 |
| Macro pins fed only by flops without asynchronous reset | required | none with one, on the final netlist | `scripts/check_macro_fanin.py`, s4 |
| Hand-off views and their checks | every view agrees with the others; models within 10 ps of the block's timing | every check passes: LEF, GDS, netlist and models agree (10 of 10 view checks), standalone SDC for each mode read back clean, slow and fast models within 6.4 ps of the block | `make handoff`, s4 |
| Timing on the filled database | as above, with the fill | sign-off's extraction leaves the fill out (tried again with signoff 1.6d); with the fill extracted as grounded metal (1,485 pF of net capacitance at the slow corner), setup -1.523 ns slow on 92 endpoints, hold +0.038 ns slow and -0.041 ns fast on 4 endpoints | `make fill-timing`, s4 |
| Antennas | none | 1 net (`net51607`, ratio 207.06 against 200 on Metal2) | sign-off `antenna`, s4 |
| LVS on the filled GDS | clean | clean, 11 of 11 items | sign-off `lvs`, s4 |
| DRC and density on the filled GDS | clean | clean: the kit's main rules in tiles, front end, wells and back end, and its density deck, no marker (the extra rules left out, as at a release); fill.py puts the emptiest Metal2 window at 30.7% | sign-off `drc`, s4 |
| Grid | every supply pin on a connected supply net | pass | sign-off `grid`, s4 |
| Placement | legal, with taps | pass | sign-off `placement`, s4 |
| Power | on the peak workload, at the signed-off period | pass; 108 mW | sign-off `power`, s4 |
| Routing and macros | no marker, open or short; macros in the die, on the grid, views agreeing | pass (6 of 6 and 11 of 11 items) | sign-off `routing`, `macros`, s4 |
| Static IR drop | 1.6% per rail at the peak workload | pass; 0.65% (7.80 mV) on VDD, 0.63% (7.51 mV) on VSS | sign-off `ir`, s4 |

Sign-off of s4: SIGNOFF OPEN, with 25 groups passed (design, bench, coverage, mutants, size, structure, equiv, rtl, crossings, gatesim, placement, grid, routing, macros, parasitics, corners, clocks, sdc, constrained, exceptions, power, ir, lvs, drc, goals) and antenna, slack and electrical open. Its `lock` item read N/A, because the build ran in a
clone without the reference documents beside it; CI compares the lock on
every landing and passed. Sign-off now leaves out the kit's extra DRC rules,
as a release of over 10,000 cells does (signoff/dace_dcf.toml).

## What is closed and what is open

Closed: the specification with its bit-exact arithmetic and its as-built
floorplan, clock tree, power grid and fill, the interface, the review table,
the full-size RTL (frozen), the reference model, the testbench with all runs
passing, coverage and the mutant bars met in CI, the constraints for each
mode with their crossings listed, and a flow that runs from synthesis
through scan, tie sharing, the inverter's entry registers held beside it, a
planned clock trunk with split clock gates and balanced leaves, repair on the
global routes, routing with antenna repair after it, decap and spare cells,
an ECO stage after routing, to a filled GDS and a database with the fill,
with each stage kept across checkouts while its inputs are unchanged. `make
signoff` ran from a clean checkout to its end (s4). On s4 the routed netlist
is proved equivalent to the synthesized one and matches the RTL, the
gate-level simulation passes, LVS is clean, the clocks pass in every mode
and corner (clock-pin slew included), static IR drop and power pass, and the
hand-off views and their checks pass. fill.py's upright Metal2 bars lifted
the emptiest Metal2 window from 24.3% to 30.7% (runs/fill_metal2_window.rst).

Open, each listed in signoff/pending with its figure:

- The ECO. It now repairs against sign-off's corner parasitics (-1.31 to
  -0.25 ns before routing), legalizes without overlaps, routes clean and
  repairs the antennas of its routes, but its repair times the nets it
  changes without wire, so its 1x repeaters on long nets left the routed
  result at -2.32 ns, and the acceptance check rejected it
  (runs/eco_pin_access.rst). The next step is a repair that estimates the
  changed nets and a second round on the ECO's own extraction.
- Setup on s4 (-1.31 ns, APB read data into the core) and inside the
  inverter's first stage (-0.25 ns left after the ECO's repair); hold at the
  fast corner (-0.053 ns) and in shift mode (-0.131 ns).
- Slew and capacitance on the clock-gate enable and scan-enable nets, which
  the routed wires load far more than the global routes did.
- One antenna net.
- Clock spread and insertion (own check): core_clk registers spread 0.710 ns
  and the latest is clocked 3.281 ns after the port at the slow corner,
  against 0.5 and 3.0 ns, and apb_clk's flops 3.482 ns with the scan delay.
- Sign-off's extraction leaves the metal fill out (a tool limitation, tried
  again with signoff 1.6d, listed with the own figure).
- Memory BIST has no failing-address register, so a BIST failure names its
  macro only.
- The release (1.0): `signoff run --release` has not been run, and the
  integration notes and the release notes are not yet brought to s4.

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
| `make layout` | the whole flow to the final database and GDS, the ECO included (when the ECO stops, or leaves setup or hold worse than before it, the final stage takes the routed database and `make signoff` fails at its end) |
| `make eco` | the flow to the routed database and the ECO on it (repair on sign-off's corner parasitics, legalization and routing of the changed nets, antenna repair) |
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
