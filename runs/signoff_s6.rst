Run s6: make signoff at one commit
==================================

Run s6 is ``NUM_CORES=12 make signoff`` from a clean checkout of commit
af6cb00, in a copy of run s5's build folder. No file that a stage reads had
changed since s5, so every stage key matched and make kept the whole build,
ECO and final stage included. The run then drew the fill again, ran the
complete sign-off with ``--record``, and ran every own check. It took 2 hours
(11:25 to 13:27), mostly sign-off (75 minutes) and the own checks.

Its purpose is the one-command result at a single commit that s5 missed:
s5's sign-off printed SIGNOFF FAIL only because signoff/pending still held a
row for the antennas, which were clean, and its ``lock`` read N/A because the
locked limits were not linked beside its clone.

Sign-off
--------

::

    SIGNOFF OPEN dace_dcf (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``lock`` passed (2 of 2). ``slack`` and ``electrical`` failed on the rows of
signoff/pending, with s5's figures: setup -0.849 ns at the slow corner on 35
endpoints (TNS -9.295 ns), 72 macro output pins over 64 fF and 8 macro input
pins over 0.595 ns. Every other group passed, antenna, DRC and LVS on the
filled GDS among them. ``record`` is not applicable in a run that writes the
record. Of the 107 figures in the report, 105 equal s5's. The two others are
the simulation time and the control-logic mutant score, 95% (19 of 20)
against s5's 100%.

The mutant check passed its bars in s6 and in CI, with two survivors:

- ``rtl/dcf_mbist.sv:94``, ``u_mbist.bist_ren`` stuck at 1 (also in s5).
- ``rtl/dcf_lane_fetch.sv:201``, lane 1's ``fetch_even`` stuck at 1 in
  ``even_ren``. This one was not drawn as a survivor in s5.

Both only raise a macro's read enable in cycles that write it. The kit's
macro model then writes through, so the read data take the written word, and
no register takes read data in those cycles (the fetch registers load only
after a fetch, the BIST collars only after a BIST read). Reading the RTL and
the kit's model found no way for a test at the ports to see either change, so
no test was added and both stay listed as surviving mutants. Sign-off's own
analysis of reads that no output uses did not settle them.

Own checks
----------

::

    PASS utilization 53.68% 52.0-54.0%
    PASS spare_distance 129.2 150.0  (0 cells beyond, worst g_lane\[1\].u_lane.u_fetch.u_thr_load_gate.u_cell_enable552)
    FAIL clock_skew.core_clk.slow.flops 0.696 0.500
    FAIL clock_insertion.core_clk.slow 3.329 3.00  (mean 2.961)
    FAIL clock_insertion.apb_clk.slow 3.484 3.00  (mean 3.268)
    PASS scan shift: 8 chains, 11715 flops shift both patterns (393 s)
    PASS memory BIST, fault run, icarus, unit delay: BIST_FAIL 0x00000080, the planted macro alone (143 s)
    PASS memory BIST, clean run, icarus, SDF slow: every fail bit clear (368 s)
    PASS memory BIST, clean run, icarus, SDF fast: every fail bit clear (339 s)
    FAIL fill_timing grounded_fill slow: setup -1.080 ns
    PASS fill_timing grounded_fill fast: setup and hold met
    ok   every flop in front of a macro input pin has no asynchronous reset

Each failure is a row of signoff/pending: ``clock_spread_ns``,
``clock_insertion_ns`` and ``fill_timing``. The macro-pin reset check ran
from make this time. ``make signoff`` ended with status 1, as it must while
an own check fails. Every check that fails is one that signoff/pending
lists, and the runs table and README take their figures from this run.
