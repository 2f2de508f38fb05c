Run s17: the touch-up's database written before its extraction
===============================================================

Run s16 failed DRC and sign-off's routing check because the touch-up wrote
its database after ``extract_parasitics``, which orders every wire into
continuous paths and drops the router's patches (runs/run_s16.rst). Commit
36b5a5c writes the database before the extraction. Run s17 is
``NUM_CORES=12 make signoff`` from a clean checkout of that commit in a copy
of s13's build folder (flow stages only). The keys of synthesis to the ECO
matched, so the run repeated the touch-up, the final stage, the fill and
sign-off.

Touch-up
--------

The stage repeated s15's third attempt: the same 45 diodes moved, 89
neighbour nets, the same antenna net (``_149010_/A``) and one diode for
it::

    touchup: route of the diodes took 3463 s
    touchup: route of the antenna_diodes took 2598 s
    touchup: spef_opens: 0 of 108008 nets with a pin outside the driver's network
    touchup: after the touch-up: worst setup -0.0718 ns, worst hold 0.0080 ns, setup TNS -0.367 ns
    touchup: PASS, database written

The database now keeps the router's wires. Lane 2's ``net53656``, whose
corner gave s16's first DRC marker, is 27 separate paths again, and its
detour at (903.84, 223.20) um keeps the default extension of the
horizontal segment. The final DEF holds 176,079 patch rectangles
(``RECT``) against 321 in s16's, and the database is 219.5 MB against
254.5 MB. The touch-up's extraction gives the same SPEF as s16's but for
the date line, so timing is unchanged.

Sign-off
--------

``signoff run -j 12 --record`` started at 02:26. When this record was
written (03:30) these groups had ended::

    PASS design, bench, size, placement, structure, coverage, antenna, equiv, crossings, mutants
    PASS parasitics, electrical, corners, grid, macros, gatesim, exceptions, constrained, clocks, sdc, power
    PASS ir           2 of 2 items passed, 2534 s
    PASS rtl          7 of 7 items passed, 2821 s
    PASS lvs          11 of 11 items passed, 2938 s
    OPEN slack        61 of 63 items passed, 622 s
            fail setup/func/slow_1p08V_125C: -0.071812 ns (at least 0), u_inverter.s2_cc_aligned[1]$_DFF_P_/Q to u_inverter.s3_remainder[8]$_DFF_P_/D; 15 of 29293 endpoints miss, by 0.3662 ns in all

The DRC group had not ended, but its kit decks for the back end, the front
end and the wells had written their reports on the filled GDS. Read with
KLayout's report database, they hold no marker (540, 41 and 9 rule
categories; s16's back-end report held the 20). The density deck, the
routing check (s16 took 2 h 10 min for it), ``--record`` and the own
checks were still running and were ended when the session stopped, so s17
has no verdict. The touch-up and final stage are stamped in s17's build
folder, so the next ``make signoff`` at this commit keeps them.
