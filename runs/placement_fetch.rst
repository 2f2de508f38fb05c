Placement: fetch and accumulator paths
======================================

The first placement of the full design (RTL at commit 966c759, flow through
detailed placement, no timing repair) missed the 8.70 ns period by up to
3.04 ns at the slow corner. The worst paths ran from the edge-0 input
register through the bin compare and about ten levels of lane-state logic to
the macros' enable pins, across the 500 um between the west-edge input
registers and the macro field::

    Startpoint: g_lane[2].u_lane.g_data[1].bin_in[3]$_DFF_P_
    Endpoint: g_lane[2].u_lane.u_fetch.u_odd_lo.u_macro/A_REN
      11.27   data arrival time
      -3.04   slack (VIOLATED)

The accumulator loops came next (``mean_o_q``, -2.2 ns), where the
first-sample select fanned out to about 75 loads inside the loop, and the
shift k came straight from the settings register in the regs block.

Fix. The bin compare moved in front of edge 0, so that it is registered with
the sample, and every other term of the fetch decision (enable, dwell and
quiet counts, lane state) is registered, leaving one AND between the flops and
the macro pins. The accumulators' first, step and load selects, the shift and
the dither masks are registered a cycle early, one copy per field. The
function is unchanged: the testbench passes every run, and a cycle-by-cycle
comparison of the old and new RTL on random stimulus (eleven seeds of about
340,000 cycles) found no difference.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack before (ns)
     - Slack after (ns)
   * - ``u_odd_lo`` A_REN
     - -3.03
     - +1.91
   * - ``u_odd_lo`` A_MEN
     - -2.87
     - +1.79
   * - ``mean_o_q`` / ``mean_n_q``
     - -2.19 / -1.62
     - -0.16 / +0.27
   * - ``var_o_q`` / ``var_n_q`` / ``cov_q``
     - -1.46 / -1.30 / -0.89
     - -0.20 / -0.12 / +0.50
   * - ``cross_large`` / ``cross_saturate``
     - -1.64 / -1.09
     - -0.57 / -1.24
   * - whole design, WNS / TNS
     - -3.03 / -368
     - -1.24 / -14

The table's figures come from one placement run of each RTL on the same flow.
The CI run of the committed design from a clean checkout (commit 046455f)
gave WNS -1.15 ns and TNS -10.7 ns, with these worst endpoints::

    -1.146  g_lane[2].u_lane.context_mean_n[4]  ->  g_lane[2].u_lane.u_accum.cross_large[12]
    -0.839  g_lane[0].u_lane.u_accum.first_residual_o  ->  g_lane[0].u_lane.u_accum.cross_saturate
    -0.418  g_lane[0].u_lane.u_stat.square_nn_outer[10]  ->  g_lane[0].u_lane.u_stat.norm_nn[16]

Still open. The target of -0.44 ns after placement is not met. The worst
remaining paths run from the entry mean and the stage-16 update residual to
the cross-product saturation detect in ``u_accum`` (-1.15 ns), where about half the delay is an
unbuffered wire of up to 3.6 mm, because the placer spreads the lane logic
over the 1,400 um wide east column while the residual's sources sit in the
channel. Next come the stage-12 product normalization (-0.42 ns), then the
inverter's first and third stages and the ratio divider (-0.14 ns and
better). The flow has no timing repair after placement yet;
a trial of the stock repair added chains of dozens of buffers. The channel is
too small for a lane's 0.3 mm2 of cells at 53% utilization, so the floorplan
needs taller channels and a narrower east column. Overflow and hold were not
measured.
