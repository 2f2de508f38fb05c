Placement: update path, divider and inverter slot
=================================================

After the fetch fix (placement_fetch, commit 046455f) the placed design
missed by 1.15 ns at the slow corner. The worst paths ran from the entry mean
and the stage-16 update residual to the cross-product saturation detect in
``u_accum``, half of it an unbuffered wire from the channel to the east
column. The stage-12 normalization of the residual products (-0.42 ns) and
the ratio divider followed.

Fix 1 (commit 8a45354). The update path is not on the result path, so it took
one more cycle: the sample and running mean are copied into local registers
at edge 16, residuals and cross-product operands are registered at 17,
products at 18 and the covariance at 19, and the macro write lands at edge
20, still before the next read of the lane. The divider takes one quotient
bit per stage, and the residual products are summed a stage before their
normalization. The placed result::

    -0.656  u_inverter.slot[2]  ->  u_inverter.s1_mant_a[0]
    -0.645  u_inverter.slot[2]  ->  u_inverter.s1_mant_a[6]

The inverter's slot register fanned out through four buffers to every bit of
the request mux, whose output then crossed a long wire into the normalizers.

Fix 2 (commit 14cffbc). Each lane's pending request is normalized on its own
and the one-hot slot selects the normalized values last. The inverter left
the list of misses::

    -0.669  g_lane[1].u_lane.u_accum.cross_small[8]  ->  g_lane[1].u_lane.u_accum.product_no_18[12]
    -0.227  u_apb.req_addr[8]  ->  u_regs.ack_rdata[15]

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Violating endpoints
     - Worst path
   * - placement_fetch
     - -1.15
     - -10.7
     - 100
     - entry mean to cross-product saturation
   * - placement_update
     - -0.66
     - -9.6
     - 70
     - inverter slot select
   * - placement_inverter
     - -0.67
     - -20.4
     - 107
     - 12 by 16 update cross product

Still open. The 12 by 16 cross product of the update (``product_no_18``)
misses by 0.67 ns in one cycle. It can take two, with partial products
registered at edge 18 and the covariance moved to edge 20. Every other path
is within the -0.44 ns target, the worst being the APB read-data crossing
(-0.23 ns against its one-core-period bound). The TNS rose from -9.6 to
-20.4 ns because more of the cross-product bits miss in this placement. No
timing repair runs after placement, and hold, overflow and routing were not
measured.
