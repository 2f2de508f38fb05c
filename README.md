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

The final database of run s19 (see below): macros in blue, standard cells in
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

The design is not signed off. The latest complete run is s19,
`NUM_CORES=12 make signoff` from a clean checkout of commit 8d9886b in run
s17's build folder, in which every stage kept its key (s13's stages to
routing, s14's ECO, and s17's touch-up and final stage). The fill, the
complete sign-off and every own check ran as one command. It gives

    SIGNOFF OPEN dace_dcf (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is -0.072 ns at the slow corner on 15 endpoints (TNS -0.37 ns), the
one open sign-off item, and hold +0.008 ns. DRC and density on the filled
GDS, sign-off's routing check, LVS, antennas, slew and capacitance,
parasitics, IR drop (0.64%), power, clocks and gate simulation pass
(runs/run_s19.rst, runs/signoff.csv written by that run's `signoff run
--record`). Every own check passes except the clock spread and insertion
targets and the timing with the fill extracted as grounded metal, which
stand on their pending rows. make therefore ends with exit status 1.

Lock is N/A in these runs because a clean clone has no locked copy beside
it; signoff/dace_dcf.limits.toml is identical to the locked file. A full
rebuild takes about 4.5 hours to the routed database on this machine, and
`make signoff` from an empty build folder about 12 hours (the sum of the
stage times of runs s13 to s19), so the one-command verdict relies on a
build folder whose stages match. The machines that held s19's and s21's
build folders were replaced. Run s22 rebuilt the stages to routing from an
empty folder at commit 63fcfcf (4 hours, s21's figures repeated,
runs/run_s22.rst); the ECO, the touch-up and the final stage of the current
flow have not been carried to a filled GDS, so the latest finished layout
is still s19's, of commit 8d9886b. Release 1.0 is run s5 (runs/release_s5.rst), and `signoff run
--release` on it gives SIGNOFF FAIL with slack and electrical failed,
since a release allows no open item.

Antennas are checked twice. Sign-off's `antenna` check, like the router's,
reads each macro's abstract, so it leaves out a macro's own wire between its
input pins and its gates, and counts a macro's output driver as joining its
net on every layer. `make antenna-gds` runs the kit's KLayout antenna deck on
the filled GDS in a stricter form, in which a driver or diode protects a
gate only from the layer on which it joins the gate's net, against the
ratio of 200 without a diode. On a filled GDS built from commit faffd65 the
same deck finds two nets over the ratio, lane 1's `u_odd_hi` macro pins
`A_BIST_ADDR[5]` and `A_BIST_ADDR[7]`, at 254 and 239 on Metal4. Since
commit c267f72 the flow puts an antenna diode beside every macro input pin
and beside every gate that a macro output drives, before global routing
(4,740 diodes in run s21), and the touch-up after the ECO puts one beside
every gate on the net of an input port. No final database has been built
with them yet. Run s21 (`NUM_CORES=12 make layout` of commit c267f72,
runs/run_s21.rst) routed with 0 markers and no net over the router's
ratio, and the GDS check on its route-stage database, before the ECO, the
touch-up and the fill, finds no macro net over the ratio and one gate
over it: the delay cell on the input port `in_normal[0]`, at 201.7 on
Metal3 against 200, which the port diodes are for. s21's ECO ended with
hold at -0.09 ns (+0.05 ns before it), so its output was discarded. The
ECO now repairs hold after it upsizes the clock and macro pin drivers,
and moves each macro pin's diode with the pin onto a new buffer's net;
that ECO has not yet run to its end on a routed database with the
diodes. The flow's repair counts a diode as a load of fanout 1, as
Liberty gives it, where sign-off's fanout check leaves diodes aside: on
the clock-tree database the diodes take the nets over eight loads from
211 to 630, and the repair on the global routes buffers 627 nets.
Closing timing with the diodes is open.

## Targets and results

Every figure comes from run s19 unless its row names another run:
`NUM_CORES=12 make signoff` from a clean checkout of commit 8d9886b,
read from its sign-off (runs/signoff.csv, written by `signoff run
--record`), its own checks and its logs. Its stages are those of runs s13
(synthesis to routing, a full rebuild of 04ffb77), s14 (the ECO) and s17
(the touch-up and final stage), kept because their inputs had the same
content. Rows that name s7 or s9 give figures that later logs no longer
hold. Bench, coverage and mutant figures are also CI's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 3 samples per cycle, 345 Msamples/s | 3.0 per cycle, 344.83 Msamples/s | bench `workload`, s19 and CI |
| Latency | at most 16 cycles, the same for every sample | 16 minimum, 16 maximum | bench `workload`, s19 and CI |
| Testbench | every run passes on the RTL | 14 of 14 items | sign-off `bench`, s19 |
| Coverage | 90% of lines and branches | pass, 3 of 3 items; 99.2% of lines and 97.3% of branches in s9 (the RTL and bench are unchanged since) | sign-off `coverage`, s19 (figures s9) |
| Mutants | 26 of 30, and 14 of 20 in control logic | pass, 2 of 2 items, with two survivors: the BIST controller's `bist_ren` and lane 1's `fetch_even` stuck at 1, which only raise a macro's read enable in its write cycles, so no output changes (runs/run_s16.rst) | sign-off `mutants`, s19 and CI |
| Size, structure, equivalence, RTL match, crossings | pass | pass | sign-off `size`, `structure`, `equiv`, `rtl`, `crossings`, s19 |
| Gate simulation | every run passes on both netlists | 20 of 20 | sign-off `gatesim`, s19 |
| Utilization | 53% plus or minus 1 point, final database | 53.43% (standard cells and macros over the core, without fillers and decaps) | own check, s19 |
| Scan | at least eight balanced chains, shift on the final netlist | 8 chains, 11,715 flops; both patterns shift through every chain on the final netlist, after a broken chain was shown to fail | `scripts/scan_shift_sim.py`, s19 |
| Memory BIST on the final netlist | passes, a planted fault reported on its macro | passes on the routed netlist with unit delays and with the routed delays of the slow and fast corners (SDF), and a planted stuck-at fault sets only its macro's bit, after a wrong expectation was shown to fail; the failing address is not reported (no address register) | `make bist-sim`, `make bist-sim-sdf`, s19 |
| Global routing | no overflow | 0 overflow, 20.06% of resources | s7 (s13 reproduced s7's stages) |
| Detailed routing | no marker | 0 markers from the router after the first route, the ECO's route and the touch-up's two routes; sign-off's routing check: 0 violations, 0 shorts, 0 of 108,018 signal nets open | s13 to s17, sign-off `routing`, s19 |
| Setup and hold, routed and extracted | not negative in every mode and corner | func and mbist setup -0.072 ns at the slow corner (15 endpoints, TNS -0.37 ns; the inverter's divider stage, `u_inverter.s3_remainder[8]`, then lane 0's mean accumulator at -0.059 ns); hold met in every mode and corner (worst +0.008 ns, fast corner) | sign-off `slack`, s19 |
| Slew, capacitance, fanout | within Liberty and the SDC | pass, 28 of 28 items | sign-off `electrical`, s19 |
| Clocks | port registers within 0.5 ns of the mean; clock-pin slew 150 ps at typical | pass in every mode and corner, 21 of 21 items | sign-off `clocks`, s19 |
| Clock spread and insertion | 0.5 ns spread at each corner, 3.0 ns insertion | core_clk flops spread 0.681 ns slow (over), 0.369 ns fast, macros 0.438 ns slow; insertion 3.442 ns slow (mean 3.065 ns, over), 1.582 ns fast; apb_clk spread 0.349 ns slow, insertion 3.469 ns slow with its scan delay (mean 3.292 ns, over), 1.457 ns fast | own check, s19 |
| Decap | at least 4% of the cell area, in the channels and at the clock buffers | decap cells hold 163.6% of the cell area (the decap step's share and the decaps that fill the row gaps), a decap within 10 um of 99.2% of the clock buffers, and in every lane's channel | own check, s19 |
| Spare cells | every cell within 150 um of a cluster | 127.1 um worst | own check, s19 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 42 um closest, in the database and in the filled GDS | own check, s19 |
| Macro pins fed only by flops without asynchronous reset | required | none with one, on the final netlist (597 flops feed macro pins) | `scripts/check_macro_fanin.py`, s19 |
| Hand-off views and their checks | every view agrees with the others; models within 10 ps of the block's timing | every check passes: LEF, GDS, netlist and models agree (10 of 10 view checks), standalone SDC for each mode read back clean, slow and fast models within 5.8 ps of the block | `make handoff`, s19 (after its `make signoff`) |
| Timing on the filled database | as above, with the fill | sign-off's extraction leaves the fill out (tried again with signoff 1.6d on s19's filled database: the same 783,801 wires and SPEF files as without fill, runs/fill_timing.rst); with the fill extracted as grounded metal and kept clear of nets with less than 0.3 ns of setup slack, setup -0.102 ns slow on 20 endpoints (s16 without the keep-out: -0.247 ns on 42), hold +0.075 ns slow and +0.016 ns fast | `make fill-timing`, s19 |
| Antennas | none | none | sign-off `antenna`, s19 |
| Antennas on the GDS, with the macros' own wire and gates | none over a ratio of 200 without a diode | not measured on a final database since the diodes; on s21's route-stage database before the ECO, no macro net over the ratio and one gate, the delay cell on input port `in_normal[0]`, at 201.7 on Metal3 (the touch-up's port diodes are for it; not measured); on a filled GDS of commit faffd65, without the diodes, two macro input nets at 254 and 239 on Metal4 | `make antenna-gds`, s21 (routed, before the ECO) |
| LVS on the filled GDS | clean | clean, 11 of 11 items | sign-off `lvs`, s19 |
| DRC and density on the filled GDS | clean | clean: 590 KLayout rules and the density deck, 0 markers (the extra rules left out, as at a release) | sign-off `drc`, s19 |
| Parasitics | every loaded net extracted whole | pass, 3 of 3 items | sign-off `parasitics`, s19 |
| Grid | every supply pin on a connected supply net | pass | sign-off `grid`, s19 |
| Placement | legal, with taps | pass | sign-off `placement`, s19 |
| Power | on the peak workload, at the signed-off period | pass; 129.2 mW over the workload's traffic (first to last valid sample, all lanes valid every cycle), on s20's routed database before the ECO, an estimate of the final database's figure; s19's 105.8 mW was a mean over the whole run, 31% of it set-up and idle | sign-off `power`, s20 (routed, before the ECO) |
| Macros | in the die, on the grid, views agreeing | pass, 11 of 11 items | sign-off `macros`, s19 |
| Static IR drop | 1.6% per rail at the peak workload | pass; 0.77% (9.24 mV) on VDD, 0.74% on VSS at that power, on s20's routed database before the ECO (s19 at its whole-run mean: 0.64% and 0.61%) | sign-off `ir`, s20 (routed, before the ECO) |

The release run, `signoff run signoff/dace_dcf.toml --release -j 8` on s5's
build at commit da36f42 (records and signoff/pending changed after df4dbec):

    SIGNOFF FAIL dace_dcf (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Its lock, antenna, DRC (main rules and density deck), LVS and record
(21 of 21 figures within 2% of runs/signoff.csv) passed. The release notes
are in [doc/release_notes.rst](doc/release_notes.rst) and the run's record in
runs/release_s5.rst.

## What is closed and what is open

Closed: the specification with its bit-exact arithmetic and its as-built
floorplan, clock tree, power grid and fill, the interface, the review table,
the integration notes, the full-size RTL (frozen), the reference model, the
testbench with all runs passing, coverage and the mutant bars, the
constraints for each mode with their crossings listed, and a flow that runs
from synthesis through scan, tie sharing, a planned clock trunk with split
clock gates and balanced leaves, repair on the global routes, routing with
antenna repair, decap and spare cells, an ECO on the routed database and a
touch-up after it, to a filled GDS and a database with the fill kept clear
of near-critical nets. On s19 DRC and density on the filled GDS, the
routing check, LVS, the antennas, slew and capacitance, parasitics, hold in
every mode and corner, the clocks, IR drop, power, gate simulation,
utilization, decap, spares, the TopMetal2 spacing, scan shift and memory
BIST on the final netlist with routed delays pass. The hand-off views
were built from s19 and pass their checks (runs/handoff.rst).

Open:

- Setup (pending row): -0.072 ns at the slow corner on 15 endpoints in s14
  to s19 (s9: -0.144 ns, s7: -0.311 ns). The ECO's far-load split removed
  s9's worst path (lane 0's context register); the worst paths are now the
  inverter's divider stage and lane 0's mean accumulator, whose stages are
  clocked within 0.07 ns of each other (s13), so the miss is logic and
  wire. No new setup attempt was made after s13.
- Clock spread and insertion (own check, pending rows): core_clk flops
  spread 0.681 ns and the latest is clocked 3.442 ns after the port at the
  slow corner, against 0.5 and 3.0 ns, and apb_clk's flops 3.469 ns with
  the scan delay.
- Timing with the fill (own check, 'tool:' pending row): setup -0.102 ns at
  the slow corner on 20 endpoints with the fill extracted as grounded
  metal, 0.03 ns below the figure without fill, after the fill keep-out
  around near-critical nets (runs/fill_keepout.rst; -0.247 ns before).
  Sign-off's extraction leaves the metal fill out (a tool limitation,
  tried again with signoff 1.6d on s19's filled database).
- Power and IR drop at the peak workload: sign-off now takes the power
  over the workload's traffic alone (from its first to its last valid
  sample, all lanes valid every cycle). On s20's routed database before
  the ECO that is 129.2 mW and 0.77% on VDD, within the 1.6% limit, where
  s19's whole-run mean was 105.8 mW and 0.64% (runs/run_s20.rst). The final
  database has not been rebuilt since the machine was replaced, so the
  figure on it is not measured, and runs/signoff.csv still holds s19's
  whole-run power until the next `make signoff` records it.
- Antennas on the GDS (own check, pending row): no final database has
  been built with the macro diodes (commit c267f72) and the touch-up's
  port diodes, so `make antenna-gds` has not run on a filled GDS with
  them. On s21's route-stage database before the ECO the check fails on
  one gate, the delay cell on the input port `in_normal[0]` at 201.7 on
  Metal3 against 200, and finds no macro net over the ratio
  (runs/run_s21.rst). A full rebuild to the filled GDS takes about 12
  hours. Sign-off's `antenna` check reads the macros' abstracts and does
  not see these nets. With the diodes, s21's ECO left hold at -0.09 ns
  and was discarded, and its end lists fanout and slew misses
  (runs/run_s21.rst). The ECO's order is changed so that hold is
  repaired last (commit 549c0ba); it has not run to its end yet
  (runs/run_s22.rst): timing with the diodes is not closed.
- Memory BIST has no failing-address register, so a BIST failure names its
  macro only.
- Two surviving mutants, the BIST controller's read enable and lane 1's
  `fetch_even` stuck at 1. Both only read a macro in its write cycles, and
  no register takes that read, so no output changes. A testbench check at
  the macro pins catches both, but the bench may not reach inside the
  design, so no test was kept (runs/run_s16.rst). The mutant group passes.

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
coverage and mutant checks, the four-state reset simulation, the formal proof
of the held APB request's timing exception, the flow through
detailed placement with its constraint, macro, supply and floorplan checks,
the early sign-off checks on the placed database, the macro-pin reset
check on the synthesized netlist, and the GDS antenna check on a GDS that
must fail it. It took 25 to 40 minutes at 8 threads on this machine, the longer with a layout run beside it.

| Target | What it does |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make cases` | regenerates the vector files in tests/cases from the model |
| `make bench` | `signoff run signoff/dace_dcf.toml --only lock,design,bench,mutants,coverage` |
| `make xprop` | four-state reset simulation in Icarus, after a run that must fail |
| `make formal` | proof (SymbiYosys) that the core reads the held APB request only after three cycles of its request, after three variants that must fail |
| `make flow-ci` | the flow through placement and its checks (`flow/ci.sh`) |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make layout` | the whole flow to the final database and GDS, the ECO included (when the ECO stops, or leaves setup or hold worse than before it, the final stage takes the routed database and `make signoff` fails at its end) |
| `make eco` | the flow to the routed database and the ECO on it (repair on sign-off's corner parasitics, legalization and routing of the changed nets, antenna repair) |
| `make layout` stage `touchup` | `flow/run.sh touchup`: on the ECO's database, moves antenna diodes placed far from their macro pins, puts a diode beside every gate on an input port's net, and routes again the nets that the extraction splits, then routes, extracts and checks; when a check fails the final stage takes the ECO's database and `make signoff` fails at its end |
| `make fill` | the fill keep-out (the wires of nets with less than 0.3 ns of setup slack), the density fill into `6_final_fill.gds`, and the same fill into `6_final_filled.odb` |
| `make fill-timing` | setup and hold with the fill extracted as grounded metal, at the slow and fast corners |
| `make antenna-gds` | the antenna ratios on the filled GDS with the macros' own wire and gates (`scripts/check_antenna_gds.py`: the kit's antenna deck, made stricter at run time so that a driver or diode protects a gate only from the layer on which it joins the net), after showing that the check fails on a GDS with one gate at a ratio of 600; over half an hour on the full GDS |
| `make bist-sim` | memory BIST through APB on the final netlist, with a planted fault first checked against the wrong macro |
| `make bist-sim-sdf` | memory BIST on the final netlist with the routed delays of the slow and fast corners |
| `make handoff` | the hand-off views (filled GDS, abstract LEF, Liberty per corner, netlists, SPEF, SDC per mode) into build/handoff, and their checks |
| `make signoff` | `make layout`, the density fill, the complete `signoff run`, and the project's own checks: scan shift through every chain of the final netlist, memory BIST on it, the four-state reset simulation, the layout targets that sign-off does not measure, the timing with the fill, the macro-pin reset check and the antennas on the filled GDS, each first shown to fail on a bad input |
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
