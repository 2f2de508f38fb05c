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

The final database of run s5 (see below): macros in blue, standard cells in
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

The design is not signed off. The latest complete run is s6, `NUM_CORES=12
make signoff` from a clean checkout of commit af6cb00 in a copy of run s5's
build folder: every stage key matched, so the build is s5's (stages up to
routing from run s2, the ECO and the final stage from s5), and s6 drew the
fill, ran the complete sign-off and every own check. It gives

    SIGNOFF OPEN dace_dcf (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

with setup -0.849 ns at the slow corner on the APB read path into the core,
72 macro output pins over their capacitance limit and 8 macro input pins
over their slew limit, each on its row in signoff/pending at that commit
(the rows now carry run s7's figures). Everything else
passes, DRC, density and LVS on the filled GDS among it. The own checks fail
on the core clock's spread and insertion delay and on the timing with the
fill extracted, also on their rows. Release 1.0 is run s5, the same database
(runs/release_s5.rst), and `signoff run --release` on it gives SIGNOFF FAIL
with slack and electrical failed, since a release allows no open item.

Run s7 (`make signoff` of commit 0433fb6, a full rebuild) carries three
fixes aimed at those rows: the held APB request is bounded from the
handshake (two core periods less skew, bounded to 13.05 ns, with a formal
proof), the macro read registers are held beside their pins during global
placement, and the ECO upsizes buffers that drive macro input pins with slow
edges. It was rebuilt to the final database, and its full sign-off and own
checks had not ended when these figures were taken. Sign-off's slack,
electrical and antenna groups on its final database read setup -0.311 ns at
the slow corner (was -0.849 ns), hold +0.004 ns, no macro output pin over its
capacitance limit (was 72), 8 macro input pins still over their slew limit,
one net that the ECO routed after its repair over its slew and capacitance
limits, and one antenna net (runs/run_s7.rst).

## Targets and results

Every figure comes from run s6 unless its row names another run: `NUM_CORES=12
make signoff` from a clean checkout of commit af6cb00 on the 3,931.20 um
core, read from its sign-off (runs/signoff.csv, written by `signoff run
--record`), its own checks and its logs. Its build is run s5's (`make
signoff` of commit df4dbec), whose stages up to routing are run s2's (`make
signoff` of commit 009df41), each kept because its inputs had the same
content, so the routing figures are s2's and the ECO's s5's. Bench,
coverage and mutant figures are also CI's. Later commits change the
constraints, placement and ECO scripts for run s7, documents and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 3 samples per cycle, 345 Msamples/s | 3.0 per cycle, 344.83 Msamples/s | bench `workload`, s6 and CI |
| Latency | at most 16 cycles, the same for every sample | 16 minimum, 16 maximum | bench `workload`, s6 and CI |
| Testbench | every run passes on the RTL | 14 of 14 items | sign-off `bench`, s6 |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.3% of branches | sign-off `coverage`, s6 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20; the two survivors only raise a macro's read enable in its write cycles (runs/signoff_s6.rst) | sign-off `mutants`, s6 and CI |
| Size, structure, equivalence, RTL match, crossings | pass | pass | sign-off `size`, `structure`, `equiv`, `rtl`, `crossings`, s6 |
| Gate simulation | every run passes on both netlists | 20 of 20 | sign-off `gatesim`, s6 |
| Utilization | 53% plus or minus 1 point, final database | 53.68% (standard cells and macros over the core, without fillers and decaps) | own check and sign-off, s6 |
| Scan | at least eight balanced chains, shift on the final netlist | 8 chains of 1,464 to 1,465 flops (11,715), both patterns shift through every chain on the final netlist, after a broken chain was shown to fail | `scripts/scan_shift_sim.py`, s6 |
| Memory BIST on the final netlist | passes, a planted fault reported on its macro | passes on the routed netlist with unit delays and with the routed delays of the slow and fast corners (SDF); a planted stuck-at fault sets only its macro's bit, after a wrong expectation was shown to fail; the failing address is not reported (no address register) | `make bist-sim`, `make bist-sim-sdf`, s6 |
| Global routing | no overflow | 0 overflow, 20.4% of resources | s2 |
| Detailed routing | no marker | 0 markers after the first route and each antenna round (s2), and after the ECO's route and its two antenna rounds (s5) | s2, s5 |
| Setup and hold, routed and extracted | not negative in every mode and corner | func and mbist setup -0.849 ns at the slow corner (35 endpoints, TNS -9.30 ns; APB read data from `u_apb.req_addr` into `u_regs.ack_rdata`, over nets of 2 to 3 mm); hold met in every mode and corner (worst +0.033 ns, fast) | sign-off `slack`, s6 |
| Slew, capacitance, fanout | within Liberty and the SDC | 72 macro output pins over 64 fF at the slow corner (worst 94.5 fF, `A_DOUT` read data), 8 macro input pins over 0.595 ns slew (worst 0.718 ns, `A_ADDR`) | sign-off `electrical`, s6 |
| Clocks | port registers within 0.5 ns of the mean; clock-pin slew 150 ps at typical | pass in every mode and corner (worst clock-pin slew 115.9 ps) | sign-off `clocks`, s6 |
| Clock spread and insertion | 0.5 ns spread at each corner, 3.0 ns insertion | core_clk spread 0.696 ns slow (over), 0.349 ns fast; insertion 3.329 ns slow (mean 2.961 ns, over), 1.512 ns fast; apb_clk 3.484 ns slow with its scan delay (over), 1.475 ns fast | own check, s6 |
| Decap | at least 4% of the cell area, in the channels and at the clock buffers | decap cells hold 160.9% of the cell area (the decap step's share and the decaps that fill the row gaps), a decap within 10 um of 99.6% of the clock buffers, and in every lane's channel | own check, s6 |
| Spare cells | every cell within 150 um of a cluster | 129.2 um worst | own check, s6 |
| TopMetal2 wide-line spacing (TM2.bR) | 5 um | 42 um closest, in the database and in the filled GDS | own check, s6 |
| Macro pins fed only by flops without asynchronous reset | required | none with one, on the final netlist | `scripts/check_macro_fanin.py`, s6 |
| Hand-off views and their checks | every view agrees with the others; models within 10 ps of the block's timing | every check passes: LEF, GDS, netlist and models agree (10 of 10 view checks), standalone SDC for each mode read back clean, slow and fast models within 6.4 ps of the block | `make handoff`, s5 |
| Timing on the filled database | as above, with the fill | sign-off's extraction leaves the fill out (tried again with signoff 1.6d during s6); with the fill extracted as grounded metal (1,481 pF of net capacitance at the slow corner), setup -1.080 ns slow on 74 endpoints, hold +0.080 ns slow and +0.034 ns fast, fast setup met | `make fill-timing`, s6 |
| Antennas | none | none | sign-off `antenna`, s6 |
| LVS on the filled GDS | clean | clean, 11 of 11 items | sign-off `lvs`, s6 |
| DRC and density on the filled GDS | clean | clean: the kit's main rules in tiles, front end, wells and back end, and its density deck, no marker (the extra rules left out, as at a release) | sign-off `drc`, s6 |
| Grid | every supply pin on a connected supply net | pass | sign-off `grid`, s6 |
| Placement | legal, with taps | pass | sign-off `placement`, s6 |
| Power | on the peak workload, at the signed-off period | pass; 108.2 mW | sign-off `power`, s6 |
| Routing and macros | no marker, open or short; macros in the die, on the grid, views agreeing | pass | sign-off `routing`, `macros`, s6 |
| Static IR drop | 1.6% per rail at the peak workload | pass; 0.65% (7.80 mV) on VDD, 0.63% (7.51 mV) on VSS | sign-off `ir`, s6 |

s5's own `make signoff` had printed SIGNOFF FAIL only because
signoff/pending still held a row for the antennas, which were clean; s6
repeats it at one commit without that row (runs/signoff_s6.rst).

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
a filled GDS and a database with the fill. On s6 the antennas, hold in every
mode and corner, DRC, density and LVS on the filled GDS, the clocks, IR
drop, power, utilization, decap, spares and the TopMetal2 spacing pass, and
the hand-off views and their checks pass.

Open, each listed in signoff/pending with its figure and the attempts made:

- Setup: -0.849 ns in s6 on the APB read data into the core, which the
  constraints bounded to one core period while the handshake gives the held
  address two. Commit 0433fb6 bounds it to 13.05 ns from the handshake, with
  a formal proof (`make formal`). In s7 that path meets it, and setup reads
  -0.311 ns on the inverter's divider stage (19 endpoints), which read
  +0.05 ns on placement parasitics and -0.07 ns after the ECO's repair: the
  repair times the nets that it changes by the placement estimate.
- Slew and capacitance: 72 macro output pins over 64 fF and 8 macro input
  pins over 0.595 ns in s6. In s7 the read registers sit at most 43 um from
  their pins and no output pin is over; 8 input pins still are (worst
  0.723 ns), driven by hold delay cells, write data flops and a NAND that the
  ECO's buffer upsizing does not reach, and one net that the ECO routed after
  its repair runs 2,062 um from a 1x buffer (3.079 ns, 472.7 fF).
- Antennas: none in s6; one net in s7 (Metal3, ratio 447.5 against 200),
  left after the ECO's two antenna rounds.
- Clock spread and insertion (own check): core_clk registers spread
  0.696 ns and the latest is clocked 3.329 ns after the port at the slow
  corner, against 0.5 and 3.0 ns, and apb_clk's flops 3.484 ns with the
  scan delay.
- Timing with the fill (own check), and sign-off's extraction, which leaves
  the metal fill out (a tool limitation, tried again with signoff 1.6d
  during s6).
- Memory BIST has no failing-address register, so a BIST failure names its
  macro only.
- Two surviving mutants, each a macro read enable stuck at 1, which only
  reads in the macro's write cycles; no port test was found that sees them
  (runs/signoff_s6.rst).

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
