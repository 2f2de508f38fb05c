Metal2 fill in the narrow gaps
==============================

fill.py's estimate for run s3's filled GDS put the emptiest Metal2 window
(800 um, stepped by 400 um) at 24.3%, under the 25% minimum::

    [fill]   Metal2      16.2%   37.2%   24.3%   56.0%  window below minimum

The kit's density deck (``density.drc``), run on that GDS to its end, found
the same window, with one marker::

    M2Fil.h  window (2400, 400) to (3200, 1200) um  24.655%

Cause
-----

The window lies east of lane 1's threshold macro and holds mostly standard
cells. Of its 640,000 um2, the wires and their 0.42 um fill keep-out took
50.2%, the two macros that reach into it 7.3%, and 42.5% was free for fill.
The fill used a quarter of the free area. Metal2 runs vertically, so the
free space between its wires is narrow and tall, and the fill's narrow bars
lay horizontal (2.4 by 1.0 um). Such a bar fitted in 2.7% of the window and
an upright one (1.0 by 2.4 um) in 12.5%. The macros' own Metal2 is not the
limit: windows mostly over macros read about 34%.

Fix
---

Each metal now has a list of bars, each filling what the ones before it
left until the tile reaches its target. Metal2's bars stand upright: 2.0 by
5.0 um, then 1.0 by 5.0 um, then 1.0 by 2.4 um. The box sizes stay between
the kit's 1 um minimum and 5 um maximum, and the spacing to wires, to other
fill and to TRANS, the density limits and the tile targets are unchanged.
The other layers' boxes are the same as before, line for line.

Result on s3's GDS
------------------

.. list-table::
   :header-rows: 1

   * - Metal2
     - Global
     - Emptiest window
     - Fullest window
     - Density deck markers
   * - before
     - 37.2%
     - 24.3% (deck 24.655%)
     - 56.0%
     - 1 (M2Fil.h)
   * - after
     - 41.6%
     - 30.7% (deck 31.03%)
     - 60.5% (deck 60.62%)
     - 0 of 37 rules

The fill step took 3 min 38 s instead of 3 min 8 s. A Metal2-only check
with the kit's width, spacing and fill rules (M2.a, M2.b, M2Fil.a1, a2, b,
c, d), written for this test and seen to report planted errors, found no
marker on the whole filled GDS. The kit's main deck on an 800 um cut of the
window found no fill-rule marker; its M2.a and M3.a markers there lay on
the cut's edge and inside the macros that the cut sliced. The kit's
maximal deck as a whole, LVS and timing with the denser fill were not run on
this GDS; the release run's sign-off covers them.
