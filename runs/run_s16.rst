Run s16: one make signoff on the touched-up database
====================================================

Run s16 is ``NUM_CORES=12 make signoff`` from a clean checkout of commit
7841388 in s13's build folder. Every stage key from synthesis to the final
stage matched (s13's stages to routing, s14's ECO and s15's touch-up and
final stage), so the run did the fill, the complete sign-off with
``--record`` and every own check, 21:53 to 00:53. It is the first complete
verdict on the touch-up's database.

Verdict
-------

::

    SIGNOFF FAIL dace_dcf (not signed off): 25 passed; failed: routing, drc; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is N/A because the clone had no locked copy beside it;
signoff/dace_dcf.limits.toml is still identical to the locked file.
Parasitics and electrical now pass (s14 failed them), and so do LVS,
antenna, IR drop (0.636% on VDD, 0.606% on VSS), power (105.8 mW), clocks,
gate simulation and the other groups. Setup is s15's, open on its row::

    OPEN  slack        61 of 63 items passed, 1081 s
            fail setup/func/slow_1p08V_125C: -0.071812 ns (at least 0), u_inverter.s2_cc_aligned[1]$_DFF_P_/Q to u_inverter.s3_remainder[8]$_DFF_P_/D; 15 of 29293 endpoints miss, by 0.3662 ns in all

Two new failures, both in the drawn wires::

    FAIL  drc          3 of 6 items passed, 5779 s
            fail rule/M2.a: 4 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' at (903.79, 223.25) in dace_dcf, ...
            fail rule/M2.b: 10 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (795.22, 413.06) in dace_dcf, ...
            fail rule/M3.a: 6 of '5.17. M3.a: Min. Metal3 width: 0.2 μm.' at (3139.15, 974.45) in dace_dcf, ...
    FAIL  routing      5 of 11 items passed, 7796 s
            fail rules/Metal_Spacing/Metal2: 17 in .../routing/violations.txt: _049973_ at 3239.997 854.888 um, ...
            fail rules/Min_Area/Metal2: 17678 in .../routing/violations.txt: ...
            fail rules/Min_Area/Metal3: 1443 ...
            fail rules/Min_Area/Metal4: 496 ...
            fail rules/NS_Metal/Metal2: 1 in .../routing/violations.txt: net53656 at 903.790 223.250 um
            fail rules/NS_Metal/Metal3: 3 in .../routing/violations.txt: out_bin[21] at 3463.150 267.490 um, out_bin[29] at 3139.150 294.370 um, out_ratio[15] at 3139.150 974.450 um
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Cause
-----

The touch-up wrote its database after its own extraction.
``extract_parasitics`` orders every wire of the block into continuous paths
and drops the router's min-area patches. s14's ECO wrote its database
before extracting, and s14 passed both groups.

Lane 2's BIST address net ``net53656`` shows the effect at the first DRC
marker. In the touch-up's database before its antenna round
(``5_5_touchup_routed.odb``, written before any extraction) the router's
detour round a neighbour at (903.84, 223.20) um is three separate Metal2
paths, (902.88, 216.00)-(903.84, 216.00), (902.88, 216.00)-(902.88, 223.20)
and (902.88, 223.20)-(903.84, 223.20), each with the default extension of
half its width. In the stage's database
(``5_5_touchup.odb``) the net is one ordered path that turns at
(903.84, 223.20) with an extension of 0 (DEF ``( * 223200 0 ) ( 902880 * )``).
The two 0.2 um wires then meet only across the corner's diagonal, which is
the M2.a marker. The Metal3 markers on ``out_ratio[15]`` and
``out_bin[21]``, which the touch-up did not route again, sit at such
ordered corners too (the ordering covers every net); the other markers
were not read one by one. The 19,617 min-area markers are the router's
dropped patches. The kit's DRC deck reports no area error in the GDS.

Fix (commit 36b5a5c): the touch-up writes ``5_5_touchup_unchecked.odb``
before the extraction and renames it to ``5_5_touchup.odb`` only when its
checks pass. The touch-up stage's key changes, so run s17 repeats it.

Own checks
----------

::

    PASS xprop: no unknown control output after reset (4 s)
    PASS utilization 53.43% 52.0-54.0%
    PASS decap_share 163.58% 4.0%
    PASS decap_clock_buffers 99.2% 50.0%  (1703 of 1716 clock buffers with a decap within 10 um)
    PASS spare_distance 127.1 150.0  (0 cells beyond, worst place48602)
    PASS tm2_wide_spacing 42.00 5.0
    PASS tm2_wide_spacing.gds 42.00 5.0
    FAIL clock_insertion.apb_clk.slow 3.469 3.00  (mean 3.292)
    FAIL clock_skew.core_clk.slow.flops 0.681 0.500
    PASS clock_skew.core_clk.slow.macros 0.438 0.500
    FAIL clock_insertion.core_clk.slow 3.442 3.00  (mean 3.065)
    PASS scan shift: 8 chains, 11715 flops shift both patterns (537 s)
    PASS memory BIST, fault run, icarus, unit delay: BIST_FAIL 0x00000080, the planted macro alone (190 s)
    PASS memory BIST, clean run, icarus, unit delay: every fail bit clear (202 s)
    FAIL 1 SDF instances are not in the netlist, for example touchup_antenna_0
    FAIL fill_timing grounded_fill slow: setup -0.247 ns
    PASS fill_timing grounded_fill fast: setup and hold met
    ok   every flop in front of a macro input pin has no asynchronous reset

Each check that can fail on a bad input did so first (broken scan chain,
wrong BIST expectation, the layout targets' and xprop's bad cases). The
clock spread and insertion and the timing with grounded fill fail on
their pending rows, within 10 ps of s14's figures.

The memory BIST run with routed delays stopped before simulating. It
tells antenna diodes, which the netlist leaves out, from missing instances
by the name prefix ``ANTENNA``, and the touch-up's diode is
``touchup_antenna_0``. The script now takes the diodes by master from the
database (``CORE_ANTENNACELL``) and fails when it has no such list
(commit 6638b94).
``make bist-sim-sdf`` was run again in s16's checkout with the changed
script, on s16's database and sign-off parasitics::

    copy .../bist_sim/slow/netlist_icarus.v: 37327 escaped names made plain, 105712 cells with their delays, 249801 wire delays as delayed nets (max values), 141 wire delays to output ports and 349 to antenna diodes left out
    PASS memory BIST, clean run, icarus, SDF slow: every fail bit clear (375 s)
    PASS memory BIST, clean run, icarus, SDF fast: every fail bit clear (337 s)

With ``touchup_antenna_0`` taken out of the diode list, the copy fails as
it should: ``1 SDF instances are not in the netlist, for example
touchup_antenna_0``.

Surviving mutants
-----------------

The mutant group passes its bars with two survivors, lane 1's
``fetch_even`` stuck at 1 in ``even_ren`` (control draw) and the BIST
controller's ``bist_ren`` stuck at 1 (the full draw). Both raise a macro's
read enable in its write cycles only. Lane 1's fetch read registers then
load every cycle, but each register is read exactly one cycle after it
loads a read, and no write-back or BIST write reaches the same macro in
that cycle, so no output changes. A testbench check at the macros that
neither port reads in a write cycle catches both (30 of 30 and 20 of 20
in a trial mutant run), but sign-off's design check refuses a bench that
reaches inside the design (``fail bench/inside: ... bind
RM_IHPSG13_1P_512x64_c2_bm_bist``), so it was not kept. No port test was
found, and both stay listed survivors.

Fill in the extraction
----------------------

The fill timing row was tried again on s16's filled database, in a
scratch flow folder whose ``6_final.odb`` is ``6_final_filled.odb`` (912,796
fill shapes), with ``signoff run signoff/dace_dcf.toml -D flow=FOLDER
--only parasitics -j 2``::

    PASS  parasitics   3 of 3 items passed, 1072 s

Its extraction reads 783,801 wires, as does the sign-off of the database
without fill, and its three SPEF files equal s16's but for the date line.
Sign-off's extraction still leaves the fill out, so the row stays a tool
row with the own check's figure.
