Hand-off views
==============

Run s4
------

``make handoff`` was run in the build folder of run s4 (commit 1bde4be),
on its final database (s2's routed database through the final stage), its
filled GDS and sign-off's SPEF of the three corners, while sign-off's DRC
was still running. It wrote every view into build/handoff and passed every
check, each check first failing on a spoiled copy::

    ok   check_sdc.py fails on a spoiled SDC: 2 failures
    ok   check_views.py fails on spoiled views: 7 failures
    ok   check_model.py fails on a model with one arc scaled: FAIL model.slow.output ... +372.54 ps at apb_pready

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - LEF against GDS and netlist
     - 3,952 by 1,840 um in both; 321 pins on the die edge (101 on Metal2,
       218 on Metal3), 333 GDS labels, 0 mismatches; obstructions on Metal1
       to Metal5 and on the TopMetal1 and TopMetal2 grid and fill
   * - LEF antenna data
     - 168 of 178 inputs with ANTENNAGATEAREA, 141 of 141 outputs with
       ANTENNADIFFAREA
   * - Liberty pins against the netlist
     - 319 pins and 2 supply pins at both corners, 0 mismatches
   * - Standalone SDC, each mode
     - no source, procedure or variable; read back without warning
   * - Slow model against the block (1.08 V, 125 C)
     - setup, hold, output and insertion arcs within 5.11 ps (output with
       load); insertion 3.131 to 3.392 ns
   * - Fast model against the block (1.32 V, -40 C)
     - within 6.40 ps; insertion 1.428 to 1.456 ns

Each Liberty model was written in a session with its corner alone and from
the functional SDC without ``set_driving_cell``. The views carry the
block's open timing, slew and antenna rows (README), so they serve the
chip's floorplan, grid, clock tree and checks, not a tape-out.

Run s5 (release 1.0)
--------------------

``make handoff`` was run in the build folder of run s5 (commit df4dbec) on
its final database (the ECO's routed database through the final stage), its
filled GDS and sign-off's SPEF of the three corners, while sign-off's DRC
ran. Every check passed, each first failing on a spoiled copy::

    ok   check_sdc.py fails on a spoiled SDC: 2 failures
    ok   check_views.py fails on spoiled views: 7 failures
    ok   check_model.py fails on a model with one arc scaled: FAIL model.slow.output 282 values, block 3.309 to 4.733 ns, worst difference +372.49 ps at apb_pready (clock rise, data rise), 1 over 10 ps
    PASS views 10 of 10 checks pass

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - LEF against GDS and netlist
     - 3,952 by 1,840 um in both; 321 pins (101 on Metal2, 218 on Metal3),
       333 GDS labels, 0 mismatches
   * - LEF antenna data
     - 168 of 178 inputs with ANTENNAGATEAREA (the 10 others reach no
       cell), 141 of 141 outputs with ANTENNADIFFAREA
   * - Liberty pins against the netlist
     - 319 pins and 2 supply pins at both corners, 0 mismatches
   * - Standalone SDC, each mode
     - read back in a fresh session without warning
   * - Slow model against the block
     - setup, hold, output and insertion arcs within 5.17 ps; insertion
       3.179 to 3.391 ns (latest), 2.367 to 3.084 ns (earliest)
   * - Fast model against the block
     - within 6.40 ps; insertion 1.428 to 1.479 ns (latest), 1.057 to
       1.305 ns (earliest)

Run s19
-------

``make handoff`` was run in the build folder of run s19 (commit 8d9886b)
after its ``make signoff`` ended, on its final database (s17's touch-up
through the final stage), its filled GDS with the fill keep-out and
sign-off's SPEF of the three corners, from 07:51 to about 08:10. Every
check passed, each first failing on a spoiled copy::

    ok   check_sdc.py fails on a spoiled SDC: 2 failures
    ok   check_views.py fails on spoiled views: 7 failures
    ok   check_model.py fails on a model with one arc scaled: FAIL model.slow.output 282 values, block 3.418 to 4.598 ns, worst difference +359.93 ps at apb_pready (clock rise, data rise), 1 over 10 ps
    PASS views 10 of 10 checks pass

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - LEF against GDS and netlist
     - 3,952 by 1,840 um in both; 321 pins (101 on Metal2, 218 on Metal3),
       333 GDS labels, 0 mismatches; obstructions on Metal1 to Metal5 and
       23,179 and 23,504 rectangles on TopMetal1 and TopMetal2
   * - LEF antenna data
     - 168 of 178 inputs with ANTENNAGATEAREA (the 10 others reach no
       cell), 141 of 141 outputs with ANTENNADIFFAREA
   * - Liberty pins against the netlist
     - 319 pins and 2 supply pins at both corners, 0 mismatches
   * - Standalone SDC, each mode
     - no source, procedure or variable; read back in a fresh session
       without warning
   * - Slow model against the block
     - setup, hold, output and insertion arcs within 5.18 ps (output with
       load); insertion 3.285 to 3.357 ns (latest), 2.518 to 3.103 ns
       (earliest)
   * - Fast model against the block
     - within 5.76 ps; insertion 1.407 to 1.550 ns (latest), 1.129 to
       1.311 ns (earliest)

The views carry the block's open setup row and the missed clock targets
(README), so they serve the chip's floorplan, grid, clock tree and checks
ahead of a signed-off release.
