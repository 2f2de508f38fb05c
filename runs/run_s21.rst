Run s21: antenna diodes at the macros' pins, and the GDS antenna check
=====================================================================

A filled GDS built from commit faffd65 has two nets over the antenna ratio
of 200 when the macros' own wire and gates are counted: lane 1's
``u_odd_hi`` macro pins ``A_BIST_ADDR[5]`` (net53852) at 254 and
``A_BIST_ADDR[7]`` (net53846) at 239, both on Metal4. Sign-off's
``antenna`` check and the router's read the macros' abstracts, which have
no antenna values, so both pass that GDS.

Commit c267f72 puts a diode beside every macro input pin and every gate pin
that a macro output drives, after the clock tree and before global routing
(``flow/scripts/macro_diodes.tcl``), and adds ``make antenna-gds``
(``scripts/check_antenna_gds.py``), the kit's antenna deck made stricter at
run time, so that a driver or diode counts only from the layer on which it
joins the gate's net. ``make ci`` first shows the check failing on a GDS
with one gate at a ratio of 600 (``tests/cases/antenna_bad_gds.py``)::

    ok   check_antenna_gds.py fails on a gate over the limit: FAIL antenna_gds: 1 item on ...antenna_bad.gds

Run s21 is ``NUM_CORES=12 make layout`` from a clean checkout of commit
c267f72 in an empty build folder. Synthesis, floorplan, placement and the
clock tree have the same inputs as run s20's, and the global-route stage
is new.

Diodes and global routing
-------------------------

::

    macro_diodes: 4740 diodes for 3876 macro input pins and 864 gate pins driven by 15 macros; distance from the pin 16.0 um mean, 31.8 um at most

The global routes have no overflow (20.17% of the resources used, 0 on
every layer). The repair on them ends at -0.740 ns of setup (-0.81 ns by
the stage's own report after legalization; s20: -0.78 ns) and hold
+0.050 ns, and the router's antenna repair before detailed routing inserts
225 jumpers and 182 diodes (271 nets at the start, 0 at the end). The
incremental global routes after the repairs end with warning GRT-0115
(routing finished with congestion); the detailed router reached 0 markers
after it (below). The stage took 62 minutes, 42 of them in repair_design.

Detailed routing
----------------

The detailed router reached 0 markers in 4,919 s. Its antenna check then
found 57 nets over the ratio, and one round of repair put 79 diodes beside
their gate pins and routed again (2,686 s) with no net left over the ratio
and no marker::

    antenna: round 1, 57 nets, 58 gate pins within the 20% margin, worst g_lane\[0\].u_lane.u_fetch.access_bin\[6\]$_DFF_P_/D (555.03 against 200.00)
    antenna: round 1 inserted 79 diodes
    antenna: round 1 route took 2686 s
    antenna: round 1 done, 0 nets over the ratio, 0 router markers
    antenna: 0 nets over the ratio, 0 router markers, 79 diodes added (5001 in all), decap 80763 of 80806 um2 (4.566%)

Run s20, without the macro diodes, needed two rounds (96 and 2 diodes,
worst 883.09). The 5,001 diodes are the 4,740 at the macros, the 182 of
the repair before detailed routing and these 79. The route stage ended at
22:01, after 2 hours 9 minutes, and its key is recorded. A first attempt
of the same stage, at the same commit and thread count, was stopped in its
antenna round, before the stage ended; it had given the same
marker counts and the same round 1 line.

GDS antenna check on the routed database
-----------------------------------------

The route stage's database was written out as a GDS (``write_def`` of
``5_route.odb``, then the flow's ``do-gds`` merge with the cells' and
macros' GDS, in a folder of its own) and checked with
``scripts/check_antenna_gds.py --threads 3`` beside the ECO, in 55
minutes. This is the layout before the ECO, the touch-up and the fill
(fill shapes join no net, so they change no ratio)::

    antenna_gds: 31 categories, 10 items, 2 gates
      Ant.b_Metal3 ratio 201.7: gate in dace_dcf at (106.700, 1516.370) to (106.830, 1516.790) um
      Ant.b_Metal3 ratio 201.7: gate in dace_dcf at (106.700, 1518.335) to (106.830, 1518.755) um
    FAIL antenna_gds: 2 gates break the antenna rules (10 items in .../antenna.lyrdb)

No net on a macro pin is over the ratio. The two gates are the two
transistors of one input, ``hold57788/A`` (sg13g2_dlygate4sd3_1 at
(106.08, 1515.78) um), the only load of the input port ``in_normal[0]``:
the port's pin and its wire of about 100 um on Metal3 reach the gate with
no diffusion on the net, at 201.7 against 200, 0.9% over. The router's
check passed this net, since it reads the gate area from the cell's
abstract. The ten items are these two gates' entries in the deck's
categories.

Diodes at the input ports
-------------------------

The touch-up now puts a diode beside every gate pin on the net of an input
port, after the ECO, which puts hold cells on these nets. Tried on s21's
route-stage database, given to a copy of the touch-up's first part as the
ECO's database (parasitics estimated from placement, since that database
has no ECO extraction), it placed 170 diodes for the 170 gate pins on the 168 input ports that
reach a cell (ten of the 178 inputs reach none), 11.2 um from the
gate pin on average and 43.4 um at most (apb_clk's delay cell), none
without a site, and ``check_placement`` passed::

    touchup: 170 diodes beside the gates of the input ports, 0 gates without a free site

The same trial moved 26 diodes that lie farther than the touch-up's reach
of 50 um from the nearest macro input pin of their net (2 more stay, on
nets with less than 0.15 ns of hold slack), 17 of them macro diodes: the
repair on the global routes put buffers in front of some macro pins, which
left those diodes on nets whose other macro pins lie farther away.

Where the run stands
--------------------

The ECO started on the route stage's database at 22:01 and ended with
hold worse than before it, so ``flow/eco_accept.py`` removed its output
and the final stage took the routed database::

    eco_accept: before the ECO {'worst slack max': -0.48, 'worst slack min': 0.05, 'tns max': -2.52}
    eco_accept: after the ECO  {'worst slack max': -0.22, 'worst slack min': -0.09, 'tns max': -1.52}
    FAIL eco_accept: the ECO made the routed database worse (hold -0.09 ns after it, 0.05 ns before); its output is removed

s14's ECO, without the diodes, went from -0.36 and +0.03 ns to -0.07 and
+0.01 ns. In s21 the ECO's hold repair reached +0.051 ns on its own view
(first endpoint lane 2's ``u_even_hi`` ``A_DIN[22]`` at -0.080 ns), then
upsized 74 macro pin drivers to sg13g2_buf_8 and put a 4x buffer before
106 macro pins, and its extracted view read -0.11 ns of hold before
legalization. Its antenna repair took two rounds (108 and 2 diodes, worst
``_273611_/A2`` at 1591.06). At its end the flow's own report lists slew
over the SDC's 0.75 ns (1.46 ns at worst, ``_298460_/B``) and five drivers
over the fanout limit of 8 (``wire60048/X`` with 21). A diode's pin is a
load, so the macro diodes double the loads of the nets into the macros;
that they cause the hold and fanout misses is a reading of these figures,
not traced path by path. The ECO's logs and database were removed with its
output, so only the make log's lines above remain.

No final database has been built with the diodes, so the GDS antenna check
on the filled GDS has not run; the measurement above is the routed
layout's.
