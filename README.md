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

The placed design of commit 14cffbc: macros in blue, standard cells in grey by
density, three lane bands from top to bottom with samples entering on the west.

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
design review's findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the CI run of commit 14cffbc from a clean checkout (bench,
mutants, placement) unless a row names another run. The flow has reached
detailed placement only, so no figure below comes from a routed or extracted
layout, and the design is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 3 samples per cycle, 345 Msamples/s | 3.0 per cycle, 344.83 Msamples/s | bench `workload` |
| Latency | at most 16 cycles, the same for every sample | 16 minimum, 16 maximum | bench `workload` |
| Testbench | every run passes on the RTL | 10 of 10 runs | `make bench` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 | `make bench` |
| Cells | about 30,500 planned; sign-off ceiling 61,000, 1.5 times at synthesis | 64,056 standard cells at the first synthesis (runs/first_synthesis.rst); 102,805 placed with scan, ties and buffers | `scripts/count_cells.sh`, placement |
| Utilization | 53% | 52.1% after placement | placement |
| Scan | at least eight balanced chains | 8 chains of 1,400 to 1,401 flops, lockup latches between clocks | placement |
| Setup after placement, slow corner | WNS no worse than -0.44 ns | func -0.67 ns (TNS -20.4 ns), shift +17.95 ns, mbist as func | runs/placement_update.rst |
| Macro pins fed only by flops without asynchronous reset | required | 597 flops checked, none with one | `scripts/check_macro_fanin.py` |
| Setup and hold in every mode, both corners, routed | slack not negative | not run | |
| Static IR drop | 1.6% per rail at the peak workload | not run | |
| DRC, LVS, antennas, density on the filled GDS | clean | not run | |
| Decap, spare cells | 4% of cell area; every cell within 150 um of a spare cluster | not placed yet | |

## What is closed and what is open

Closed: the specification with its bit-exact arithmetic, the interface, the
review table, the full-size RTL, the reference model, the testbench with all
runs passing and the mutant bars met, the constraints for each mode, and the
flow through placement with its checks in CI.

Open, each listed in signoff/pending where it has a figure:

- Setup after placement misses the -0.44 ns target by 0.23 ns, on the 12 by
  16 cross product of the lanes' update alone (runs/placement_update.rst).
  The lane logic spreads over the wide east column, because the 170 um
  channels are too small for it.
- The cell count is 2.1 times the plan's estimate (runs/first_synthesis.rst).
- The Metal5 straps run over the macros only, not over the whole core.
- Clock tree, routing, decap and spare cells, fill, the GDS, coverage and the
  complete sign-off run have not been done.

## Tools

The project needs the installed `signoff` command (the sign-off, read with
`signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 PDK
in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest. Only `signoff run` giving SIGNOFF PASS counts as signed
off.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the reference model's tests, the sign-off tool's lock, design, bench
and mutant checks, the flow through detailed placement with its constraint,
macro, supply and floorplan checks, the early sign-off checks on the placed
database, and the macro-pin reset check on the synthesized netlist. It takes
about 15 minutes at 8 threads.

| Target | What it does |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make cases` | regenerates the vector files in tests/cases from the model |
| `make bench` | `signoff run signoff/dace_dcf.toml --only lock,design,bench,mutants` |
| `make flow-ci` | the flow through placement and its checks (`flow/ci.sh`) |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make count-cells` | cells per unit |
| `openroad -python scripts/layout_picture.py ODB PNG` | the layout picture |
