Run s13: full rebuild with far loads split in the ECO
=====================================================

Run s13 is ``NUM_CORES=12 make signoff`` from a clean checkout of commit
04ffb77 in an empty build folder, a full rebuild. The machine that held the
build folders of runs s7 to s12 had been replaced, so no stage could be
kept. The commit changes the ECO only, in two ways, each from a line of run
s9's reports.

Two runs before it decided nothing that is not repeated here. Run s11,
``make signoff`` of commit 0a8afeb in a copy of s9's build folder (every
stage key matched), gave::

    SIGNOFF OPEN dace_dcf (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

with s9's figures and a runs/signoff.csv equal to the committed one. Its
own checks had reached the scan shift simulation when the machine was
replaced, so they have no result, and its build folder and log went with
the machine. Run s12, ``make signoff`` of 04ffb77 in a copy of s9's build
folder, was stopped the same way in the ECO's detailed routing.

Far loads of slow drivers
-------------------------

s9's worst path starts at a context register of lane 0 that drives 247 fF at
0.794 ns of slew. A repair by sizing cannot split that net. After its setup
repair the ECO now reads the failing paths, and where a driver on one has an
edge slower than 0.4 ns, it moves the loads more than 150 um away that are
not on the path to an 8x buffer in the nearest row beside the driver, then
sizes again. On s13's routed database it split one net, the same one::

    eco: 1 far loads of g_lane[0].u_lane.context_var_n[3]$_DFF_P_/Q (-0.025 ns) moved to an 8x buffer: wire58342/A
    eco: far loads split off 1 nets

Neighbour nets in their earlier global routes
---------------------------------------------

s9's one net over its slew and capacitance limits was routed again by the
ECO as a neighbour of a changed cell, and took 2,010 um round the west end
of the macro field because the gap between two macros was full. The ECO
now routes the nets that have no wires first, and only then routes the
neighbour nets again, each inside the global route that it had, so that it
cannot take a longer way::

    eco_route: 914 new, moved or resized cells and 1699 of their nets to route again
    eco_route: 1710 nets without wires to route
    eco_route: 4861 nets on pins beside them to route again in their earlier global routes

Stages up to routing
--------------------

The flow up to routing had the same inputs as s7's, and at 12 threads it
gave the same figures: setup -0.78 ns on the global routes after repair
(s7: -0.78 ns), no overflow, and -0.36 ns with TNS -2.91 ns on the ECO's
extraction of the routed database (s7: the same). Detailed routing ended
with no marker. Its antenna rounds took 57 nets over the ratio to 2 with 98
diodes::

    antenna: round 1 inserted 96 diodes
    antenna: round 1 route took 2536 s
    antenna: round 2 inserted 2 diodes
    antenna: round 2 route took 2244 s
    antenna: 2 nets over the ratio, 0 router markers, 98 diodes added (185 in all), decap 79385 of 79480 um2 (4.496%)

Each antenna round routes the whole die again for a few hundred nets, so
the two rounds took 80 minutes of the 4.5 hours from the start of the run
to the routed database. The ECO's own antenna rounds take the last two nets.

Read on the ECO's extraction of the routed database (own timing run, slow
corner), the worst paths are lane 1's covariance product select, lane 0's
variance accumulator behind the context register, and the inverter's
divider stage::

    path -0.356 g_lane[1].u_lane.u_accum.residual_mean_n[2]$_DFF_P_/Q -> g_lane[1].u_lane.u_accum.cross_large[13]$_DFF_P_/D
    path -0.224 g_lane[0].u_lane.context_var_n[3]$_DFF_P_/Q -> g_lane[0].u_lane.u_accum.var_n_q[20]$_DFF_P_/D
    path -0.156 u_inverter.s2_cc_aligned[1]$_DFF_P_/Q -> u_inverter.s3_remainder[8]$_DFF_P_/D

The inverter's stages are clocked within 0.07 ns of each other on average
(s2 3.076 ns, s3 3.025 ns, s4 3.094 ns at the slow corner), so the
divider's miss is its logic and wire, not the tree.

ECO
---

The ECO's repair on the extracted wires::

    eco: repair on the extracted wires, before legalization
    worst slack max -0.09
    worst slack min -0.00
    tns max -0.26

The ECO's detailed routing of the changed and neighbour nets converged in
seven iterations to no marker::

    [INFO DRT-0199]   Number of violations = 25490.
    [INFO DRT-0199]   Number of violations = 2527.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Its first antenna round found 64 nets over the ratio and put in 154
diodes::

    antenna: round 1, 64 nets, 76 gate pins within the 20% margin, worst g_lane\[1\].u_lane.u_accum.u_hold_gate.u_cell_split14/SCE (2241.35 against 200.00)
    antenna: round 1 inserted 154 diodes
    antenna: 438 nets on pins beside the diodes to route again

The run was stopped in the routing of that round, so the ECO's timing on
its routed wires and its acceptance check were not reached.

What did not run
----------------

The ECO's antenna rounds, its acceptance check, the final stage, the fill,
the complete sign-off and every own check did not run. There is no sign-off
verdict from s13, and the README's figures stay those of s9. The routed
setup after the far-load split, and whether the net over its slew and
capacitance limits in s9 keeps its earlier route, are still to be read.
The stages up to routing and the ECO's repair and legalization of s13 are
the inputs that the next ``make signoff`` of this commit keeps, where its
build folder is kept.
