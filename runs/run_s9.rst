Run s9: ECO repair by sizing, macro pin buffers, extraction opens
=================================================================

Run s9 is ``NUM_CORES=12 make signoff`` from a clean checkout of commit
90b1292 in a copy of run s7's build folder. The stages up to routing kept
their keys and were taken from s7; the ECO, the final stage, the fill, the
complete sign-off and the own checks ran again. It carries four changes to
the ECO, each from a line of s7's or s8's reports.

Setup repair without buffers
----------------------------

s7's worst path ran through 19 1x buffers in series (1.85 ns), which the
ECO's setup repair had stacked on one spot. Repeated on s7's routed database
in a separate session, the buffering moves put 14 buffers at one point and
six at another, timed with placement estimates of zero length::

    rebuffer59919 sg13g2_buf_1 3247814 704920
    rebuffer59920 sg13g2_buf_1 3248296 704920
    ...

The setup repair now runs with the moves ``unbuffer,sizeup,swap`` only. In
the repair's own view it reaches -0.135 ns where the buffering moves reached
-0.074 ns; after routing, s9 reads -0.144 ns against s7's -0.311 ns.

Macro input pins
----------------

The ECO upsized only buffers in front of slow macro input pins, and eight
pins driven by hold delay cells, write data flops and a NAND stayed over the
macro's 0.595 ns. The ECO now puts a 4x buffer in the row nearest each such
pin (55 in s9, legalized within 36 um of their pins). No macro input pin is
over its limit in s9.

Antenna rounds
--------------

The ECO's antenna repair may now take a third round. s9 needed two (83 nets,
then 5, then none), so the third was not used; sign-off finds no antenna
violation.

Extraction opens
----------------

``flow/spef_opens.py`` named the spare tie net that s8's parasitics check
failed on (run_s8.rst) in the extraction of s7's routed database, and the
ECO routed it again::

    eco: spare_r08_c14_high is routed again, its extracted network leaves a pin unconnected
    eco: spef_opens: 1 of 107586 nets with a pin outside the driver's network
    eco_antenna: spef_opens: 0 of 108007 nets with a pin outside the driver's network

Sign-off's parasitics check passes.

Result
------

Sign-off on the filled design::

    SIGNOFF FAIL dace_dcf (not signed off): 26 passed; failed: antenna; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The antenna group failed on its own pending row, since the row had nothing
under it::

    fail pending/*: nothing fails under the pending row dace_dcf:antenna: remove the row

The row is removed in the next commit. DRC and density, LVS, IR drop,
routing and parasitics pass on the filled design. The complete sign-off,
run again on s9's build from a clean checkout of commit 87546c6 (``signoff
run signoff/dace_dcf.toml -j 12 --out FOLDER``, without the flow and the own
checks), gives::

    SIGNOFF OPEN dace_dcf (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - s7 (s8's sign-off)
     - s9
   * - setup, slow corner, func and mbist
     - -0.311 ns, 19 endpoints, TNS -3.17 ns
     - -0.144 ns, 17 endpoints, TNS -1.09 ns
   * - hold, worst
     - +0.004 ns
     - +0.015 ns
   * - macro input pins over 0.595 ns
     - 8 (worst 0.723 ns)
     - 0
   * - other nets over slew or capacitance
     - 1 (3.079 ns, 472.7 fF)
     - the same net (3.017 ns, 462.9 fF)
   * - antenna nets
     - 1
     - 0
   * - nets extracted in two parts
     - 1
     - 0

The worst setup path has moved to lane 0's variance accumulator. Its
context register drives 247 fF of route at 0.794 ns of slew::

    2  246.7917    0.7942    0.8937    4.3914 ^ g_lane[0].u_lane.context_var_n[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                                     -0.1444   slack (VIOLATED)

A repair by sizing cannot split that net, and the repair's own view did not
see it over its 0.75 ns slew bound before routing. The inverter's divider
stage follows at -0.128 ns, now without the buffer chain.

The one net over its limits is the same as in s7. It runs from lane 0's
read data (``place52972``, a 1x buffer at y 1,465 um) to a gate in lane 1's
channel 477 um straight below. The ECO routed it again, as a net on pins
within 2 um of a changed cell, when the 15 um gap between lane 0's
``odd_lo`` and ``odd_hi`` macros had no room left, so its route goes west
over the macros on Metal5 to x 470 um, down the west column on Metal4 and
back (1,502 um of Metal5, 508 um of Metal4). Routing only the nets whose
wires meet a changed cell, or a repair of the rerouted nets after the ECO's
route, is the next step.

Own checks
----------

Every own check ran, each after its check was seen to fail on a bad
input. The layout targets fail only on the clock rows and the timing with
the fill fails at the slow corner, both on their pending rows.

=============================================  =====================  ===========
Check                                          s9                     Target
=============================================  =====================  ===========
four-state reset simulation                    pass                   pass
utilization                                    53.43%                 52 to 54%
core_clk register spread, slow (fast)          0.707 (0.379) ns       0.5 ns
core_clk insertion, slow (mean)                3.476 (3.080) ns       3.0 ns
apb_clk insertion, slow (mean)                 3.468 (3.291) ns       3.0 ns
decap share, clock buffers with a decap        163.6%, 99.2%          4%, 50%
spare distance                                 127.1 um               150 um
TopMetal2 wide-line spacing                    42 um                  5 um
scan shift, 8 chains of 1,464 to 1,465         pass                   pass
memory BIST, unit delays, slow and fast SDF    pass                   pass
timing with grounded fill, slow setup          -0.292 ns, 44 ends     0
timing with grounded fill, hold slow, fast     +0.096, +0.019 ns      0
macro pins fed by flops with async reset       none (597 flops)       none
=============================================  =====================  ===========

Fill in sign-off's extraction
-----------------------------

The 'tool:' row for the timing with the fill was tried again on s9 with
signoff 1.6d: ``signoff run signoff/dace_dcf.toml -D flow=FOLDER --only
parasitics -j 2``, where FOLDER holds s9's results with the filled database
(``6_final_filled.odb``) as ``6_final.odb``. The exported database holds the
fill (239 MB against 220 MB), and the extraction reads the same wires::

    [INFO RCX-0442] 100% of 785105 wires extracted
    [INFO RCX-0045] Extract 108017 nets, 657012 rsegs, 657012 caps, 924310 ccs

Each of the three SPEF files equals s9's sign-off SPEF of its corner once
the date line is set aside, so the row stays, with the own check's figure
beside it.
