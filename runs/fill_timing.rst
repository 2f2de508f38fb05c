Metal fill in the timed database
================================

dace_dcf's density fill is drawn by ``flow/scripts/fill.py`` into the GDS
only, so the final database that sign-off extracts with OpenRCX has no fill
in it. This record covers run pass4a. The fill was put into a copy of
pass4a's final database, the database was extracted with sign-off's commands
and rules, and func-mode slack was compared with and without the fill at the
slow and fast corners.

The short result: OpenRCX does not read fill shapes (dbFill). The SPEF of
the filled database is the same file as that of the database without fill,
and so is sign-off's own SPEF when it is pointed at the filled database.
Metal fill costs 5.0% of net capacitance and 0.56 ns of setup slack at the
slow corner when it is given to OpenRCX as grounded metal, which sign-off's
extraction cannot see however the fill is stored.

Fill in the database
--------------------

``fill.py`` takes ``--boxes FILE`` and then also writes every fill box as
one line of layer name and corners in um. Its GDS is unchanged: the filled
GDS written with the option equals pass4a's ``6_final_fill.gds`` byte for
byte once the time stamps of the library and cell headers (252 records) are
set aside. ``flow/scripts/fill_odb.tcl`` reads ``6_final.odb`` and
``6_final_fill_boxes.txt`` from ``RESULTS_DIR``, adds each box as a dbFill
shape, which belongs to no net, and writes ``6_final_filled.odb``. It never
writes ``6_final.odb``. The flow does not call it yet. You can run both
steps from the project folder, in the way the ``eco`` target runs its
script::

    $PYTHON_EXE flow/scripts/fill.py $RESULTS/6_final.gds $RESULTS/6_final_fill.gds \
        --boxes $RESULTS/6_final_fill_boxes.txt
    flow/run.sh run RUN_SCRIPT=$PWD/flow/scripts/fill_odb.tcl RUN_LOG_NAME_STEM=6_fill_odb

Here ``RESULTS`` is ``build/flow/results/ihp-sg13g2/dace_dcf/base``. Note
that ``fill.py`` exits with 1 when its density estimate misses a rule (it
does on pass4a, Metal2's window minimum), after it has written both files.

The script stops without writing a database if a box lies outside the die,
if no box lands on a layer of the technology, or if the database already
holds fill. The first and the last stop were each seen once, on a list with
a box beyond the die and with the filled database given as input. The first
was also run through ``flow/run.sh run``, and make failed on it. The stop on
a list without any usable box has not been tried. On pass4a it took 13 s and added
994,457 shapes. Every count and area below equals the count and area of the
datatype-22 shapes under the ``FILL_*`` cells of pass4a's filled GDS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill shapes
     - Area (um2)
   * - Metal1
     - 24,980
     - 166,512.6
   * - Metal2
     - 259,753
     - 1,680,499.6
   * - Metal3
     - 197,820
     - 1,474,388.6
   * - Metal4
     - 266,811
     - 2,277,891.9
   * - Metal5
     - 194,446
     - 2,774,666.0
   * - TopMetal1
     - 23,209
     - 1,914,008.0
   * - TopMetal2
     - 24,335
     - 2,021,473.0
   * - GatPoly
     - 3,103
     - 12,660.2
   * - Activ
     - 3,103 left out
     - 35,870.7

The kit's technology LEF has no Activ layer, so the Activ boxes are left out
and the script says so. The database grows from 223 MB to 244 MB.

Does OpenRCX see dbFill?
------------------------

No. ``flow/scripts/fill_parasitics.tcl`` extracts a database with sign-off's
commands: the same via resistances, ``define_process_corner
-ext_model_index 0 X`` and the kit's ``IHP_rcx_patterns.rules``. On
``6_final.odb`` its SPEF equals sign-off's raw pass4a SPEF except for the
date (sign-off then sets ``C_UNIT`` to 1.12 PF for the slow corner and 0.88
PF for the fast one). On ``6_final_filled.odb`` the SPEF is again the same
file except for the date. The wire count in OpenRCX's log does not move
either::

    6_final.odb          [INFO RCX-0442] 100% of 769598 wires extracted
                         [INFO RCX-0045] Extract 118956 nets, 648188 rsegs, 648188 caps, 892196 ccs
    6_final_filled.odb   [INFO RCX-0442] 100% of 769598 wires extracted
                         [INFO RCX-0045] Extract 118956 nets, 648188 rsegs, 648188 caps, 892196 ccs

Sign-off itself was then run on the filled database (``signoff run
signoff/dace_dcf.toml -D flow=<scratch flow folder> --only parasitics,slack
-j 2``, with ``6_final.odb`` in that folder being the filled database). Its
exported ``final.odb`` holds the fill (244 MB), its SPEF of each of the
three corners equals pass4a's except for the date, and its slack check gives
pass4a's figures::

    fail setup/func/slow_1p08V_125C: -6.3232 ns (at least 0), ...; 727 of 25859 endpoints miss, by 585.6 ns in all
    fail hold/func/slow_1p08V_125C: -4.1032 ns (at least 0), ...; 1650 of 25800 endpoints miss, by 1435 ns in all

To measure the fill anyway, ``fill_parasitics.tcl`` (database in
``DCF_PARASITICS_ODB``, SPEF to ``DCF_PARASITICS_SPEF``) with
``DCF_FILL_AS_NET=1`` copies the metal fill of a scratch database into the
special ground net ``FILL_MEASURE`` before extraction. OpenRCX then takes
the boxes as grounded neighbours. This copy is written as SPEF only and
never as a database, because LVS would read fill on a net as a short.
Grounded fill gives an upper bound, since floating fill couples less. Note
that OpenSTA grounds coupling capacitance on reading a SPEF, so a floating
model would still reach the timer as capacitance to ground.

.. list-table::
   :header-rows: 1

   * - Database
     - Wires extracted
     - Coupling capacitors
     - Net capacitance (pF, 1 PF unit)
   * - ``6_final.odb``
     - 769,598
     - 892,196
     - 1,309.740
   * - ``6_final_filled.odb`` (dbFill)
     - 769,598
     - 892,196
     - 1,309.740
   * - scratch copy, fill as grounded net
     - 1,760,952
     - 842,574
     - 1,374.919 (+4.98%)

With the grounded fill 115,414 of 118,946 nets gain capacitance. The median
net gains 3.1%, one in twenty more than 17.1%, and the largest 83.7%. The
six largest nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins, driver
     - Pin box half-perimeter (um)
     - Without fill (fF)
     - dbFill (fF)
     - Grounded fill (fF)
   * - ``net51574``
     - 9, sg13g2_buf_1
     - 1,130
     - 776.0
     - 776.0
     - 806.2
   * - ``net52276``
     - 2, sg13g2_buf_8
     - 1,732
     - 765.5
     - 765.5
     - 790.9
   * - ``net60420``
     - 4, sg13g2_buf_8
     - 2,766
     - 760.7
     - 760.7
     - 782.6
   * - ``net45793``
     - 2, sg13g2_buf_2
     - 1,353
     - 700.6
     - 700.6
     - 717.5
   * - ``net45161``
     - 2, sg13g2_buf_8
     - 1,107
     - 698.7
     - 698.7
     - 721.3
   * - ``net60343``
     - 3, sg13g2_buf_8
     - 2,428
     - 688.5
     - 688.5
     - 726.3

Slack with and without fill
---------------------------

``flow/scripts/fill_timing.tcl`` reads the Liberty of one corner
(``DCF_CORNER`` slow or fast, standard cells and both SRAM macros), the
database in ``DCF_TIMING_ODB`` and the SPEF in ``DCF_TIMING_SPEF`` with
sign-off's capacitance unit for that corner. It then reads ``dace_dcf_func.sdc`` after
``set ::clock_tree_built 1`` and reports worst slack, total negative slack
and failing endpoints. One openroad session with one thread was run per
corner and SPEF. It stops on a SPEF that is already scaled, which was seen
once on sign-off's slow SPEF. Without fill it gives sign-off's pass4a
figures (-6.3232 ns setup and -4.1032 ns hold at the slow corner, -2.0314
ns hold at the fast corner). Its failing endpoints include the output ports,
which sign-off counts apart as output hold.

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Without fill: WNS (ns), TNS (ns), failing
     - dbFill
     - Grounded fill: WNS (ns), TNS (ns), failing
   * - slow, setup
     - -6.323, -585.6, 727
     - the same
     - -6.886, -724.1, 820
   * - slow, hold
     - -4.103, -1,450.5, 1,733
     - the same
     - -4.225, -1,544.0, 1,721
   * - fast, setup
     - +3.207, 0, 0
     - the same
     - +3.028, 0, 0
   * - fast, hold
     - -2.031, -1,206.8, 2,399
     - the same
     - -2.148, -1,267.9, 2,386
   * - net capacitance, slow / fast (pF)
     - 1,466.9 / 1,152.6
     - the same
     - 1,539.9 / 1,209.9

The worst setup path ends at the same register. Its data arrive 0.64 ns
later and its clock 0.09 ns later::

    without fill   u_regs.state_data[50]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)   12.86   19.19   -6.32 (VIOLATED)
    grounded fill  u_regs.state_data[50]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)   12.95   19.83   -6.89 (VIOLATED)

Hold gets worse too, because the clock wires take the added capacitance.
The worst hold endpoint's capture clock is 0.29 ns later, and its data only
0.16 ns later::

    without fill   g_lane[0].u_lane.u_fetch.state_rdata[107]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   10.13    6.03   -4.10 (VIOLATED)
    grounded fill  g_lane[0].u_lane.u_fetch.state_rdata[107]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   10.42    6.19   -4.23 (VIOLATED)

What this means for sign-off
----------------------------

Sign-off's extraction cannot see the fill. As dbFill the fill is in the
database but OpenRCX skips it, and as wires of a net it would reach the
extraction but break LVS and the GDS. The fill is therefore a sign-off tool
limitation, and its measured cost is the grounded-fill figure above: 4.98%
more net capacitance, 0.56 ns of setup WNS and 0.12 ns of hold WNS at the
slow corner. A timing repair on the routed database should keep at least
that much margin.

What was not run
----------------

- The shift and mbist modes and the typical corner were not timed with
  fill. Electrical limits (slew, capacitance) were not checked with fill.
- Static IR drop was not run on the filled database.
- Sign-off's routing, macros and LVS checks were not run on the filled
  database. The filled GDS is made by ``fill.py`` as before, and the
  filled database is not streamed.
- A floating fill model (for example each box as a net of its own) was not
  tried, so the figure above stays an upper bound.
- Asking OpenRCX to take the GatPoly fill as part of the ground net stopped
  it with a segmentation fault in ``rcx::extMain::addNetSBoxes``, so the
  measurement copy carries the metal fill only. The extraction rules
  describe the seven metal layers (``LayerCount 7``) and nothing below
  them.

Retry with signoff 1.6d
-----------------------

Sign-off's slack group was run again (``signoff run --only slack``) with
``files.odb`` set to run s3's filled database (``6_final_filled.odb``,
943,881 fill shapes). Its three SPEF files, slow, typical and fast, were
the same as those of s3's sign-off on the database without fill, line for
line apart from the date, and so were its figures (setup -1.3112 ns, hold
-0.131 ns). The extraction still leaves the fill out, and the row stays a
tool row with the own figure beside it.

Retry on run s5
---------------

Sign-off's parasitics group was run once more with signoff 1.6d
(``signoff run --only parasitics`` from a configuration that differs from
signoff/dace_dcf.toml only in ``files.odb``, set to s5's
``6_final_filled.odb``). Sign-off copied that database (byte for byte the
same file) and extracted it. Its three SPEF files equal those of s5's
sign-off on the database without fill, apart from the date line. The row
stays a tool row with the own figure beside it.

The own check on s5's filled database (``make fill-timing``, run by ``make
signoff``) reads setup -1.080 ns at the slow corner on 74 endpoints, against
-0.849 ns on sign-off's extraction without the fill, and hold +0.080 ns slow
and +0.034 ns fast::

    RESULT grounded_fill slow setup wns -1.0803 tns -17.977 failing 74 total_cap_pf 1480.596
    RESULT grounded_fill slow hold wns 0.0798 tns 0.000 failing 0 total_cap_pf 1480.596
    RESULT grounded_fill fast setup wns 3.4541 tns 0.000 failing 0 total_cap_pf 1163.326
    RESULT grounded_fill fast hold wns 0.0344 tns 0.000 failing 0 total_cap_pf 1163.326

Retry during run s6
-------------------

With signoff still at 1.6d, the parasitics group was run once more on s5's
``6_final_filled.odb`` (the same configuration as above), while run s6's
sign-off extracted the same design without the fill. The three SPEF files of
the two runs are the same, apart from the date line (4,626,767 lines each).
The row stays a tool row.

Retry on run s19
----------------

Sign-off's parasitics group was run once more with signoff 1.6d on run
s19's filled database (939,049 fill shapes with the keep-out of
runs/fill_keepout.rst): ``signoff run signoff/dace_dcf.toml -D
flow=<scratch flow folder> --only parasitics``, with ``6_final.odb`` in
that folder being s19's ``6_final_filled.odb``. Sign-off's own copy of the
database (``final.odb``, 239.2 MB against 219.5 MB without fill) holds the
fill, and OpenRCX again extracted the same wires as without it::

    [INFO RCX-0442] 100% of 783801 wires extracted
    [INFO RCX-0045] Extract 108018 nets, 655454 rsegs, 655454 caps, 921015 ccs

Its slow, typical and fast SPEF files equal those of s19's sign-off apart
from the date line. The row stays a tool row, with the own check's
-0.102 ns beside it.
