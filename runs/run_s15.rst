Run s15: the touch-up stage after the ECO
=========================================

Run s14 left two misses that sign-off reports and that the requirements
do not let stand: lane 1's ``A_DIN[25]`` macro pins over their slew
limit behind an antenna diode 984 um away, and the spare tie net
``spare_r08_c14_high`` extracted in two parts. Both are in the ECO's
database, so a stage after the ECO, the touch-up
(flow/scripts/touchup.tcl), repairs them, and the stages up to the ECO
keep their keys. Run s15 is ``NUM_CORES=12 make signoff`` from clean
checkouts of the touch-up's commits in s13's build folder, in which
every stage from synthesis to the ECO kept its key (s13's stages and
s14's ECO).

Causes
------

Far diodes. The antenna repair, in the routing stage and in the ECO,
gives a diode that finds no site beside its pin the row nearest the pin
by height alone. Beside the macro field the rows at a macro pin's
height stop at the macro's halo, so the diode went to the next segment
of the same row, west of the macro field or in the east column. In s14's
ECO database 60 diodes on macro input nets lie more than 50 um from the
nearest macro input pin of their net, up to 984 um (``ANTENNA_259`` on
``net52292``, lane 1's ``A_DIN[25]``). Measuring the distance to a row
in both axes inside the antenna repair changes the routing stage's key,
and so a full rebuild; the touch-up moves the diodes instead.

The detour also delays the net's loads. An own timing run on s14's ECO
database with the ECO's extraction (``report_checks -path_delay min``
through the diodes' nets) gives lane 0's ``odd_hi`` ``A_DIN[32]`` 0.01 ns
of hold slack at the fast corner, behind an 8x buffer and 0.05 ns of
wire, against the macro's 0.28 ns hold time. A diode therefore moves only
when every pin of its net keeps at least 0.15 ns of hold slack; 15 of
the 60 stay for that reason.

Split net. The tie net's route reaches ``spare_r08_c14_inv1/A`` on
Metal3 and steps round another net's Via2 at x 2,484.48 um (net
``_012322_``) with two 0.42 um jogs off the track joined by a 1.44 um
segment one track up. The routing stage's route had the same pattern
with its first jog one track further east (5_route.odb). The touch-up
bars the two jogs and the segment between them with obstructions of
their own size for its route, and removes them before the database is
written. Segments off the layer's direction that end at a via (pin
access) are not barred. Why the extraction splits such a pattern was
not settled: the wire's encoding could not be rewritten from Python for
a test (``dbWireDecoder.getRect`` takes output arguments there).

Attempts
--------

First attempt, commit e869457 (15:55 to 16:52). The touch-up moved 45
diodes to 12 to 24 um from their pins, routed 69 neighbour nets again
and the split net with three Metal3 segments barred; the route took
2,863 s and ended with no marker. Its own checks::

    touchup: spef_opens: 0 of 108008 nets with a pin outside the driver's network
    touchup: after the touch-up: worst setup -0.0718 ns, worst hold 0.0080 ns, setup TNS -0.370 ns
    touchup: FAIL 1 nets over their antenna ratio

The net over its ratio was lane 2's ``A_DIN[36]`` (``net51559``), not a
diode's net but one routed again beside a moved diode: 207.90 against
200 on Metal4. The final stage took the ECO's database as designed; the
run was stopped there by hand, since the rest would have repeated s14.
The make log of this attempt was overwritten by the next one; the lines
above were read from it before.

Second attempt, commit f734d66 (17:04 to 18:30). Moved diodes keep 2 um
clear of the cells beside them in their row, and one antenna round puts
a diode beside each gate pin over its ratio and routes again. The first
route took 3,020 s with no marker and left one net over its ratio
(``_149010_/A``, again a neighbour net). The antenna round stopped::

    touchup: diode touchup_antenna_0 at (1944.48, 990.36) um for _149010_/A
    touchup: 6 nets on pins beside the antenna_diodes to route again
    Error: touchup.tcl, 483 invalid command name "NULL"

The round's gap fill reused the first route's filler names, so the
filler could not be created. A test run of the stage on s14's database
with the router stubbed out had skipped the first route and so did not
reach the second fill. The final stage took the ECO's database, and the
run was stopped by hand in sign-off.

Third attempt, commit d5a3258 (from 18:31). Each route's fillers are
named after it. The stage was first run on s14's database with the
router stubbed out through both routes, which then passed. The real
run repeated the second attempt's first route exactly (45 diodes moved
12 to 45 um from their pins, 89 neighbour nets, 855 markers after the
first iteration, 0 at the end, 2,956 s) and the same antenna net, and
the antenna round ended clean::

    touchup: diode touchup_antenna_0 at (1944.48, 990.36) um for _149010_/A
    touchup: route of the antenna_diodes took 2912 s
    [INFO ANT-0002] Found 0 net violations.
    touchup: spef_opens: 0 of 108008 nets with a pin outside the driver's network
    touchup: after the touch-up: worst setup -0.0718 ns, worst hold 0.0080 ns, setup TNS -0.367 ns
    touchup: PASS, database written

The ECO's report on its own extraction has 232 lines over the flow's
slew, capacitance and fanout bounds (its slew bound, 0.75 ns, is
tighter than sign-off's), the two ``A_DIN[25]`` pins among them at 0.67
against 0.60 ns; the touch-up's report has 221, and no macro pin among
them. Setup and hold are the ECO's.
The touch-up took 1 hour 48 minutes, of which the two whole-die routes
took 98 minutes.

Sign-off of the third attempt
-----------------------------

The final stage and the fill ran on the touch-up's database, and
``signoff run -j 12 --record`` started at 20:45. When this record was
written (21:05) these groups had ended::

    PASS  antenna      1 of 1 items passed, 214 s
    PASS  grid         7 of 7 items passed, 908 s
    FAIL  parasitics   3 of 4 items passed, 945 s
            fail pending/*: nothing fails under the pending row dace_dcf:parasitics: remove the row
    FAIL  electrical   28 of 29 items passed, 946 s
            fail pending/*: nothing fails under the pending row dace_dcf:electrical: remove the row
    OPEN  slack        61 of 63 items passed, 1043 s
            fail setup/func/slow_1p08V_125C: -0.071812 ns (at least 0), u_inverter.s2_cc_aligned[1]$_DFF_P_/Q to u_inverter.s3_remainder[8]$_DFF_P_/D; 15 of 29293 endpoints miss, by 0.3662 ns in all

with design, bench, size, structure, coverage, placement, equiv,
crossings, mutants and corners passing too. The parasitics and electrical
groups pass every item of their own; they fail only because their
pending rows no longer have anything under them, and the rows are
removed. Setup is s14's, and hold passes in every mode and corner.

Not run or not read: the rest of sign-off (exceptions, clocks, sdc,
macros, gatesim, power, IR, RTL, LVS, DRC, routing), its ``--record``,
and every own check. The session ended the run there. The touch-up and
final stages are stamped in s13's build folder, so the next ``make
signoff`` at this commit keeps them and runs the fill, sign-off and own
checks.
