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

The final database of run s15's third attempt, after the touch-up (see below): macros in blue, standard cells in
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
(0.669 ns against 0.595 ns) behind an antenna diode placed 984 um from
them, and one spare tie net extracts in two parts; LVS, DRC, density,
antenna, IR drop (0.64%) and routing pass (runs/run_s14.rst,
runs/signoff.csv written by that run's `signoff run --record`). Each miss
is on its row in signoff/pending. The targets table below is s14's; the
layout picture above is s15's.

Since s14 the flow has a touch-up stage after the ECO
(flow/scripts/touchup.tcl, commits e869457 to d5a3258). It moves the
antenna diodes that the antenna repair left far from their macro pins,
routes again with its jogs barred the net that the extraction splits, and
adds a diode round when a net routed again comes out over its antenna
ratio. Run s15, `NUM_CORES=12 make signoff` at those commits in s13's
build folder, took three attempts (runs/run_s15.rst). The third, at
d5a3258, passed the touch-up's checks and its final stage, fill and
sign-off ran; sign-off was still running when this commit was made, and
the groups that had ended by then were, on s15's filled database:

    PASS antenna, grid, placement, equiv, crossings, mutants, bench, coverage, size, structure, design, corners
    FAIL parasitics: 3 of 4 items passed; fail pending/*: nothing fails under the pending row dace_dcf:parasitics: remove the row
    FAIL electrical: 28 of 29 items passed; fail pending/*: nothing fails under the pending row dace_dcf:electrical: remove the row
    OPEN slack: 61 of 63 items passed; setup -0.0718 ns at the slow corner in func and mbist, 15 endpoints, TNS -0.366 ns

So s14's two failures are gone: no net is split and no pin is over its
slew or capacitance limits. Both rows are removed from signoff/pending in
this commit. Setup stays as in s14, and hold passes in every mode and
corner. The remaining groups of sign-off (LVS, DRC, IR, power, routing
and the rest), the own checks and `--record` of s15 did not end before
this commit, so s15 has no verdict and runs/signoff.csv is still s14's.

The runs before s14 with a complete verdict are s9 (`make signoff` of
90b1292: SIGNOFF FAIL on a stale antenna pending row, with slack and
electrical open) and its sign-off again at 87546c6 (SIGNOFF OPEN with only
slack and electrical open); runs/run_s9.rst has their figures. A full
rebuild takes about 4.5 hours to the routed database on this machine, and
`make signoff` from an empty build folder about 8 hours, so the
one-command verdict relies on a build folder whose stages match.
Release 1.0 is run s5 (runs/release_s5.rst), and `signoff run --release` on
it gives SIGNOFF FAIL with slack and electrical failed, since a release
allows no open item.

## Targets and results

Every figure comes from run s14 unless its row names another run:
`NUM_CORES=12 make signoff` from a clean checkout of commit b8a709e,
read from its sign-off (runs/signoff.csv, written by `signoff run
--record`), its own checks and its logs. Its stages up to routing are run
s13's (a full rebuild of 04ffb77), kept because their inputs had the same
content. Rows that name s7 or s9 give figures that s14's logs no longer
hold. Bench, coverage and mutant figures are also CI's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 3 samples per cycle, 345 Msamples/s | 3.0 per cycle, 344.83 Msamples/s | bench `workload`, s14 and CI |
| Latency | at most 16 cycles, the same for every sample | 16 minimum, 16 maximum | bench `workload`, s14 and CI |
| Testbench | every run passes on the RTL | 14 of 14 items | sign-off `bench`, s14 |
| Coverage | 90% of lines and branches | pass, 3 of 3 items; 99.2% of lines and 97.3% of branches in s9 (the RTL and bench are unchanged since) | sign-off `coverage`, s14 (figures s9) |
| Mutants | 26 of 30, and 14 of 20 in control logic | pass, 2 of 2 items; 29 of 30 and 20 of 20 in s9; the survivor (`u_mbist.bist_ren` stuck at 1) only raises the macros' read enable in their write cycles (runs/signoff_s6.rst), and s14 also lists lane 1's `fetch_even` stuck at 1 as a control survivor | sign-off `mutants`, s14 and CI |
| Size, structure, equivalence, RTL match, crossings | pass | pass | sign-off `size`, `structure`, `equiv`, `rtl`, `crossings`, s14 |
| Gate simulation | every run passes on both netlists | 20 of 20 | sign-off `gatesim`, s14 |
| Utilization | 53% plus or minus 1 point, final database | 53.43% (standard cells and macros over the core, without fillers and decaps) | own check, s14 |
| Scan | at least eight balanced chains, shift on the final netlist | 8 chains, 11,715 flops; both patterns shift through every chain on the final netlist, after a broken chain was shown to fail | `scripts/scan_shift_sim.py`, s14 |
| Memory BIST on the final netlist | passes, a planted fault reported on its macro | passes on the routed netlist with unit delays and with the routed delays of the slow and fast corners (SDF); a planted stuck-at fault sets only its macro's bit, after a wrong expectation was shown to fail; the failing address is not reported (no address register) | `make bist-sim`, `make bist-sim-sdf`, s14 |
| Global routing | no overflow | 0 overflow, 20.06% of resources | s7 (s13 reproduced s7's stages) |
| Detailed routing | no marker | 0 markers after the first route and its antenna rounds, and after the ECO's route and its two antenna rounds | s13, s14 |
| Setup and hold, routed and extracted | not negative in every mode and corner | func and mbist setup -0.072 ns at the slow corner (15 endpoints, TNS -0.37 ns; the inverter's divider stage, `u_inverter.s3_remainder[8]`, then lane 0's mean accumulator at -0.059 ns); hold met in every mode and corner (worst +0.008 ns, fast corner) | sign-off `slack`, s14 |
| Slew, capacitance, fanout | within Liberty and the SDC | two macro pins over their slew limit in every mode, lane 1's `even_hi` and `odd_hi` `A_DIN[25]` on one net (0.669 ns against 0.595 ns at the slow corner), whose antenna diode the ECO's repair put 984 um away in the east column (1,527 um of wire); every other pin and net within its limits | sign-off `electrical`, s14 |
| Clocks | port registers within 0.5 ns of the mean; clock-pin slew 150 ps at typical | pass in every mode and corner, 21 of 21 items | sign-off `clocks`, s14 |
| Clock spread and insertion | 0.5 ns spread at each corner, 3.0 ns insertion | core_clk flops spread 0.684 ns slow (over), 0.370 ns fast, macros 0.437 ns slow; insertion 3.449 ns slow (mean 3.071 ns, over), 1.586 ns fast; apb_clk spread 0.349 ns slow, insertion 3.469 ns slow with its scan delay (mean 3.292 ns, over), 1.457 ns fast | own check, s14 |
| Decap | at least 4% of the cell area, in the channels and at the clock buffers | decap cells hold 163.6% of the cell area (the decap step's share and the decaps that fill the row gaps), a decap within 10 um of 99.2% of the clock buffers, and in every lane's channel | own check, s14 |
| Spare cells | every cell within 150 um of a cluster | 127.1 um worst | own check, s14 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 42 um closest, in the database and in the filled GDS | own check, s14 |
| Macro pins fed only by flops without asynchronous reset | required | none with one, on the final netlist (597 flops feed macro pins) | `scripts/check_macro_fanin.py`, s14 |
| Hand-off views and their checks | every view agrees with the others; models within 10 ps of the block's timing | every check passes: LEF, GDS, netlist and models agree (10 of 10 view checks), standalone SDC for each mode read back clean, slow and fast models within 6.4 ps of the block | `make handoff`, s5 (not built again since) |
| Timing on the filled database | as above, with the fill | sign-off's extraction leaves the fill out (tried again with signoff 1.6d on s9's filled database, not on s14's); with the fill extracted as grounded metal, setup -0.249 ns slow on 42 endpoints, hold +0.074 ns slow and +0.016 ns fast | `make fill-timing`, s14 |
| Antennas | none | none | sign-off `antenna`, s14 |
| LVS on the filled GDS | clean | clean, 11 of 11 items | sign-off `lvs`, s14 |
| DRC and density on the filled GDS | clean | clean: the kit's main rules in tiles, front end, wells and back end, and its density deck, no marker (the extra rules left out, as at a release) | sign-off `drc`, s14 |
| Parasitics | every loaded net extracted whole | fail: the spare tie net `spare_r08_c14_high` extracts in two parts at every corner (1 of 108,008 loaded nets), at a pair of Metal3 jogs; LVS passes | sign-off `parasitics`, s14 |
| Grid | every supply pin on a connected supply net | pass | sign-off `grid`, s14 |
| Placement | legal, with taps | pass | sign-off `placement`, s14 |
| Power | on the peak workload, at the signed-off period | pass; 105.8 mW | sign-off `power`, s14 |
| Routing and macros | no marker, open or short; macros in the die, on the grid, views agreeing | pass | sign-off `routing`, `macros`, s14 |
| Static IR drop | 1.6% per rail at the peak workload | pass; 0.64% (7.62 mV) on VDD | sign-off `ir`, s14 |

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
touch-up after it, to a filled GDS and a database with the fill. On s14 the
antennas, hold in every mode and corner, DRC, density and LVS on the filled
GDS, the clocks, IR drop, power, utilization, decap, spares and the
TopMetal2 spacing pass. The hand-off views and their checks passed on s5
and were not built again since.

Open, each listed in signoff/pending with its figure and the attempts made:

- Setup: -0.072 ns at the slow corner on 15 endpoints in s14 (s9:
  -0.144 ns, s7: -0.311 ns). The ECO's far-load split removed s9's worst
  path (lane 0's context register); the worst paths are now the
  inverter's divider stage and lane 0's mean accumulator, whose stages are
  clocked within 0.07 ns of each other (s13), so the miss is logic and
  wire.
- Slew and parasitics: s14 failed both (two macro input pins behind an
  antenna diode 984 um away, and one spare tie net extracted in two
  parts). On s15's touched-up database sign-off's electrical and
  parasitics groups fail only on their stale pending rows, now removed;
  s15's verdict is still to be read.
- Clock spread and insertion (own check): core_clk flops spread 0.684 ns
  and the latest is clocked 3.449 ns after the port at the slow corner,
  against 0.5 and 3.0 ns, and apb_clk's flops 3.469 ns with the scan
  delay.
- Timing with the fill (own check): setup -0.249 ns at the slow corner
  with the fill extracted as grounded metal. Sign-off's extraction leaves
  the metal fill out (a tool limitation, tried again with signoff 1.6d on
  s9, not on s14).
- The one-command verdict: no `make signoff` at one commit has yet ended
  with only rows that the requirements let stand. The next `make signoff`
  at this commit in s13's build folder keeps every stage to the final
  database (s15's touch-up and final stage are stamped there) and runs the
  fill, sign-off and own checks, about 2.5 hours.
- Memory BIST has no failing-address register, so a BIST failure names its
  macro only.
- One surviving mutant, the BIST controller's read enable stuck at 1, which
  only reads in the macros' write cycles; no port test was found that sees
  it (runs/signoff_s6.rst). s14's sign-off also lists lane 1's
  `fetch_even` stuck at 1 as a control survivor, which s9's had set aside
  by the sign-off's rule; the mutant group passes.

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
