Clock-pin slew: the last buffer of each balance chain
=====================================================

Sign-off found 64 of 12,127 clock pins of run r3 over 150 ps at the typical
corner (worst 179 ps at ``u_regs.state[1]``). The earlier record put this on
the clock gates that drive up to four registers directly. That was not
checked, and it is wrong.

Every pin over the limit is driven by a 1x buffer of the leaf balance
(``flow/scripts/clock_balance.tcl``). The balance delays early leaves with a
chain of 1x buffers between the leaf driver and its registers, so the last
1x buffer drives up to eight registers. The same count on the tree stage of
r3 (``4_cts.odb``, placement parasitics, typical Liberty, own script) shows
49 pins over 150 ps, all behind ``sg13g2_buf_1``, worst 173 ps.

The last buffer of each chain is now ``sg13g2_buf_2``
(``DCF_CLOCK_BALANCE_LAST_CELL``). The other stages stay 1x, since they
drive one buffer each.

Runs at the tree stage (placement of run e1, commit after 22c94d8 with the
inverter entry array; placement parasitics, typical corner):

.. list-table::
   :header-rows: 1

   * - Run
     - Balance chain
     - Gates driving registers directly
     - Clock pins over 150 ps
     - Worst pin
   * - r3 (tree stage)
     - all 1x
     - up to 4
     - 49, all behind a 1x balance buffer
     - 173 ps
   * - e1
     - all 1x
     - up to 2
     - 99, all behind a 1x balance buffer
     - 178 ps
   * - e2
     - last 2x
     - up to 4
     - 0
     - 110 ps

e1 also shows that fewer registers on a gate without a buffer changes
nothing here, so that setting stays at four. e2 balanced 1,087 leaves with
1,636 cells, and its core_clk register arrivals at the slow corner span
3.017 to 3.510 ns (median 3.168 ns) on placement parasitics.

Not checked yet: the routed figure. Sign-off's ``clocks`` check reads the
routed and extracted tree, which e2 has not reached.
