Run s7: held request bound and read registers at the macro pins
===============================================================

Run s7 is ``NUM_CORES=12 make signoff`` from a clean checkout of commit
0433fb6 in an empty build folder, a full rebuild. It carries three fixes
aimed at the open rows of run s5, each from a report line of s5.

Held APB request
----------------

s5's worst setup path was the APB read data into the core::

    fail setup/func/slow_1p08V_125C: -0.84899 ns (at least 0), u_apb.req_addr[8]$_DFF_P_/Q to u_regs.ack_rdata[3]$_DFF_P_/D; 35 of 29440 endpoints miss

The constraints bounded every path between the two clocks to one core
period. The held address, write data and direction leave on the apb_clk edge
that raises ``req``, and the core loads from them only at the second core
edge after the first synchronizer stage has taken ``req`` high, so they have
two core periods less the skew within each domain. The paths from the held
request registers to core_clk are now bounded to 13.05 ns
(flow/sdc/dace_dcf_held_request.sdc), with the derivation in the
specification (Clocks). ``make formal`` proves the cycle-level half on
``dcf_regs``: two copies whose held requests may differ unless ``req`` has
been high for three cycles keep every output and register equal. It first
fails with a four-cycle window, with ``req`` free to fall after one cycle and
with the scan enable on, and runs in CI.

The first build stopped at the floorplan::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

Scan insertion replaces every flop by a new instance, so the bound's pin
list was empty when the floorplan wrote its SDC. Scan insertion now removes
the bound before the swap and applies the file again to the new registers
(flow/scripts/scan_replace.tcl). A form on the registers' output nets
(``-through``) was tried first and crashed OpenSTA in
``ExceptionThru::matches`` on s5's database, so it was not used.

Timed with the new constraints on s5's final database and sign-off's slow
parasitics (own timing run, not sign-off), the APB read path has +3.50 ns and
the worst path is lane 1's variance accumulator::

    u_regs.ack_rdata[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)   12.63    9.13    3.50 (MET)
    g_lane[1].u_lane.u_accum.var_n_q[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.92   11.13   -0.21 (VIOLATED)
    tns max -1.37

Macro read registers
--------------------

On s5's final database 72 macro output pins drove more than 64 fF, and the
read registers lay up to 334 um from their pins (median 95 um, 183 of 864
beyond 200 um), pulled toward their loads in the channel. The 864 read
registers are now found from each macro's ``A_DOUT`` nets, placed at their
pin's x in the two rows beside the macro's keep-out and held there during
global placement, then released to the legalizer
(flow/scripts/place_pre.tcl, place_global_post.tcl). In s7's placement the
farthest read register is 43 um from its pin (median 24 um).

Macro input pins
----------------

Eight macro input pins ended 0.07 to 0.12 ns over their 0.595 ns limit in s5,
after the ECO's own buffers were routed with detours. The ECO now upsizes to
8x every buffer that drives a macro input pin with more than 0.45 ns of slew
on the extracted wires (``DCF_ECO_MACRO_SLEW_NS``). On s5's final database
207 macro input pins were over 0.45 ns.

Placement to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - s2 (commit 009df41)
     - s7 (commit 0433fb6)
   * - core_clk register arrivals after the tree, placement parasitics
     - 3.04 to 3.53 ns, median 3.185 ns
     - 3.042 to 3.517 ns, median 3.165 ns
   * - global routing, resources used
     - 20.43%, no overflow
     - 20.06%, no overflow
   * - setup on the global routes, before and after repair
     - -1.09 and -1.57 ns
     - -1.02 and -0.78 ns
   * - hold on the global routes after setup repair
     - -0.15 ns
     - -0.19 ns, repaired with 95 buffers

Timed on s7's global-routing database with placement parasitics instead of
the global routes (own timing run), setup is met, worst +0.05 ns on the
inverter's divider stage (``u_inverter.s3_remainder``).

Routing and ECO
---------------

Detailed routing ended with no marker after two antenna rounds (185 diodes,
2 nets left over the ratio for the ECO's antenna step). The ECO read setup
-0.36 ns (TNS -2.91 ns) and hold +0.03 ns on the routed database with
sign-off's extraction, where s5 read -1.31 ns (TNS -17.5 ns). No macro
output pin was over its capacitance limit there, and the address pins were
still over their slew limit (worst 0.89 ns at lane 2's even_hi
``A_ADDR[2]``). Its repair (892 new or resized cells, 68 macro pin drivers
upsized to 8x, 45 left as they were because they are hold delay cells) read
-0.07 ns before legalization, and its routing ended with no marker.
Its antenna rounds then took the two nets over the ratio to one, with 206
diodes, and its acceptance check kept it::

    eco_accept: before the ECO {'worst slack max': -0.36, 'worst slack min': 0.03, 'tns max': -2.91}
    eco_accept: after the ECO  {'worst slack max': -0.31, 'worst slack min': 0.0, 'tns max': -3.17}
    eco_accept: the ECO is kept

Sign-off on the final database
------------------------------

``make signoff`` of s7 went on to the fill and the full sign-off, which
had not ended when this record was written. Sign-off's slack, electrical and
antenna groups were run on the same final database beside it
(``signoff run --only slack,electrical,antenna -j 4`` from the same checkout)::

    FAIL  antenna      0 of 1 items passed, 90 s
            fail nets: 1 nets break an antenna rule: net52289 on Metal3 at g_lane[1].u_lane.u_fetch.u_odd_hi.u_macro/A_DIN[27] (ratio 447.51, at most 200.00)
    OPEN  electrical   16 of 28 items passed, 373 s
            fail slew/func/slow_1p08V_125C: 11 pins over; worst _298481_/A_N 3.079 ns (at most 2.507), ANTENNA_20/A 3.079 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place52972/X 472.7 fF (at most 300)
    OPEN  slack        61 of 63 items passed, 375 s
            fail setup/func/slow_1p08V_125C: -0.31109 ns (at least 0), u_inverter.s2_cc_aligned[0]$_DFF_P_/Q to u_inverter.s3_remainder[8]$_DFF_P_/D; 19 of 29293 endpoints miss, by 3.171 ns in all
    figures: period_ns=8.7 setup_slack_ns=-0.31109 hold_slack_ns=0.003538

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - s5 and s6
     - s7
   * - setup, slow corner, func and mbist
     - -0.849 ns, 35 endpoints, TNS -9.30 ns (APB read path)
     - -0.311 ns, 19 endpoints, TNS -3.17 ns (inverter divider stage)
   * - hold, worst over modes and corners
     - +0.033 ns
     - +0.004 ns
   * - macro output pins over 64 fF
     - 72
     - 0
   * - macro input pins over 0.595 ns
     - 8 (worst 0.718 ns, ``A_ADDR``)
     - 8 (worst 0.723 ns, ``A_MEN``; 7 threshold ``A_DIN``)
   * - other pins over Liberty's slew or capacitance limit
     - 0
     - 3 on one net (3.079 ns, 472.7 fF)
   * - antenna nets
     - 0
     - 1

The two fixes did what they were aimed at: the APB read path meets its
bound, and no macro output pin is over its limit. What is left comes mostly
from the ECO's routing, laid after its repair. The one net over its slew and
capacitance limits runs from lane 0's state read data into lane 1's channel:
its 1x buffer (place52972, from placement) drives 2,062 um of route for
loads 477 um away, a route that the ECO laid, so no repair saw it. Of the eight
macro input pins over 0.595 ns, five threshold ``A_DIN`` pins are driven by
hold delay cells, which the ECO's upsizing leaves as they are, two by the
flops of the threshold write data (each drives both halves of the word, two
pins about 250 um apart), and lane 1's odd_hi ``A_MEN`` by a 2x NAND over
440 um to four loads. None of them is a buffer, so the ECO's upsizing did
not reach them. The setup miss sits on the inverter's divider stage, which read
+0.05 ns on placement parasitics and -0.07 ns after the ECO's repair. The
antenna net is the one that the ECO's second antenna round left over.

The worst path, read again with sign-off's slow SPEF (own timing run), runs
from ``u_inverter.s2_cc_aligned[0]`` through a chain of 19 1x buffers in
series, all within 25 um of each other, which take 1.85 ns of the path::

    0.225    5.247 v _152415_/Y (sg13g2_nand3_1)
    0.188    5.436 v rebuffer59944/X (sg13g2_buf_1)
    0.119    5.555 v rebuffer59943/X (sg13g2_buf_1)
    ...
    0.100    7.189 v rebuffer59912/X (sg13g2_buf_1)
    0.102    7.291 v place46825/X (sg13g2_buf_1)

The chain is not in the routed database before the ECO and is in the ECO's
repaired database (``5_4_eco_repair.odb``), so the ECO's repair inserted it.
Of the 413 cells that the repair added, 47 carry the ``rebuffer`` names of
the setup repair's buffering move, 41 of them 1x, the count that its log
gives as inserted buffers (``Inserted 47``).
A delay chain on a setup path points at the repair rather than at the
wires. It was not traced further in this run.

Not run in this session: the rest of sign-off on s7 (DRC, LVS, IR and the
other groups) and every own check (clock spread and insertion, fill timing,
scan and BIST on the final netlist), which ``make signoff`` runs after the
full sign-off. The next step is a repair pass on the ECO's own extraction
after its antenna rounds, limited to the nets over their limits, before the
final stage.
