Run s22: rebuild to the routed database, and the ECO's order changed
====================================================================

The machine that held run s21's build folder was replaced, so no stage
was left. Run s22 is ``NUM_CORES=12 flow/run.sh cts`` and then
``NUM_CORES=12 flow/run.sh route`` from a clean checkout of commit 63fcfcf
in an empty build folder, from 06:20. Its stages to routing have the same
inputs as s21's. Synthesis to the clock tree took 48 minutes. A first
start of the global-route stage was stopped after 12 minutes, in its
global routing, to measure the diodes' loads first (below), and started
again with the same inputs.

Diodes as loads
---------------

On the clock-tree database, with placement parasitics, before and after
``flow/scripts/macro_diodes.tcl`` (a session of its own, 3 threads)::

    macro_diodes: 4740 diodes for 3876 macro input pins and 864 gate pins driven by 15 macros; distance from the pin 16.0 um mean, 31.8 um at most
    fanout_stats before diodes: 211 nets over 8 loads, 211 of them without counting diodes
    fanout_stats after diodes: 630 nets over 8 loads, 211 of them without counting diodes

Worst setup stays at 0.00 ns and worst hold falls from +0.05 to +0.03 ns.
Liberty gives the diode's pin no fanout_load, so the library's default of
1 applies, and the flow's repair counts each diode as a load against the
fanout limit of 8, while sign-off's electrical check leaves antenna diodes
aside. The diodes therefore take 419 nets over the flow's fanout limit that
sign-off does not count as over it. The repair on the global routes found
345 fanout violations and 501 slew violations and inserted 1,589 buffers
in 627 nets, in 2,650 s. This is read from the counts; which of the 627
nets were buffered only for their diodes was not traced.

Global and detailed routing
---------------------------

The global-route stage repeated s21's figures: no overflow, setup -0.740
ns after the repair's passes (-0.81 ns by the stage's report after
legalization, hold -0.17 ns before its hold repair, 104 hold buffers),
and the antenna repair before detailed routing put in 220 and 5 jumpers
and 181 and 1 diodes (s21: 225 and 182). The stage took 68 minutes.

The route stage took 74 minutes and ended with 0 markers. Its antenna
round repeated s21's::

    antenna: round 1, 57 nets, 58 gate pins within the 20% margin, worst g_lane\[0\].u_lane.u_fetch.access_bin\[6\]$_DFF_P_/D (555.03 against 200.00)
    antenna: round 1 inserted 79 diodes
    antenna: round 1 route took 1533 s
    antenna: round 1 done, 0 nets over the ratio, 0 router markers
    antenna: 0 nets over the ratio, 0 router markers, 79 diodes added (5001 in all), decap 80763 of 80806 um2 (4.566%)

The stage keys of synthesis to routing are recorded.

The ECO's order
---------------

In s21 the ECO's hold repair came before the upsizing of the clock drivers
and of the macro pins' drivers: it reached +0.051 ns, and the upsizing of
74 macro pin drivers to 8x then left -0.11 ns. Commit 549c0ba moves the
hold repair after both, adds a second pass that only puts a 4x buffer
after a cell of the hold repair that drives a slow macro pin, moves the
diodes that a moved load owns (its nearest non-diode load on the net) with
it when the ECO buffers a macro pin or splits off far loads, prints the
worst setup and hold after each step, and keeps the ECO's logs in
build/eco_failed_logs when the ECO is not kept. Tried on the clock-tree
database with the macro diodes: five macro pins buffered, each buffer's
net holding its pin and that pin's diode::

    eco: macro pin g_lane[0].u_lane.u_fetch.u_even_hi.u_macro/A_DIN[32] gets macro_pin_buffer57985 (sg13g2_buf_4) after place53063/X, with 1 diodes
    test: net net57983 pins {g_lane[0].u_lane.u_fetch.u_even_hi.u_macro/A_DIN[32](RM_IHPSG13_1P_512x64_c2_bm_bist)} macro_diode_0/A(sg13g2_antennanp) macro_pin_buffer57985/X(sg13g2_buf_4)

The ECO of commit 549c0ba was started on s22's routed database at 11:28,
12 threads. Its repair, before legalization and routing::

    eco: extracted wires of the routed database: worst slack max -0.48, min 0.05, tns max -2.52
    eco: after repair_design, worst slack max -0.476 min -0.080 ns
    eco: after the setup repair, worst slack max -0.182 min -0.080 ns
    eco: before the hold repair, 74 macro pin drivers upsized, 106 macro pins buffered
    eco: after the macro pins' first pass, worst slack max -0.182 min -0.105 ns
    eco: after the hold repair, worst slack max -0.182 min 0.051 ns (15 hold buffers)
    eco: repair on the extracted wires, before legalization: -0.18, 0.05, tns -1.02

So repair_design itself (547 slew and 13 fanout violations, 292 buffers
in 550 nets) takes hold from +0.05 to -0.080 ns, and the upsizing to
-0.105 ns; the hold repair after them ends at +0.051 ns. The ECO's
routing, antenna rounds and acceptance had not ended when the session
stopped, so its routed result is not read.
