dace-dcf integration
====================

``dace_dcf`` is the dual-channel defect fuser of the scanner's detection ASIC.
Three lanes test the scatter samples of their illumination spots against haze
estimates held in SRAM, a shared inverter serves the lanes, and an APB port
loads the settings and runs memory BIST. The block is one flat hard macro in
IHP SG13G2 with 15 SRAM macros, built with OpenROAD-flow-scripts. It runs on
two asynchronous clocks, ``core_clk`` at 8.70 ns and ``apb_clk`` at 20 ns, from
one 1.2 V supply. The function is given in the dace-dcf specification, and the
ports and registers in the dace-dcf interface. These notes give what the chip
needs to place, power, clock, reset, test and time the block.

The block is not signed off. The figures below come from run s5 (commit
df4dbec), unless a figure names another run. Run s5 reused the stages up to
routing of run s2, as run s4 did, and kept the ECO on the routed database, so
its final database is the ECO's routed database. Sign-off of run s5 found
setup missed by 0.849 ns at the slow corner on the APB read path, 72 SRAM data
outputs over their 64 fF capacitance limit and 8 SRAM inputs over their
0.595 ns slew limit. Hold is met in every mode and corner, and no net breaks
the antenna rule. The project's own checks also find the ``core_clk`` spread,
the insertion delay of both clocks and the setup with the metal fill
extracted over their targets (dace-dcf README, "What is closed and what is
open"). You can use these views to plan the
chip's floorplan, grid and clock tree and to set up its checks, but not to
tape out. Each figure will be replaced by the signed-off run's.

Outline and pins
----------------

On run s5 the block is a rectangle of 3,952 by 1,840 um with its origin at the
lower-left corner. It lies inside the locked outline of 4,085 by 1,840 um
(dace-dcf specification, "Floorplan"). The core, 3,931.20 by 1,818.18 um from
(10.08, 11.34) um, lies 10.1 to 11.3 um inside the die edge, and that margin
holds only the pins and the supply taps. The three lanes are bands running
west to east, lane 0 at the top. Samples enter on the west edge at their
lane's height and results leave on the east edge at the same height. The APB
and test pins sit near the west end of the north and south edges.

Signal pins are 0.30 by 0.60 um, the long side across the edge, on a 3.36 um
pitch. They are on Metal3 on the west and east edges and on Metal2 on the north
and south edges. The table gives the centre of each group along its edge, as
the flow placed them on run s5. Within a lane group the sample pins run from
``in_valid`` at the low end through ``in_flags``, ``in_bin`` and ``in_normal``
to ``in_oblique``, and the result pins from ``out_valid`` through
``out_class``, ``out_bin`` and ``out_score`` to ``out_ratio``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - Count
     - Edge
     - Layer
     - Centres, run s5 (um)
   * - ``core_clk``
     - in
     - 1
     - west
     - Metal3
     - y 853.44
   * - ``core_rst_n``
     - in
     - 1
     - west
     - Metal3
     - y 856.80
   * - lane 0 samples (``in_*`` bits of lane 0)
     - in
     - 39
     - west
     - Metal3
     - y 1,469.16 to 1,596.84
   * - lane 1 samples
     - in
     - 39
     - west
     - Metal3
     - y 860.16 to 987.84
   * - lane 2 samples
     - in
     - 39
     - west
     - Metal3
     - y 244.02 to 371.70
   * - lane 0 results (``out_*`` bits of lane 0)
     - out
     - 33
     - east
     - Metal3
     - y 1,479.24 to 1,586.76
   * - lane 1 results
     - out
     - 33
     - east
     - Metal3
     - y 866.88 to 974.40
   * - lane 2 results
     - out
     - 33
     - east
     - Metal3
     - y 254.10 to 361.62
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 2
     - north
     - Metal2
     - x 122.40, 125.76
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 47
     - north
     - Metal2
     - x 129.12 to 283.68
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 34
     - north
     - Metal2
     - x 287.04 to 397.92
   * - ``test_mode``, ``test_scan_en``
     - in
     - 2
     - south
     - Metal2
     - x 231.84, 235.20
   * - ``test_scan_in``, ``test_scan_out``
     - in, out
     - 16
     - south
     - Metal2
     - x 238.56 to 288.96, see `Scan`_
   * - ``VDD``, ``VSS``
     - inout
     - 2
     - north, south
     - TopMetal2
     - see `Supplies`_

That makes 321 pins, 319 signal and 2 supply. Ten inputs reach no cell
(``apb_paddr[1:0]`` and ``apb_pwdata[31:24]``), because the registers are word
aligned and no register has a writable bit above bit 23. You can tie them or
leave them driven.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The SRAM
array supply is joined to ``VDD`` inside the block. The grid has Metal1 rails,
Metal5 straps over the macros, TopMetal1 straps running north-south and
TopMetal2 straps running east-west at a 100 um pitch, all top-metal straps
8 um wide. On run s5 the TopMetal1 straps of each net are 101.34 um apart, with
the two nets interleaved, because the flow rounds the pitch so that a strap
lies under every tap.

Each rail has six taps on TopMetal2, three on the north edge and three on the
south. The flow puts them near a sixth, a half and five sixths of the width
(658.67, 1,976.00 and 3,293.33 um on run s5). Each ``VDD`` tap sits on the
TopMetal1 strap of its net nearest a quarter pitch west of that point, and
each ``VSS`` tap on the strap nearest a quarter pitch east. A tap is 8 um wide
and spans the margin from the die edge to the core, with a via array down to
its TopMetal1 strap.

.. list-table::
   :header-rows: 1

   * - Rail
     - Place
     - x, run s5 (um)
     - y, north edge (um)
     - y, south edge (um)
   * - VDD
     - a sixth
     - 625.33 to 633.33
     - 1,829.52 to 1,840.00
     - 0 to 11.34
   * - VDD
     - a half
     - 1,942.75 to 1,950.75
     - 1,829.52 to 1,840.00
     - 0 to 11.34
   * - VDD
     - five sixths
     - 3,260.17 to 3,268.17
     - 1,829.52 to 1,840.00
     - 0 to 11.34
   * - VSS
     - a sixth
     - 676.00 to 684.00
     - 1,829.52 to 1,840.00
     - 0 to 11.34
   * - VSS
     - a half
     - 1,993.42 to 2,001.42
     - 1,829.52 to 1,840.00
     - 0 to 11.34
   * - VSS
     - five sixths
     - 3,310.84 to 3,318.84
     - 1,829.52 to 1,840.00
     - 0 to 11.34

Connect the chip's grid to all twelve taps. The TopMetal1 straps also run out
to the north and south edges, and the abstract lists their ends (8 by 1.64 um)
as further shapes of the rails. On run s5 that is 39 straps and 78 ends on
each rail. The grid is designed to be fed through the TopMetal2 taps, and
sign-off's IR-drop analysis feeds it there alone.

The static IR-drop requirement is 2% of the supply at 1.25 times the peak
workload's power. Static drop scales with current, so this is 1.6% at the
peak. The peak workload draws 129.2 mW at the typical corner (about
108 mA), read by sign-off over the workload's traffic alone on run s20's
routed database before the ECO, an estimate of the final database's figure.
With ideal supplies at the six TopMetal2 taps of each rail sign-off measured
the drop inside the block at 0.77% on ``VDD`` and 0.74% on ``VSS``.
In a hierarchy the drops of the levels add, so the chip's grid, from its
supply to the block's taps, must stay within the rest.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit at the peak
     - Block, run s20
     - Left for the chip's grid
   * - VDD
     - 1.6% (19.2 mV)
     - 0.77% (9.24 mV)
     - 0.83% (10.0 mV)
   * - VSS
     - 1.6% (19.2 mV)
     - 0.74% (8.82 mV)
     - 0.86% (10.4 mV)

At 1.25 times the peak, the chip's share is 1.04% on ``VDD`` and 1.08% on
``VSS``.

Clocks
------

``core_clk`` enters on the west edge on Metal3 (y 853.44 um) and ``apb_clk`` on
the north edge on Metal2 (x 122.40 um). The ``core_clk`` pin drives a 16x
buffer placed at the pin, and from it a planned trunk runs to 24 taps with a
tree under each tap. The ``apb_clk`` pin drives four delay cells
(``sg13g2_dlygate4sd3_1``) and then its port buffer and tree. The delay cells
align the APB flops with the core tree for scan test. The models give the
``core_clk`` pin 18 to 20 fF and the ``apb_clk`` pin 28 to 35 fF.

The table gives each clock's insertion delay from the ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of run s5's Liberty models, with sign-off's
mean arrival at the registers of that clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion in the model, run s5
     - Mean register arrival, sign-off, run s5
   * - core_clk
     - slow, 1.08 V 125 C
     - 2.37 to 3.24 ns
     - 2.96 ns
   * - core_clk
     - typical, 1.20 V 25 C
     - no model
     - 1.93 ns
   * - core_clk
     - fast, 1.32 V -40 C
     - 1.06 to 1.48 ns
     - 1.34 ns
   * - apb_clk
     - slow, 1.08 V 125 C
     - 2.93 to 3.39 ns
     - 3.27 ns
   * - apb_clk
     - typical, 1.20 V 25 C
     - no model
     - 2.05 ns
   * - apb_clk
     - fast, 1.32 V -40 C
     - 1.27 to 1.43 ns
     - 1.39 ns

Each range runs from the earliest to the latest clock pin in the block, over
rising and falling edges. The low end of ``core_clk`` is set by the macros,
which keep an early clock for their read paths. The arcs count from the pin
with no driving cell. Sign-off times the block with the ``sg13g2_buf_2`` of its
constraints driving the pin, and its arrivals lie about 0.09 ns later at the
slow corner and 0.03 to 0.04 ns later at the fast corner than the arcs.

The tree of run s5 does not yet meet the specification's targets. The latest
``core_clk`` register is clocked 3.33 ns after the pin and the latest APB flop
3.48 ns after it at the slow corner, against the specification's 3.0 ns, and
the ``core_clk`` registers spread 0.70 ns at the slow corner against the
specification's 0.5 ns (project's layout check, on sign-off's parasitics).
The port registers pass sign-off's window. On run s5 they all lie within
0.25 ns of their clock's mean at each corner, where 0.5 ns is allowed on
``core_clk`` and 0.6 ns on ``apb_clk``.

The chip's clock tree must meet the following:

- Clocks must be propagated in the chip's timing. The Liberty models assume
  it, because their arcs count from the block's clock pins with the block's
  tree included.
- Treat each clock pin of the block as a sink whose internal delay is the
  model's insertion, so that the chip's registers that exchange data with the
  block are clocked near the block's registers. The port budgets below count
  from the mean register arrival in the table above, so any skew that the
  chip leaves between its registers and that mean comes out of them.
- In function the two clocks are asynchronous, and every crossing between them
  is synchronized inside the block. The chip needs no relation between them.
- The block was timed with 0.26 ns of setup and 0.05 ns of hold uncertainty on
  each clock, and with 5% on-chip variation on cell and net delays. Jitter
  and the chip's uncertainty must fit within these.
- In scan test one test clock at 40 ns drives both ports, and the block was
  timed with them as one clock. Route it to the two ports with matched delay.

The port budgets are those the block was timed against, with an
``sg13g2_buf_2`` driving each input and 20 fF on each output. The input and
output delays are the chip's share of each path, counted from the mean clock
arrival at the block's registers. The chip's side of a path must fit within
the maximum and must not be faster than the minimum.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Input delay
     - Output delay
   * - ``in_*``
     - func, mbist
     - core_clk
     - 0 to 3.5 ns
     -
   * - ``out_*``
     - func, mbist
     - core_clk
     -
     - 0 to 4.35 ns
   * - ``apb_p*``
     - func, mbist
     - apb_clk
     - 0 to 9.0 ns
     - 0 to 9.0 ns
   * - ``test_*``
     - func, mbist
     - core_clk
     - 0 to 2.175 ns (25% of the period)
     - 0 to 2.175 ns
   * - every port but the clocks
     - shift
     - test clock
     - 0 to 10.0 ns
     - 0 to 10.0 ns

The resets are asynchronous in function and have no budget against either
clock.

Resets
------

Both resets are active low, and each must be held low for at least 4
``apb_clk`` cycles plus 2 ``core_clk`` cycles (97.4 ns at the nominal clocks)
with both clocks running. After power-up, hold both resets for that time, run
the clear of all bins, load the thresholds and lane settings, and then enable
the lanes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin, run s5
     - Clears
     - Assertion
     - Release
   * - ``core_rst_n``
     - west, Metal3, y 856.80
     - lanes, settings registers, BIST controller
     - synchronous, 2 to 3 core_clk cycles after the pin falls
     - 2 to 3 core_clk cycles after the pin rises
   * - ``apb_rst_n``
     - north, Metal2, x 125.76
     - APB interface only
     - asynchronous
     - synchronized to apb_clk

A core reset drops open visits and results in flight, and a write-back under
way when it takes effect may or may not complete. Disable the lanes and wait
until LANE_STATUS shows them idle before you reset the core. A reset during
BIST or the clear leaves the memories undefined, so run the clear again after
it. In test mode each reset follows its pin past its synchronizer, and the
tester must hold both high through shift and capture.

Scan
----

Every flop is scanned, in eight chains stitched by location with their heads
and tails at the south-west. Where a chain passes from one clock's flops to
the other's it has a lockup latch (``sg13g2_dllrq_1``) behind the last flop of
the first clock, open while that clock is low. No chain ends on the first
stage of a synchronizer, and the spare flops are in no chain. The table gives
each chain as the project's scan simulation traced it on run s5's final
netlist, 11,715 flops in all.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in, x (um)
     - Scan out, x (um)
     - Flops, run s5
     - Lockup latches, run s5
   * - 0
     - ``test_scan_in[0]``, 238.56
     - ``test_scan_out[0]``, 241.92
     - 1,465
     - 0
   * - 1
     - ``test_scan_in[1]``, 245.28
     - ``test_scan_out[1]``, 248.64
     - 1,465
     - 0
   * - 2
     - ``test_scan_in[2]``, 252.00
     - ``test_scan_out[2]``, 255.36
     - 1,465
     - 2
   * - 3
     - ``test_scan_in[3]``, 258.72
     - ``test_scan_out[3]``, 262.08
     - 1,464
     - 2
   * - 4
     - ``test_scan_in[4]``, 265.44
     - ``test_scan_out[4]``, 268.80
     - 1,464
     - 0
   * - 5
     - ``test_scan_in[5]``, 272.16
     - ``test_scan_out[5]``, 275.52
     - 1,464
     - 0
   * - 6
     - ``test_scan_in[6]``, 278.88
     - ``test_scan_out[6]``, 282.24
     - 1,464
     - 0
   * - 7
     - ``test_scan_in[7]``, 285.60
     - ``test_scan_out[7]``, 288.96
     - 1,464
     - 0

All test pins are on Metal2 on the south edge. For scan test you set
``test_mode`` to 1 for the whole test, drive one test clock at 25 MHz (40 ns)
into both ``core_clk`` and ``apb_clk``, and use ``test_scan_en`` at 1 to shift
and at 0 to capture. Capture is timed at the same 40 ns, not at speed. In
function the chip must hold ``test_mode`` and ``test_scan_en`` at 0, since the
functional timing assumes it.

On run s5's final netlist both test patterns shift through every chain in the
project's scan simulation, which uses models without layout delays. Shift
with routed delays has not been simulated. Sign-off's shift mode, which times
shift and capture together, is met at every corner on run s5. Its worst hold
slack is +0.034 ns at the fast corner (``in_valid[0]`` into lane 0's input
clock gate), and its worst removal slack is +0.21 ns, on ``apb_rst_n`` into
the APB reset synchronizer.

Memory BIST
-----------

BIST runs March C- on all 15 macros in parallel, at speed on ``core_clk``
through the macros' BIST ports. You run it through the APB port as below.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Expect
   * - 1
     - read LANE_STATUS (0x004)
     - bits 6:4 set, so every lane is idle (otherwise write 0 to LANE_ENABLE at 0x000 and wait for them)
   * - 2
     - write 0x1 to TEST_CONTROL (0x00C)
     - OKAY, or PSLVERR if a lane is not idle or BIST or the clear runs
   * - 3
     - read TEST_STATUS (0x010) until bit 1 (BIST done) is set
     - 5,124 core cycles (44.6 us) from the start
   * - 4
     - read TEST_STATUS bit 3 (any fail) and BIST_FAIL (0x014)
     - 0 and 0 on good memories
   * - 5
     - write 0x2 to TEST_CONTROL and read TEST_STATUS until bit 2 (clear done) is set
     - 516 core cycles (4.5 us) from the start
   * - 6
     - load the thresholds and lane settings and enable the lanes
     -

BIST overwrites every word, thresholds included, so the clear and the reload in
steps 5 and 6 are needed before the lanes run again. While BIST or the clear
runs, writes of LANE_ENABLE, accesses of THR_DATA, writes of STATE_INDEX and
new starts end with PSLVERR, and the other registers can be accessed.

A failure reads as one sticky fail bit per macro in BIST_FAIL, bit 5i+j for
lane i and macro j. There is no failing-address register, so a failure
identifies the macro but not the word or bit. BIST_FAIL clears when BIST
starts, and the done bits clear when the next start is accepted.

.. list-table::
   :header-rows: 1

   * - j
     - Macro of each lane
     - Bits of lanes 0, 1, 2
   * - 0
     - ``u_even_lo`` (512x64)
     - 0, 5, 10
   * - 1
     - ``u_even_hi`` (512x64)
     - 1, 6, 11
   * - 2
     - ``u_odd_lo`` (512x64)
     - 2, 7, 12
   * - 3
     - ``u_odd_hi`` (512x64)
     - 3, 8, 13
   * - 4
     - ``u_thr`` (512x32)
     - 4, 9, 14

On run s5's final netlist BIST passes in the project's simulation with unit
delays and with the routed delays of the slow and fast corners (SDF from
sign-off's parasitics). With unit delays a planted stuck-at bit sets
TEST_STATUS to 0x0000000A and the BIST_FAIL bit of its macro alone. The
typical corner and fault runs with routed delays were not simulated.

Routing over the block
----------------------

The chip should not route over the block. The filled GDS has fill in the
gaps that the block's routing leaves, so the abstract obstructs Metal1 to Metal5
over the whole block. It obstructs TopMetal1 and TopMetal2 over the grid's
straps and the fill between them. The gaps that remain on the top metals are
narrow and not meant for the chip's wires. On run s5 no signal net of the
block is routed above Metal5.

.. list-table::
   :header-rows: 1

   * - Layers
     - In the abstract
     - Chip use
   * - Metal1 to Metal5
     - one obstruction over the whole block
     - none over the block, with the signal pins reached from outside the edge on Metal2 (north, south) and Metal3 (west, east)
   * - TopMetal1
     - obstructions over the straps and the fill
     - none over the block
   * - TopMetal2
     - obstructions over the straps and the fill, and the supply taps
     - connect the grid to the taps from outside the north and south edges

Keep the chip's density fill out of the block's outline, since the block's GDS
is filled already. The block's fill sits in holder cells (``FILL_FEOL`` and
``FILL_Metal1`` to ``FILL_TopMetal2``), and on run s5 the fill shapes sit in
cells below them whose names also begin with ``FILL_`` (``FILL_Activ_GatPoly``
and ``FILL_Metal2_5000``, for example). Check that the chip uses no cell whose
name begins with ``FILL_``.

Views
-----

``make handoff`` writes the views of the final database into
``build/handoff``. It reads the flow's final database and filled GDS and
sign-off's parasitics (set ``RESULTS`` and ``SPEF_DIR`` to take another run's),
and then checks the views against each other, each check first on a spoiled
copy on which it must fail. None of the generated files is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Use
   * - ``dace_dcf.gds``
     - the filled GDS that sign-off checks, top cell ``dace_dcf``, with the SRAM macros
     - chip assembly, DRC and LVS
   * - ``dace_dcf.lef``
     - the abstract with the size, 321 pins (319 signal, 2 supply) on their layers and edges, antenna areas and obstructions
     - chip floorplan, placement and routing
   * - ``dace_dcf_slow_1p08V_125C.lib``, ``dace_dcf_fast_1p32V_m40C.lib``
     - timing models of the functional mode, ``VDD`` and ``VSS`` as pg_pins
     - chip STA and synthesis
   * - ``dace_dcf.v``
     - the final netlist without supplies, antenna diodes kept, fillers and decaps left out
     - STA with the SPEF, equivalence
   * - ``dace_dcf_pg.v``
     - the netlist with supply pins and every cell
     - the chip's LVS
   * - ``dace_dcf_slow_1p08V_125C.spef``, ``dace_dcf_typ_1p20V_25C.spef``, ``dace_dcf_fast_1p32V_m40C.spef``
     - parasitics of each extraction corner
     - STA with ``dace_dcf.v``
   * - ``dace_dcf_func.sdc``, ``dace_dcf_shift.sdc``, ``dace_dcf_mbist.sdc``
     - standalone constraints of each mode, with numbers only
     - STA of the block with the netlist and SPEF

On run s5 all checks of ``make handoff`` passed. The LEF and the GDS agree on
the size, 3,952 by 1,840 um. The LEF, the GDS labels and the netlists agree on
all 321 pins, with 101 on Metal2 and 218 on Metal3 at the die edge, and both
models agree with the netlist on 319 signal and 2 supply pins.

GDS
~~~

Take the GDS as it is for assembly, DRC and LVS. On run s5 sign-off's DRC found
no marker on the filled GDS with the kit's main rules (590 KLayout rules) and
its density deck. The kit's extra rules were left out, as sign-off does for a
design of over 10,000 cells. Sign-off's LVS passed on all 11 items and compared
411,193 instances, 111,138 nets and 321 ports, with the SRAM macros checked at
their edges and not inside. Sign-off extracts with Magic, whose via rule
reads two cuts of different nets 0.22 um apart as one contact, so the router
keeps such cuts at least 0.23 um apart on Via1 to Via4 (run record "LVS short
of pass4a: two legal Via1 cuts read as one contact").

Abstract
~~~~~~~~

The LEF gives the size, each pin on its layer and edge, and the obstructions
above. Each input that reaches a cell carries the gate area behind it
(``ANTENNAGATEAREA``), 168 inputs from 0.1092 to 1.4508 um2 on run s5. Two of
them also carry the diffusion area of antenna diodes (``ANTENNADIFFAREA``),
18.1386 um2 on ``test_mode`` and 2.0154 um2 on ``test_scan_in[3]``. Each of
the 141 outputs carries the diffusion area of its driver, 0.7068 to
2.8272 um2. The ten inputs that reach no cell have no antenna area. Use these
in the chip's antenna check of the nets that join the block.

Timing models
~~~~~~~~~~~~~

Each Liberty model covers the functional mode. It was written in a session with
its corner alone loaded, from the functional constraints with clocks
propagated and without the ``set_driving_cell``, so that the chip's drivers
take its place. ``make handoff`` compares the setup, hold, clock-to-output
and insertion values of each model with the block's port timing on the netlist
and SPEF, within 10 ps. On run s5 the slow model is within 5.17 ps and the fast
model within 6.40 ps. The fast model pairs the standard cells'
``fast_1p32V_m40C`` Liberty with the SRAM macros' ``fast_1p32V_m55C``. There is
no model of the typical corner and none of the shift or BIST mode. For those,
time the block with its netlist, SPEF and constraints.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

Use ``dace_dcf.v`` with the SPEF of the matching corner for STA and for
equivalence against the RTL. It keeps the antenna diodes, because the SPEF
names their pins. ``dace_dcf_pg.v`` has ``VDD`` and ``VSS`` as ports and all
cells, fillers, decaps and diodes included. Use it for the chip's LVS.

The SPEF does not include the capacitance of the metal fill, because sign-off's
extraction leaves the fill out. The project's fill timing check extracts the
fill as grounded metal. The fill keeps clear of the wires of nets with less
than 0.3 ns of setup slack. On run s19 the grounded fill takes setup at the
slow corner from -0.072 to -0.102 ns (20 endpoints), and hold reads
+0.075 ns at the slow corner and +0.016 ns at the fast corner. Allow for the
fill when you read the block's margins from the SPEF.

Constraints
~~~~~~~~~~~

Each SDC is standalone, with numbers only and no sourced helper. It was
written with the slow corner loaded and the clocks propagated. Each port
budget refers to the clock pin of the register whose arrival lies nearest the
mean of its clock at that corner (``-reference_pin``). The functional SDC sets
``test_mode`` and ``test_scan_en`` to 0 and the macros' ``A_BIST_EN`` to 0, the
BIST SDC sets ``A_BIST_EN`` to 1, and the shift SDC puts one 40 ns test clock
on both clock ports with ``test_mode`` at 1. Use them to time the block alone.
When you time the chip with the block's netlist and SPEF, carry the block's
exceptions into the chip's constraints under the instance's path and the
chip's clock names. These are the case analysis of each mode, the one-period
bounds on the clock crossings and resets, the 13.05 ns bound from the held APB
request registers to core_clk, and the hold exclusions on them.
