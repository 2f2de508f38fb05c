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

The final database of run s14 (see below): macros in blue, standard cells in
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

The design is not signed off. The latest complete run is s14,
`NUM_CORES=12 make signoff` from a clean checkout of commit b8a709e in run
s13's build folder (stages to detailed routing kept from s13, a full
rebuild of 04ffb77; the ECO, final stage, fill, sign-off and every own
check ran as one command). It gives

    SIGNOFF FAIL dace_dcf (not signed off): 25 passed; failed: parasitics; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is -0.072 ns at the slow corner on 15 endpoints (TNS -0.37 ns),
hold +0.008 ns, two macro input pins of lane 1 are over their slew limit
(0.669 ns against 0.595 ns) behind an antenna diode placed 400 um away,
and one spare tie net extracts in two parts; LVS, DRC, density, antenna,
IR drop (0.64%) and routing pass (runs/run_s14.rst, runs/signoff.csv
written by that run's `signoff run --record`). Each miss is on its row in
signoff/pending. The targets table and the layout picture above are not
yet brought up to s14: the table below still gives run s9's figures, and
the picture is s14's final database.

The run before it with a complete verdict is s9,
`NUM_CORES=12 make signoff` from a clean checkout of commit 90b1292 in a copy
of run s7's build folder: the stages up to routing kept their keys and are
s7's (a full rebuild at commit 0433fb6), and s9 ran the ECO again, the final
stage, the fill, the complete sign-off and every own check. It gives

    SIGNOFF FAIL dace_dcf (not signed off): 26 passed; failed: antenna; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The antenna group failed only on its pending row, which no longer had
anything under it: s9 has no antenna violation, and the row is removed in
the commits after 90b1292. The complete sign-off run again at commit
87546c6 on s9's build (`signoff run signoff/dace_dcf.toml -j 12`, without
the rebuild and the own checks) gives

    SIGNOFF OPEN dace_dcf (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

with the record check passing against runs/signoff.csv. Setup is -0.144 ns at the slow corner on 17
endpoints and one net is over its capacitance and slew limits, each on its
row in signoff/pending. Everything else passes, DRC, density, LVS, IR drop
and the parasitics check on the filled design among it. The own checks fail
on the core clock's spread, on both clocks' insertion delay and on the
timing with the fill extracted, also on their rows.

Run s11, `NUM_CORES=12 make signoff` at commit 0a8afeb with every stage of
s9 kept, gave `SIGNOFF OPEN dace_dcf (not signed off): 27 passed; open:
slack, electrical` with s9's figures, but the machine was replaced while its
own checks ran, and its build went with it. Run s13 is a full rebuild of
commit 04ffb77, whose ECO splits far loads off slow drivers and routes the
nets beside changed cells inside their earlier global routes. It
reproduced s7's figures up to routing, and its ECO repair reached -0.09 ns
before routing (s9: -0.14 ns); it was stopped in the ECO's first antenna
round, so it has no sign-off verdict yet (runs/run_s13.rst). A full rebuild takes about 4.5 hours to the routed
database on this machine, and `make signoff` from an empty build folder
about 8 hours, so the one-command verdict relies on a build folder whose
stages match.
Release 1.0 is run s5 (runs/release_s5.rst), and `signoff run --release` on
it gives SIGNOFF FAIL with slack and electrical failed, since a release
allows no open item.

## Targets and results

Every figure comes from run s9 unless its row names another run: `NUM_CORES=12
make signoff` from a clean checkout of commit 90b1292 on the 3,931.20 um
core, read from its sign-off (runs/signoff.csv, written by `signoff run
--record`), its own checks and its logs. Its stages up to routing are run
s7's (`make signoff` of commit 0433fb6, a full rebuild), kept because their
inputs had the same content, so the global and detailed routing figures
before the ECO are s7's. Bench, coverage and mutant figures are also CI's.
Later commits change records, documents and signoff/pending only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 3 samples per cycle, 345 Msamples/s | 3.0 per cycle, 344.83 Msamples/s | bench `workload`, s9 and CI |
| Latency | at most 16 cycles, the same for every sample | 16 minimum, 16 maximum | bench `workload`, s9 and CI |
| Testbench | every run passes on the RTL | 14 of 14 items | sign-off `bench`, s9 |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.3% of branches | sign-off `coverage`, s9 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20; the survivor (`u_mbist.bist_ren` stuck at 1) only raises the macros' read enable in their write cycles (runs/signoff_s6.rst) | sign-off `mutants`, s9 and CI |
| Size, structure, equivalence, RTL match, crossings | pass | pass | sign-off `size`, `structure`, `equiv`, `rtl`, `crossings`, s9 |
| Gate simulation | every run passes on both netlists | 20 of 20 | sign-off `gatesim`, s9 |
| Utilization | 53% plus or minus 1 point, final database | 53.43% (standard cells and macros over the core, without fillers and decaps) | own check, s9 |
| Scan | at least eight balanced chains, shift on the final netlist | 8 chains of 1,464 to 1,465 flops (11,715), both patterns shift through every chain on the final netlist, after a broken chain was shown to fail | `scripts/scan_shift_sim.py`, s9 |
| Memory BIST on the final netlist | passes, a planted fault reported on its macro | passes on the routed netlist with unit delays and with the routed delays of the slow and fast corners (SDF); a planted stuck-at fault sets only its macro's bit, after a wrong expectation was shown to fail; the failing address is not reported (no address register) | `make bist-sim`, `make bist-sim-sdf`, s9 |
| Global routing | no overflow | 0 overflow, 20.06% of resources | s7 |
| Detailed routing | no marker | 0 markers after the first route and its antenna rounds (s7), and after the ECO's route and its two antenna rounds (s9) | s7, s9 |
| Setup and hold, routed and extracted | not negative in every mode and corner | func and mbist setup -0.144 ns at the slow corner (17 endpoints, TNS -1.09 ns; lane 0's variance accumulator, where a context register drives 247 fF, then the inverter's divider stage); hold met in every mode and corner (worst +0.015 ns) | sign-off `slack`, s9 |
| Slew, capacitance, fanout | within Liberty and the SDC | every macro pin within its limits; one net over them, lane 0's read data through a 1x buffer into lane 1's channel, routed by the ECO round the west end of the macro field (462.9 fF against 300 fF, 3.017 ns against 2.507 ns) | sign-off `electrical`, s9 |
| Clocks | port registers within 0.5 ns of the mean; clock-pin slew 150 ps at typical | pass in every mode and corner (worst clock-pin slew 122.6 ps) | sign-off `clocks`, s9 |
| Clock spread and insertion | 0.5 ns spread at each corner, 3.0 ns insertion | core_clk spread 0.707 ns slow (over), 0.379 ns fast; insertion 3.476 ns slow (mean 3.080 ns, over), 1.594 ns fast; apb_clk 3.468 ns slow with its scan delay (over), 1.455 ns fast | own check, s9 |
| Decap | at least 4% of the cell area, in the channels and at the clock buffers | decap cells hold 163.6% of the cell area (the decap step's share and the decaps that fill the row gaps), a decap within 10 um of 99.2% of the clock buffers, and in every lane's channel | own check, s9 |
| Spare cells | every cell within 150 um of a cluster | 127.1 um worst | own check, s9 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 42 um closest, in the database and in the filled GDS | own check, s9 |
| Macro pins fed only by flops without asynchronous reset | required | none with one, on the final netlist (597 flops feed macro pins) | `scripts/check_macro_fanin.py`, s9 |
| Hand-off views and their checks | every view agrees with the others; models within 10 ps of the block's timing | every check passes: LEF, GDS, netlist and models agree (10 of 10 view checks), standalone SDC for each mode read back clean, slow and fast models within 6.4 ps of the block | `make handoff`, s5 |
| Timing on the filled database | as above, with the fill | sign-off's extraction leaves the fill out (tried again with signoff 1.6d on s9's filled database); with the fill extracted as grounded metal (1,457 pF of net capacitance at the slow corner), setup -0.292 ns slow on 44 endpoints, hold +0.096 ns slow and +0.019 ns fast, fast setup met | `make fill-timing`, s9 |
| Antennas | none | none | sign-off `antenna`, s9 (the group failed on its stale pending row only) |
| LVS on the filled GDS | clean | clean, 11 of 11 items | sign-off `lvs`, s9 |
| DRC and density on the filled GDS | clean | clean: the kit's main rules in tiles, front end, wells and back end, and its density deck, no marker (the extra rules left out, as at a release) | sign-off `drc`, s9 |
| Parasitics | every loaded net extracted whole | pass (s8 found one net in two parts, routed again by the ECO in s9) | sign-off `parasitics`, s9 |
| Grid | every supply pin on a connected supply net | pass | sign-off `grid`, s9 |
| Placement | legal, with taps | pass | sign-off `placement`, s9 |
| Power | on the peak workload, at the signed-off period | pass; 105.8 mW | sign-off `power`, s9 |
| Routing and macros | no marker, open or short; macros in the die, on the grid, views agreeing | pass | sign-off `routing`, `macros`, s9 |
| Static IR drop | 1.6% per rail at the peak workload | pass; 0.64% (7.64 mV) on VDD, 0.61% (7.26 mV) on VSS | sign-off `ir`, s9 |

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
antenna repair, decap and spare cells, and an ECO on the routed database, to
a filled GDS and a database with the fill. On s9 the antennas, hold in every
mode and corner, every macro pin's slew and capacitance, DRC, density and
LVS on the filled GDS, the parasitics, the clocks, IR drop, power,
utilization, decap, spares and the TopMetal2 spacing pass. The hand-off
views and their checks passed on s5 and were not built again for s9.

Open, each listed in signoff/pending with its figure and the attempts made:

- Setup: -0.144 ns at the slow corner on 17 endpoints in s9 (s7: -0.311 ns,
  s6: -0.849 ns). The worst path starts at a context register of lane 0
  that drives 247 fF of route into the variance accumulator (0.894 ns), and
  the next ones are the inverter's divider stage. The ECO's setup repair now
  sizes cells only, because its buffering moves stacked 1x buffers on one
  spot in s7, so it could not split that net. Since commit 04ffb77 the ECO
  moves the far loads of such a driver to an 8x buffer beside it; in s13
  this split the context register's net, and the repair's own view went
  from -0.14 to -0.09 ns (TNS -0.26 ns) before routing. Its
  routed result is not read yet.
- Slew and capacitance: one net in s9. Lane 0's read data bit 63 goes
  through a 1x buffer 477 um down into lane 1's channel; the ECO routed it
  again as a neighbour of a changed cell, found the 15 um gap between the
  macros full, and sent it round the west end of the macro field (2,010 um,
  462.9 fF, 3.017 ns). Every macro pin is within its limits since the ECO
  puts a 4x buffer beside each slow macro input pin. Since commit 04ffb77
  the ECO routes such nets again inside their earlier global routes; s13
  was stopped before its routed nets were read.
- Clock spread and insertion (own check): core_clk registers spread
  0.707 ns and the latest is clocked 3.476 ns after the port at the slow
  corner, against 0.5 and 3.0 ns, and apb_clk's flops 3.468 ns with the
  scan delay.
- Timing with the fill (own check): setup -0.292 ns at the slow corner with
  the fill extracted as grounded metal. Sign-off's extraction leaves the
  metal fill out (a tool limitation, tried again with signoff 1.6d on s9).
- The one-command verdict: s9's `make signoff` failed the antenna group on a
  stale pending row, and s11's, at 0a8afeb, gave SIGNOFF OPEN with only the
  slack and electrical rows, but its own checks were stopped by the
  replaced machine. One `make signoff` at one commit with that result and
  every own check ended is still to be run.
- Memory BIST has no failing-address register, so a BIST failure names its
  macro only.
- One surviving mutant, the BIST controller's read enable stuck at 1, which
  only reads in the macros' write cycles; no port test was found that sees
  it (runs/signoff_s6.rst). The second survivor of s6 (lane 1's fetch_even)
  was set aside by the sign-off's rule in s9.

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
the early sign-off checks on the placed database, and the macro-pin reset
check on the synthesized netlist. It took 25 to 40 minutes at 8 threads on this machine, the longer with a layout run beside it.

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
| `make layout` stage `touchup` | `flow/run.sh touchup`: on the ECO's database, moves antenna diodes placed far from their macro pins and routes again the nets that the extraction splits, then routes, extracts and checks; when a check fails the final stage takes the ECO's database and `make signoff` fails at its end |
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
