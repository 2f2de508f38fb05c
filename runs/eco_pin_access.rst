ECO on the routed database: decaps kept in place
================================================

The ECO (``make eco``, ``flow/scripts/eco.tcl``) stopped in its detailed
route on pins without access points (DRT-1231), three times in a row, on
route_pass3 (runs/route_pass4.rst). The ECO then removed every decap and
filler cell and placed new ones with the decap step before routing, so the
neighbours of many untouched cells changed. Decap cells draw Metal1 inside
them, and a new decap beside a pin can take the room of that pin's access
via.

The ECO now records every decap and filler cell before it removes them, puts
each back in its old place unless a new or moved cell stands there, and
fills the sites that stay empty only after routing, as the flow's filler step
does.

Run ecot2 (commit of this record, pass4a's routed database, 3 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - placement estimate of the routed database
     - setup -0.53 ns, hold -0.24 ns
   * - repair
     - 1 hold buffer; 4,167 nets changed, 119,266 cells kept in place
   * - decaps and fillers put back
     - 308,261, and 5,678 left out where new or moved cells stand
   * - first detailed route
     - stopped on 6 pins without access points, for example
       ``_210229_/A1`` and ``g_lane[2].u_lane.u_stat.threshold[2]/SCD``

Keeping the decaps in place did not remove the stop: the pins without
access points belong to cells that the ECO did not place, and most are scan
data inputs of flops or inputs of small gates. The run was stopped by hand
in its second attempt. The next step is to find out, on one such pin, what
changed beside it (a resized neighbour that legalization shifted by a site,
or a new buffer), and to move that neighbour rather than destroy wires.

Second look: what the stopped pins have in common
-------------------------------------------------

The ECO was taken apart on run r3's routed database (runs eco3 to eco8 at
3 threads, commits 22c94d8 to ba9db37):

- eco3 repeated the ECO of this record with a retry inside the session: the
  first route stopped on ``g_lane[2].u_lane.u_stat.threshold[2]/SCD``, the
  same pin as on pass4a, and the second attempt in the same session started
  from 86,262 markers. A detailed route that stopped leaves the router's
  state unusable, so a retry needs a new session.
- eco4 and eco5 repaired on the extracted wires. Extraction in the ECO's own
  session left non-orthogonal segments at 123 pins, which stopped the router
  (DRT-1010). The wires are now extracted in a session of their own
  (``flow/scripts/eco_extract.tcl``), and DRT-1010 did not recur.
- eco6 also put back only the decaps (fillers after routing, as in the
  flow), included the cell master in the test for a changed net, and routed
  again every net with a pin within 2 um of a new, moved or resized cell
  (7,008 nets). The router still stopped, on 23 pins.
- A database saved just before that route (own script comparing it with
  r3) shows that none of the 23 cells changed or moved, and most of their
  neighbours did not either. Every stopped pin belongs to an untouched net
  that kept its wires (mostly ``A1`` of ``sg13g2_a22oi_1`` and ``SCD`` of the
  scan flops).
- drt0: in a new session on the unchanged r3 database, four of those nets
  had their wires destroyed and were routed again with no stop.

- eco8 ran the ECO again in a new session with the nets of the 23 pins
  routed afresh. The router stopped on the same 23 pins, so the stop does
  not come from their old wires.
- eco9 allowed vias inside Metal1 pins for the ECO's route: the pin access
  then failed at its start on other cells (DRT-0073 on ``_148927_/A``).
- eco10 ran the router's pin access once more just before the route: the
  same stop (DRT-1231 on ``threshold[2]/SCD`` and others).

The stop is reproducible on the same pins in every ECO session and absent in
a new session without the ECO's changes (drt0), and none of the stopped
cells or their nets changed. Its cause inside the router's pin access was
not found.

The ECO therefore stays open (signoff/pending, ``eco_route``). ``make
layout`` runs it as a stage between routing and the final stage; when it
stops, the final stage takes the routed database as it is, the rest of the
build and sign-off run on it, and ``make signoff`` fails at its end with the
ECO's failure line. The shift-mode hold pass (``flow/scripts/eco_shift.tcl``,
-0.25 to +0.05 ns on r3's extracted wires) and the repair on the extracted
wires (-1.60 to -0.09 ns on r3 before routing, with unrouted new nets) work,
and reach the database only through that route.

Gaps beside the stopped pins
----------------------------

A comparison of the 23 cells with r3's routed database (own script) found
that several had lost a neighbour: a buffer that the repair removed
(``fanout55543`` beside ``_286574_``), or fillers that the ECO no longer put
back before routing (beside ``_272965_``). The flow's decap step fills every
gap of the rows before the first routing, so the first router never saw such
gaps. Commit cfed2e6 puts every decap and filler back and then fills the
other gaps before routing. On r3 (run eco11) its shift pass then stopped in
the placement check (DPL-0033): the placer's filler step does not see the
decaps and fillers just put back and placed its fillers over them, and an own
gap filler tried in a scratch session placed cells outside the rows. So the
ECO still stops, now in its first pass, and the final stage takes the routed
database without it. Filling the gaps with cells that the placer sees is the
next step.

With the gaps filled, and on the new build
------------------------------------------

- eco12 (commit 4131d4d, r3): the own gap filler passes the placement
  check (2,561 fillers around 319,170 decaps and fillers put back in a
  scratch session), and the shift pass and the ECO's legalization pass. The
  router still stopped on the same pins (``threshold[2]/SCD``,
  ``context_cov[2]/SCD`` and others). Gaps are not the cause either.
- s3 (``make signoff`` of commit e7b3699 on s2's routed database): the
  shift pass mended shift-mode hold from -0.19 to +0.05 ns with 27 buffers.
  On the extracted wires the ECO read setup -0.71 ns (TNS -3.46 ns) and hold
  +0.01 ns, and 412 slew, 67 capacitance and 7 fanout violations, mostly on
  clock-gate enable and scan-enable nets. repair_design (209 buffers, 327
  cells resized) and repair_timing took setup to -0.041 ns on one endpoint
  (``u_inverter.s1_mant_c[7]``) and hold to +0.051 ns. The legalization of
  the changed cells then left 168 overlaps between resized cells and their
  locked neighbours (DPL-0033), so the ECO stopped there and the final stage
  took the routed database without it.

drt1 (r3, commit 4131d4d scripts, 3 threads): a new session that did what
the ECO does around its repair (decaps and fillers out, an incremental
global route of four of the stopped pins' nets, every decap and filler put
back with the gap filler, then the detailed route) passed 20% of the
router's first iteration, where every ECO session had stopped, with no
DRT-1231. It was still routing at landing. So the stop follows from the
repair's own changes (new and resized cells, the diodes of the ECO's
antenna repair), not from the steps around it. That is where the next
attempt looks.

The two causes (run eco13)
--------------------------

eco13 (3 to 4 sessions on s2's routed database, 12 threads, scripts of the
commit that follows this record) found both stops.

Overlaps. Nearly every routed cell is FIRM. The repair resizes FIRM cells in
place, and the ECO marked only PLACED cells as movable, so the legalizer
never moved the 340 resized FIRM cells. A resized cell that grew overlapped
its right neighbour (``fanout58761``, ``sg13g2_buf_4`` at x = 2,424.96 um,
over ``fanout58760`` at 2,426.88 um, both FIRM). The ECO now makes every new
or resized cell PLACED for its legalization, locks the others, and gives each
cell its status back afterwards; the legalization is in a session of its
own (``flow/scripts/eco_route.tcl``) and checks the rows itself, freeing any
neighbour that still overlaps::

    eco: 601 new or resized cells, 1026 changed nets, 300248 decaps and fillers to put back
    eco_route: legalization round 1, 0 overlapping pairs

Pins without access points. With the overlaps gone, the router still
stopped on three pins whose nets the ECO had destroyed
(``u_regs.state_data[38]/SCD``, ``_210848_/A1``,
``g_lane[0].u_lane.u_accum.wb_word[121]/SCD``). The database saved just
before the route showed wires on those nets again. A scratch session on the
repaired database counted the nets without wires after each step::

    grw: load: 1074 nets without wire
    grw: start: 1074 nets without wire
    grw: end: 1074 nets without wire
    grw: antennas: 246 nets without wire

``repair_antennas`` on the global routes builds wires from them to measure
the ratios and leaves them on 828 of the nets to be routed. The router takes
such a net as routed, and its pins, whose wires end where a global route
ends, as pins without an access point. Every ECO session before eco13 ran
this repair just before its route. The repair on the global routes is gone
from the ECO; the routed antenna repair of the routing stage
(``flow/scripts/route_post.tcl``) runs after the ECO's route in a new
session (``flow/scripts/eco_antenna.tcl``).

Stale global routes. eco13's route then ran all 30 iterations without a
pin-access stop and ended with 47 shorts, every one between ``net58645`` and
the Metal4 and Metal5 supply straps. The repair had cut that net from a
buffer chain across the die (driver at x = 2,498 um, loads near x = 233 um)
down to two loads, one of them a new buffer at x = 1,971 um, but the net
kept its 62 stored global routes, which still ran to x = 403 um. The
database just before the route held the same 62 guides as the routed
database before the ECO. The incremental global route had routed none of
the 1,064 nets without wires: in a scratch session they had no stored route
after it, and its guide file held only the 108,341 routed nets. A plain
global route on the same database, after clearing the stored routes of the
nets without wires, routed exactly those nets (568,720 um) and stored their
routes, ``net58645`` now in 16 guides between its driver and its two loads.
The ECO's routing session now does that.

Corner parasitics. Sign-off scales the capacitance of its extraction by
corner (``*C_UNIT 1.12 PF`` in its slow SPEF, ``0.88 PF`` in its fast one),
and the flow's extraction is nominal. On s2's routed database the ECO read
-0.71 ns of setup where sign-off read -1.31 ns. The ECO's extraction is now
written once per corner with sign-off's unit (``flow/scripts/eco_spef.tcl``).
Setting the cut resistances of the technology LEF (20 ohm, against 2 ohm
in the database), as sign-off's extraction does, left the ECO's figure at
-0.71 ns, so that difference is not the cause.

The ECO on the release run's database (s4)
------------------------------------------

``make signoff`` of commit be20bcd (run s4, 12 threads) took the ECO
through every session on s2's routed database for the first time. On
sign-off's corner parasitics it read setup -1.31 ns (TNS -17.51 ns), the
figure that sign-off read on s3. The repair (234 buffers, 429 cells
resized) took it to -0.25 ns before legalization, left at
``u_inverter.s1_mant_c[7]``. The legalization left no overlap, the plain
global route gave every one of the 4,811 nets without wires a route, and the
router ran without a pin-access stop and ended with no marker::

    [INFO DRT-0199]   Number of violations = 24473.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The routed antenna repair then took 74 nets to 2 and 1 in two rounds (144
diodes, 21 and 25 minutes of routing), with no router marker. On the
extracted wires of the result, however, the ECO read worse figures than
before it::

    eco_antenna: routed database after the ECO
    worst slack max -2.32
    worst slack min -0.11
    tns max -77.77

The worst slews sit on the repair's own repeaters: ``wire60481``,
``wire60482`` and ``wire60483`` are 1x buffers whose nets span 1.0 to 1.2 mm
(half perimeter), and ``fanout60418`` drives nine pins over 1.5 mm, at up to
4.3 ns. The repair timed every net that it changed without wire, because a
changed net loses its extracted values (RSZ-0075), so it saw no load on
them. A repair that estimates the changed nets from their placement, and a
second round on the ECO's own extraction, are the next steps.

The flow now keeps the ECO's database only if setup and hold on the
extracted wires are no worse than before it (``flow/eco_accept.py``, run by
``make layout``). On s4 it rejected the ECO, the final stage took s2's
routed database, and ``make signoff`` fails at its end::

    FAIL eco_accept: the ECO made the routed database worse (setup -2.32 ns after it, -1.31 ns before); its output is removed

The check also passed a copy of the logs with the after-figures set to
-0.20 and +0.02 ns, which it kept.

Noticed: the decaps and fillers that the ECO puts back get new names
(``eco_spacer_*``), so the routed antenna repair in its session counts no
decap of the decap step and treats every decap beside a pin as a filler
when it frees room for diodes (``0 um2 of decap from the decap step`` in
its log). The own layout check counts decaps by cell, not by name.

The ECO with the changed nets estimated (s5)
--------------------------------------------

The repair now makes the placement estimate first, with each corner's
capacitance scale (1.12 slow, 0.88 fast) on the platform's wire values, and
reads the ECO's extraction over it. Unchanged nets keep their extracted
values, and the resizer estimates each net that it changes from its pins'
places. A scratch session on s2's routed database showed the difference on
the same ``repair_design``: without the estimate the new repeaters were 1x
buffers whose nets read 0.00 pF of wire, with it they were 8x buffers on
nets of 0.12 to 0.22 pF.

``make signoff`` of commit df4dbec (run s5, 12 threads, the stages up to
routing kept from s2) ran the ECO in 90 minutes. The repair inserted 299
buffers, resized 428 cells and went on to setup -0.03 ns before
legalization. The router ended with no marker, and the routed antenna
repair took 86 nets to 1 and then 0 in two rounds (166 diodes). On the
extracted wires of the result::

    eco_accept: before the ECO {'worst slack max': -1.31, 'worst slack min': 0.05, 'tns max': -17.51}
    eco_accept: after the ECO  {'worst slack max': -0.85, 'worst slack min': 0.04, 'tns max': -9.3}
    eco_accept: the ECO is kept

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - s4 (no ECO)
     - s5 (ECO kept)
   * - Setup, func and mbist, slow
     - -1.311 ns, 55 endpoints
     - -0.849 ns, 35 endpoints
   * - Hold, every mode and corner
     - -0.053 ns fast, shift removal -0.131 ns
     - met
   * - Slew over its limit, func, slow
     - 287 pins, worst 4.86 ns
     - 8 macro input pins, worst 0.718 ns against 0.595 ns
   * - Capacitance over its limit, func, slow
     - 121 pins, worst 728 fF
     - 72 macro output pins, worst 94.5 fF against 64 fF
   * - Antenna nets
     - 1
     - 0

The estimate still reads short of the routed wires: the repair saw -0.03 ns
and the routed result -0.85 ns, on the APB read path into
``u_regs.ack_rdata``. Its nets run 2 to 3 mm, and on the extracted wires
its buffers drive 0.39 and 0.60 pF. The repair resized two of them
(``place48487``, ``place46804``), and a resized cell's nets lose their
extracted values too, so the repair timed those long nets by the placement
estimate, which has no detours. The macro output pins over 64 fF
(``A_DOUT``, the read data into its registers) were over in s4 too, behind
the enable nets' larger misses. The repair mended 22 of the 93 and left
71 (the ECO's log after repair). On s5's final database the read
registers sit a median 95 um from their macro pins (Manhattan), 183 of the
864 more than 200 um and the farthest 334 um (``odd_hi_q[19]`` of lane 2),
because placement draws each one toward the logic that reads it. The
architecture puts them at the pins. Holding the read registers beside their
pins at placement, or buffers at the pins in the ECO, and a second ECO round
on its own extraction, are the next steps.

A second repair round, tried on s5
----------------------------------

The ECO's repair session (``flow/scripts/eco.tcl`` as committed) was run once
more in a scratch folder, with s5's ECO result (``6_1_fill.odb``) as its
input database and the ECO's own extraction of it (``eco_after``) as its
parasitics, 4 threads. It stops before legalization and routing, so its
figures are the repair's own view::

    eco: extracted wires of the routed database
    worst slack max -0.85
    eco: 99 new or resized cells, 241 changed nets, 300593 decaps and fillers to put back
    eco: repair on the extracted wires, before legalization
    worst slack max -0.05

It left 70 of the 72 ``A_DOUT`` pins over their capacitance limit, so
``repair_design`` does not buffer the macros' outputs there, and those need
the read registers held at their pins, or buffers put at the pins by
script. The first round's -0.03 ns became -0.85 ns once routed, so this
round's -0.05 ns is no promise of the routed figure either.
