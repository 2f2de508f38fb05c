Run s19: make signoff at 8d9886b, SIGNOFF OPEN on setup alone
=============================================================

Run s19 is ``NUM_CORES=12 make signoff`` from a clean checkout of commit
8d9886b in run s17's build folder, 05:16 to 07:27. Every stage key matched
(s13's synthesis to routing, s14's ECO, s17's touch-up and final stage),
so the one command ran the fill keep-out, the fill, sign-off with
``--record`` and every own check. The fill keep-out is new in this commit
(runs/fill_keepout.rst)::

    keepout: setup -0.0718 ns at the slow corner without fill
    keepout: 3617 nets with less than 0.3 ns of setup slack, 22527 wire shapes, 145163 um of wire
    fill: wrote 939049 fill shapes to .../6_final_filled.odb

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 4752 s
    PASS  routing      6 of 6 items passed, 5013 s
    PASS  lvs          11 of 11 items passed, 2972 s
    PASS  ir           2 of 2 items passed, 2610 s
    OPEN  slack        61 of 63 items passed, 708 s
            fail setup/func/slow_1p08V_125C: -0.071812 ns (at least 0), u_inverter.s2_cc_aligned[1]$_DFF_P_/Q to u_inverter.s3_remainder[8]$_DFF_P_/D; 15 of 29293 endpoints miss, by 0.3662 ns in all
            fail setup/mbist/slow_1p08V_125C: the same
    SIGNOFF OPEN dace_dcf (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The DRC group ran 590 KLayout rules and the density deck on the filled
GDS with no marker. The routing check found 0 violations, 0 shorts and
0 opens among 108,018 signal nets, where s16 had 17 Metal2 spacing and
19,617 min-area markers. So the touch-up's fix of commit 36b5a5c holds
through sign-off. The other groups pass as in s16: antenna (0 nets),
electrical (28 of 28), parasitics, clocks (21 of 21), gate simulation
(20 of 20), IR drop 0.636% on VDD and 0.606% on VSS, power 105.8 mW.
``--record`` wrote runs/signoff.csv, the same 19 figures as s16's.
Lock is N/A because a clean clone has no locked copy beside it.

Own checks
----------

Every own check ran after showing that it fails on its bad input. They
pass, except the three that stand on pending rows::

    PASS utilization 53.43% 52.0-54.0%
    PASS decap_share 163.58% 4.0%
    PASS spare_distance 127.1 150.0  (0 cells beyond, worst place48602)
    PASS tm2_wide_spacing 42.00 5.0
    FAIL clock_skew.core_clk.slow.flops 0.681 0.500
    FAIL clock_insertion.core_clk.slow 3.442 3.00  (mean 3.065)
    FAIL clock_insertion.apb_clk.slow 3.469 3.00  (mean 3.292)
    PASS scan shift: 8 chains, 11715 flops shift both patterns (418 s)
    PASS memory BIST, fault run, icarus, unit delay: BIST_FAIL 0x00000080, the planted macro alone (107 s)
    PASS memory BIST, clean run, icarus, SDF slow: every fail bit clear (320 s)
    PASS memory BIST, clean run, icarus, SDF fast: every fail bit clear (318 s)
    RESULT grounded_fill slow setup wns -0.1024 tns -0.918 failing 20 total_cap_pf 1448.829
    RESULT grounded_fill slow hold wns 0.0745 tns 0.000 failing 0 total_cap_pf 1448.829
    RESULT grounded_fill fast hold wns 0.0163 tns 0.000 failing 0 total_cap_pf 1138.365
    FAIL fill_timing grounded_fill slow: setup -0.102 ns
    PASS xprop: no unknown control output after reset (2 s)
    ok   every flop in front of a macro input pin has no asynchronous reset

make ends with exit status 1 because of these three own checks, each a
miss listed in signoff/pending. The memory BIST run with the routed delays
passes inside the one command for the first time (s16's stopped on the
touch-up's diode).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s16 (7841388)
     - s19 (8d9886b)
   * - Verdict
     - SIGNOFF FAIL (routing, drc; slack open)
     - SIGNOFF OPEN (slack)
   * - DRC markers, filled GDS
     - 20
     - 0
   * - Routing check markers
     - 17 spacing, 19,617 min-area, 4 NS_Metal
     - 0
   * - Setup, slow corner (ns)
     - -0.072, 15 endpoints
     - -0.072, 15 endpoints
   * - Setup with grounded fill, slow corner (ns)
     - -0.247, 42 endpoints
     - -0.102, 20 endpoints
   * - Hold (ns)
     - +0.008
     - +0.008
   * - Memory BIST, routed delays
     - failed in the script
     - pass at both corners

Not run or open
---------------

- Setup stays at -0.072 ns (pending row with its attempts), and the clock
  spread and insertion targets stay missed (pending rows).
- Sign-off's extraction leaves the fill out (the 'tool:' row); the grounded
  fill figure is the project's own. Sign-off's parasitics group, run again
  on s19's filled database, extracted the same 783,801 wires and wrote the
  same SPEF files as without the fill (runs/fill_timing.rst).
- The hand-off views were built from this run's database afterwards
  (runs/handoff.rst).
