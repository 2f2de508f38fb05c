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
     - Branch-point buffers
     - Clock buffers
     - Clock nets over 8 loads
     - Register mean (ns)
     - 1st to 99th percentile (ns)
     - SRAM clock pins (ns)
     - Setup WNS (ns)
   * - 100 um (route_pass3's setting)
     - none
     - 6,372
     - 0
     - 5.25
     - 4.88 to 5.74
     - 5.16 to 5.90
     - -2.89
   * - 200 um
     - none
     - 5,299
     - 8, up to 32
     - 
     - 
     - 
     - -2.17
   * - 300 um
     - none
     - 5,032
     - 21, up to 32
     - 4.06
     - 3.74 to 4.59
     - 3.92 to 4.74
     - -1.84
   * - 500 um
     - none
     - 4,853
     - not counted
     - 3.75
     - 3.44 to 4.14
     - 3.66 to 4.28
     - -1.51
   * - 500 um
     - within 300 um
     - 5,663
     - 21, up to 32
     - 4.50
     - 4.10 to 4.82
     - 4.33 to 4.91
     - -2.36
   * - 500 um
     - within 200 um
     - 5,938
     - 19, up to 32
     - 4.55
     - 4.24 to 4.95
     - 4.44 to 5.05
     - -2.36
   * - 500 um (the flow's setting)
     - within 100 um
     - 6,489
     - 0
     - 4.58
     - 4.25 to 5.03
     - 4.38 to 5.15
     - -2.37

The first build with 500 um and no branch-point buffers (run pass4 at its
first clock tree) reached global routing with 42 clock buffers driving 16 or
32 loads, over the fanout limit of 8 that sign-off applies to every net::

    clkbuf_0_g_lane[0].u_lane.u_stat.stage10_clk/X      8     32    -24 (VIOLATED)

With fewer repeaters, the tree builder's branch points at the top of a gated
tree drive the whole next level. Only buffers at branch points within 100 um
kept every clock net to eight loads, so the flow uses that, at 4.6 ns of
mean insertion against 5.25 ns with the old setting. The options
``-balance_levels`` and ``-delay_buffer_derate 0.3`` built exactly the same
tree as without them at 300 um, so neither is used. The insertion delay stays
above the specification's 2.5 ns: the clock input alone takes 0.47 ns (the
port net runs 165 fF from the west edge), and most registers sit behind a
clock gate with four or five levels of its own below the top tree.

APB delay
---------

The APB tree has 84 flops and arrives about 2.7 ns before the core tree.
``flow/scripts/apb_balance.tcl`` now puts delay cells between the
``apb_clk`` port and its tree after the core tree is built, one at a time,
until the APB flops' mean arrival is within 0.15 ns of the core registers'
mean. On the 500 um tree without branch-point buffers it took four
``sg13g2_dlygate4sd3_1`` cells, from 1.06 to 3.65 ns against a core mean of
3.75 ns, and in the flow's first pass4 tree four, from 1.22 to 3.80 ns
against 3.84 ns. In functional mode the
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
