Release run s5
==============

Run s5 is the release run of release 1.0. It is ``NUM_CORES=12 make
signoff`` from a clean checkout of commit df4dbec, with ``build`` linked to
a copy of run s2's build folder. The stage keys of synthesis through
routing matched those of s2 (same RTL, constraints, settings, scripts,
thread count and tools), so those stages were kept and the ECO, the final
stage, the fill, sign-off and the own checks were built. ``make handoff``
followed in the same folder, and ``signoff run signoff/dace_dcf.toml
--release -j 8 --out build/signoff_release`` in the same clone at commit
da36f42, which differs from df4dbec in records and signoff/pending only.
The ECO took 90 minutes, the final stage and the fill 20, sign-off 62
(DRC 61 of them) and the own checks 41.

ECO
---

The ECO repaired on sign-off's corner parasitics, with the nets that it
changed estimated from their pins' places (runs/eco_pin_access.rst), routed
its changes with no marker and repaired their antennas to none in two
rounds. Its acceptance check kept it::

    eco_accept: before the ECO {'worst slack max': -1.31, 'worst slack min': 0.05, 'tns max': -17.51}
    eco_accept: after the ECO  {'worst slack max': -0.85, 'worst slack min': 0.04, 'tns max': -9.3}
    eco_accept: the ECO is kept

Sign-off in make signoff
------------------------

::

    FAIL  antenna      1 of 2 items passed, 150 s
            fail pending/*: nothing fails under the pending row dace_dcf:antenna: remove the row
    OPEN  electrical   16 of 28 items passed, 467 s
    OPEN  slack        61 of 63 items passed, 475 s
    PASS  lvs          11 of 11 items passed, 1999 s
    PASS  drc          3 of 3 items passed, 3685 s
    SIGNOFF FAIL dace_dcf (not signed off): 25 passed; failed: antenna; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The antenna group failed only on the pending row of s4: the antennas
themselves were clean, and the row is removed (commit da36f42). ``lock``
read N/A because the link to the reference documents beside the clone
pointed at itself; it was mended, and ``signoff lock`` then passed in the
same clone (``LOCK PASS``), as did the release run's lock. Sign-off wrote
runs/signoff.csv (``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - s4
     - s5
   * - Setup, func and mbist, slow (ns)
     - -1.311 (55 endpoints)
     - -0.849 (35 endpoints)
   * - Hold, worst over modes and corners (ns)
     - -0.131 (shift)
     - +0.033 (fast)
   * - Slew and capacitance misses, func, slow
     - 287 and 121
     - 8 and 72 (macro pins)
   * - Antenna nets
     - 1
     - 0
   * - Cell area (um2)
     - 1,786,100
     - 1,796,490
   * - Utilization
     - 53.54%
     - 53.68%
   * - Power (mW)
     - 108.2
     - 108.2

Release verdict
---------------

``signoff run signoff/dace_dcf.toml --release -j 8 --out
build/signoff_release`` (61 minutes, at commit da36f42)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 137 s
    FAIL  electrical   16 of 28 items passed, 795 s
    FAIL  slack        61 of 63 items passed, 1081 s
    PASS  lvs          11 of 11 items passed, 3024 s
    PASS  drc          3 of 3 items passed, 3662 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL dace_dcf (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the pending rows of setup and of the
macro pins' slew and capacitance fail it. The kit's extra DRC rules were
left out, as the tool does at a release of over 10,000 cells. Every
figure of the record check lies within 2% of the runs/signoff.csv that the
make signoff run wrote.

Own checks
----------

``make signoff`` ran every own check with ``-k``: the four-state reset
simulation, the layout targets (utilization 53.68%, decap, spares at
129.2 um, TopMetal2 spacing 42 um pass; core_clk spread 0.696 ns and
insertion 3.329 ns, apb_clk insertion 3.484 ns fail at the slow corner),
the scan shift through all 8 chains, memory BIST with unit delays, with a
planted fault and with SDF at both corners (all pass, runs/final_netlist_test.rst),
and the timing with the fill (slow setup -1.080 ns, fail). make then
skipped the macro-pin check on the final netlist, because it sat in the
recipe of a target whose prerequisites had failed. It was run by hand on
the same netlist and passed, and it is now a target of its own.

Hand-off
--------

``make handoff`` passed every check: 10 of 10 view checks, each standalone
SDC read back, and both models within 6.4 ps of the block
(runs/handoff.rst).

Not run or not met
------------------

- Setup on the APB read path, the macro pins' capacitance and slew, the
  clock spread and insertion and the timing with the fill stay open, each
  in signoff/pending with its attempts.
- Scan shift with routed delays, and BIST fault runs with routed delays,
  were not run (runs/final_netlist_test.rst).
