Fill keep-out around near-critical nets
=======================================

Run s16's own fill timing check (``make fill-timing``) read setup -0.247 ns
at the slow corner on 42 endpoints with the fill extracted as grounded
metal, against -0.072 ns on 15 endpoints without it. The fill is placed
0.42 um from every wire, so a near-critical net gains as much capacitance
as any other.

Cause
-----

The path to the inverter's divider stage (``u_inverter.s3_remainder[8]``),
the worst without fill, was timed on run s17's final database (the same
routes as s16) with three SPEF files: without fill, with s16's grounded
fill, and with the keep-out fill below. Both clocks arrive about 0.065 ns
later with either fill, so the clock shift cancels on this path. The data
path gains 0.130 ns with s16's fill and 0.035 ns with the keep-out::

    without fill    launch 3.165   arrival 10.995   required 10.923   slack -0.072
    s16's fill      launch 3.228   arrival 11.188   required 10.992   slack -0.196
    keep-out fill   launch 3.228   arrival 11.093   required 10.991   slack -0.102

With s16's fill the worst endpoint was lane 0's configuration clock gate
enable (``u_regs.g_lane[0].u_gate_config.u_cell_split11/GATE``, -0.25 ns).

Fix
---

``flow/scripts/fill_keepout.tcl`` runs before the fill in ``make fill`` and
``make signoff``. It extracts ``6_final.odb`` with sign-off's commands and
rules, reads the slow corner with sign-off's capacitance unit and the
functional SDC, and writes the routed wire shapes of every net whose driver
has less than 0.3 ns of setup slack. ``fill.py --keepout`` keeps its fill
2 um from those wires on their own layer and 0.5 um from them on the layers
directly above and below. Nets driven by an input port are left out,
because each input goes to a register within 100 um of its pin. The first
version also took the driver of such nets from ``get_ports -of_objects``,
and the property lookup on that port stopped openroad with a segmentation
fault, so that branch was removed.

Result on run s17's database
----------------------------

The keep-out, the fill, ``fill_odb.tcl``, ``fill_parasitics.tcl`` with the
fill as grounded metal and ``fill_timing.tcl`` at both corners were run by
hand in a scratch folder on s17's ``6_final.odb`` and ``6_final.gds``, with
2 threads each, while run s18's sign-off ran::

    keepout: setup -0.0718 ns at the slow corner without fill
    keepout: 3617 nets with less than 0.3 ns of setup slack, 22527 wire shapes, 145163 um of wire
    RESULT grounded_fill slow setup wns -0.1024 tns -0.918 failing 20 total_cap_pf 1448.829
    RESULT grounded_fill slow hold wns 0.0745 tns 0.000 failing 0 total_cap_pf 1448.829
    RESULT grounded_fill fast setup wns 3.4837 tns 0.000 failing 0 total_cap_pf 1138.365
    RESULT grounded_fill fast hold wns 0.0163 tns 0.000 failing 0 total_cap_pf 1138.365

.. list-table::
   :header-rows: 1

   * - Grounded fill
     - Slow setup WNS (ns)
     - TNS (ns)
     - Failing
     - Slow hold (ns)
     - Fast hold (ns)
     - Net capacitance (pF, 1 PF unit)
   * - none (sign-off's extraction)
     - -0.072
     - -0.366
     - 15
     - met
     - +0.008
     - 1,220.6
   * - s16's fill
     - -0.247
     - -3.884
     - 42
     - +0.074
     - +0.016
     - 1,295.2
   * - keep-out around near-critical nets
     - -0.102
     - -0.918
     - 20
     - +0.075
     - +0.016
     - 1,293.6
   * - the same and every clock net
     - -0.104
     - -0.909
     - 20
     - +0.061
     - +0.013
     - 1,283.5

The last row kept the fill clear of all 8,262 clock nets as well (376 mm
more wire). On the divider's path the launch clock then moved 0.017 ns
instead of 0.063 ns and the capture clock 0.019 ns instead of 0.068 ns, so
the slack stayed where it was, while the data path still gained 0.034 ns.
Hold lost 0.014 ns at the slow corner. The clock nets were therefore left
out of the keep-out.

fill.py's density estimate for the keep-out fill, against s18's fill of the
same GDS without it (drawn, whole die, emptiest and fullest 800 um
window)::

    keep-out   Metal2 16.1% 41.7% 30.1% 62.9%   Metal3 20.1% 39.4% 27.5% 55.7%   Metal4 15.9% 48.7% 36.3% 59.1%
    s18        Metal2 16.1% 42.1% 30.3% 62.9%   Metal3 20.1% 39.5% 27.5% 55.7%   Metal4 15.9% 46.1% 36.5% 52.2%

Every other layer is within 0.1 point of s18. The fill database held
939,049 shapes (s16: 912,796).

Not run here
------------

- The kit's DRC and density decks and LVS were not run on the scratch GDS.
  They run in the next ``make signoff``.
- The residual 0.03 ns on the worst path is left. A wider keep-out was not
  tried.
- Sign-off's own extraction still leaves the fill out (the 'tool:' row), so
  these figures come from the project's own check only.
