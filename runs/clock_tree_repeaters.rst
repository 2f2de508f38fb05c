Clock tree: repeater distance and the APB delay
===============================================

The routed route_pass3 database had 5.3 ns of mean insertion delay on the
core clock, and its registers' arrivals spread from 4.7 to 7.7 ns at the slow
corner with sign-off's parasitics. Its APB flops arrived at 1.1 ns. Two
misses of sign-off follow from that: hold in shift mode, where one test clock
drives both clock ports, and the port skew of the test clock::

    hold/shift/slow_1p08V_125C fail -3.6788 ns, u_apb.req to u_regs.u_sync_req.meta; 832 of 37824 endpoints miss
    port_skew/shift/slow_1p08V_125C/test_clk fail 4.1394 ns (at most 1.2), u_apb.u_sync_ack.meta at 0.9498, mean 5.089

Repeater distance
-----------------

The clock path to a gated register showed where the insertion goes. The tree
builder puts a repeater every 100 um on the trunk, so a gate on the far side
of the die sits behind 20 to 30 buffers of 0.14 to 0.18 ns each, and the
balancing delay buffers come on top. The tree was built again on the placed
database of pass3, with everything else as in the flow, and timed with
placement parasitics at the slow corner (scratch runs, before the flow's
leaf split and repair):

.. list-table::
   :header-rows: 1

   * - Repeater distance
     - Clock buffers
     - Delay buffers
     - Register mean (ns)
     - 1st to 99th percentile (ns)
     - SRAM clock pins (ns)
     - Setup WNS (ns)
   * - 100 um (route_pass3's setting)
     - 6,372
     - 373
     - 5.25
     - 4.88 to 5.74
     - 5.16 to 5.90
     - -2.89
   * - 300 um
     - 5,032
     - 269
     - 4.06
     - 3.74 to 4.59
     - 3.92 to 4.74
     - -1.84
   * - 500 um
     - 4,853
     - 264
     - 3.75
     - 3.44 to 4.14
     - 3.66 to 4.28
     - -1.51

The flow now builds the tree with 500 um between repeaters. With 300 um, the
options ``-balance_levels`` and ``-delay_buffer_derate 0.3`` built exactly
the same tree as without them, so neither is used. The insertion delay is
still above the specification's 2.5 ns: the clock input alone takes 0.47 ns
(the port net runs 165 fF from the west edge), and most registers sit behind
a clock gate with four or five levels of its own below the top tree.

APB delay
---------

The APB tree has 84 flops and arrives about 2.7 ns before the core tree.
``flow/scripts/apb_balance.tcl`` now puts delay cells between the
``apb_clk`` port and its tree after the core tree is built, one at a time,
until the APB flops' mean arrival is within 0.15 ns of the core registers'
mean. On the 500 um tree above it took four ``sg13g2_dlygate4sd3_1`` cells,
from 1.06 to 3.65 ns against a core mean of 3.75 ns. In functional mode the
two clocks are asynchronous, and the APB port budgets count from the mean
arrival, so the delay costs nothing there.

Inverter region (not used)
--------------------------

The worst setup path of route_pass3 (-9.32 ns) runs inside the inverter,
whose request selection the placer had spread into lane 2's channel, 1.2 mm
west of the inverter and across a macro row. A region for the inverter's
registers and the cones into them, in the east column beside the middle
band, was tried on the pass3 placement. The timing-driven global placement
stopped in its buffering step::

    [CRITICAL RSZ-2008] buffering pin g_lane\[2\].u_lane.g_data\[2\].bin\[0\]$_DFF_P_/Q: wire step options empty

The region is not used. The long nets are instead repaired on the global
routes, which see the detours (``flow/scripts/grt_repair.tcl``).
