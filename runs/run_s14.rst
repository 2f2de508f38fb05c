Run s14: make signoff of b8a709e on s13's stages
================================================

Run s14 is ``NUM_CORES=12 make signoff`` from a clean checkout of commit
b8a709e in run s13's build folder. The commits after s13's (04ffb77)
change records and documents only, so the stages from synthesis to
detailed routing kept their keys and are s13's, a full rebuild. The ECO,
the final stage, the fill, the complete sign-off and every own check ran,
as one command. It took 5 hours 25 minutes (07:16 to 12:41).

ECO
---

The ECO's repair, legalization and route repeated s13's figures exactly
(-0.09 ns in the repair's own view, 914 cells, 1,699 nets, 4,861
neighbour nets, 25,490 to 0 markers). Its antenna rounds took 64 nets to
5 and then to none::

    antenna: round 1 route took 4033 s
    antenna: round 1 done, 5 nets over the ratio, 0 router markers
    antenna: round 2 route took 2361 s
    antenna: round 2 done, 0 nets over the ratio, 0 router markers

Twenty diodes found no site beside their pins (15 and 5 in the two
rounds). The acceptance check kept the ECO::

    eco_accept: before the ECO {'worst slack max': -0.36, 'worst slack min': 0.03, 'tns max': -2.91}
    eco_accept: after the ECO  {'worst slack max': -0.07, 'worst slack min': 0.01, 'tns max': -0.37}
    eco_accept: the ECO is kept

Result
------

::

    SIGNOFF FAIL dace_dcf (not signed off): 25 passed; failed: parasitics; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock group is not applicable because the checkout had no locked copy
beside it to compare with. signoff/dace_dcf.limits.toml is the locked
file's copy.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - s9
     - s14
   * - setup, slow corner, func and mbist
     - -0.144 ns, 17 endpoints, TNS -1.09 ns
     - -0.072 ns, 15 endpoints, TNS -0.37 ns
   * - hold, worst
     - +0.015 ns
     - +0.008 ns (fast corner)
   * - macro input pins over their slew limit
     - 0
     - 2 (0.669 ns against 0.595 ns)
   * - other nets over slew or capacitance
     - 1 (3.017 ns, 462.9 fF)
     - 0
   * - antenna nets
     - 0
     - 0
   * - nets extracted in two parts
     - 0
     - 1
   * - static IR drop, VDD
     - 0.64%
     - 0.64%
   * - power
     - 105.8 mW
     - 105.8 mW

Setup. The far-load split removed s9's worst path (lane 0's context
register). The worst path is now the inverter's divider stage, then lane
0's mean accumulator::

    -0.0718 u_inverter.s2_cc_aligned[1]$_DFF_P_ -> u_inverter.s3_remainder[8]$_DFF_P_
    -0.0591 g_lane[0].u_lane.u_accum.shift_mean_n[2]$_DFF_P_ -> g_lane[0].u_lane.u_accum.mean_n_q[19]$_DFF_P_

Electrical. s9's net round the west end of the macro field is gone: the
neighbour nets kept their earlier global routes. Two macro pins are over
the macro's 0.595 ns slew limit, lane 1's ``even_hi`` and ``odd_hi``
``A_DIN[25]``, on one net (``net52292``) driven by the 8x buffer
``place52293`` at x 2,172 um. The ECO's antenna repair found no site
beside the pins and put the diode ``ANTENNA_259`` at (2,574, 1,021) um,
in the east column, so the net now has 1,527 um of wire. The diode's
placement reach is the cause.

Parasitics. Sign-off's extraction leaves one pin of the spare tie net
``spare_r08_c14_high`` outside the driver's network::

    fail slow_1p08V_125C: 1 of 108008 loaded nets have no or partial parasitics (unrouted or open?): spare_r08_c14_high

The ECO found the same net open on s13's routed database and routed it
again, and its own check after the antenna rounds named it once more::

    eco_antenna: the extracted network of spare_r08_c14_high leaves a pin unconnected

The new route reaches ``spare_r08_c14_inv1/A`` on Metal3 with two 0.42 um
jogs off the track (x 2,483.52 and 2,484.96 um, y 1,415.82 to 1,416.24
um). The extraction joins the pin's vias and the first Metal3 segment and
nothing beyond, so the break is at one of the jogs. LVS of the filled GDS
passes, so the layout connects there. Whether the extractor or the
route's encoding is at fault was not settled. In s9 the same net's route
had no such jog and extracted whole.

Own checks
----------

Every own check ran, each after its check was seen to fail on a bad
input.

=============================================  =====================  ===========
Check                                          s14                    Target
=============================================  =====================  ===========
four-state reset simulation                    pass                   pass
utilization                                    53.43%                 52 to 54%
core_clk register spread, slow (fast)          0.684 (0.370) ns       0.5 ns
core_clk insertion, slow (mean)                3.449 (3.071) ns       3.0 ns
apb_clk insertion, slow (mean)                 3.469 (3.292) ns       3.0 ns
decap share, clock buffers with a decap        163.6%, 99.2%          4%, 50%
spare distance                                 127.1 um               150 um
TopMetal2 wide-line spacing                    42 um                  5 um
scan shift, 8 chains, 11,715 flops             pass                   pass
memory BIST, unit delays, slow and fast SDF    pass                   pass
timing with grounded fill, slow setup          -0.249 ns, 42 ends     0
timing with grounded fill, hold slow (fast)    +0.074 (+0.016) ns     0
macro pins fed by flops without reset          pass (597 flops)       pass
=============================================  =====================  ===========

What is open
------------

The parasitics failure is new and is not a row that the requirements let
stand, so s14 does not meet the closure's end condition. The next steps,
not run: in the ECO's last step, route again every net that the
extraction check names, with its jogs barred or in a fresh global route,
and check it again; and hold the antenna diodes of macro input pins to
the pin's own rows, or change the net's layer instead. Both change the
ECO's key, so the next ``make signoff`` runs the ECO again (about 3.3
hours here) from s13's routed database.
