Run s20: rebuild to the routed database, power over the workload's traffic
=========================================================================

The machine that held run s17's build folder was replaced, so no stage of
runs s13 to s19 was left. Run s20 is ``NUM_CORES=12 make layout`` from a
clean checkout of commit 3eaf420 in an empty build folder, from 19:30. Its
stages have the same inputs as s13's, and it repeated s13's figures:
setup -0.78 ns on the global routes after repair, and the same antenna
rounds::

    antenna: round 1, 57 nets, 61 gate pins within the 20% margin, worst fanout58921/A (883.09 against 200.00)
    antenna: round 1 inserted 96 diodes
    antenna: round 1 route took 2654 s
    antenna: round 1 done, 2 nets over the ratio, 0 router markers
    antenna: round 2 inserted 2 diodes

The run was stopped after the route stage, because the ECO, the touch-up
and the final stage take about 5 hours more and could not end in the time
left. The route stage's key is recorded, so the next ``make layout`` in this
build folder goes on from the ECO.

Power over the traffic
----------------------

Sign-off's power took its activity from the whole workload run until now.
That run clears every bin and writes 54 registers before it enables the
lanes, and its samples are valid in cycles 1,702 to 5,709 of 5,792, so the
lanes' gated registers and arithmetic switched at about 69% of the peak
workload's rate, and runs s3 to s19 reported a mean power rather than the
peak. The workload run now prints the times of its first and last valid
sample, and sign-off's ``[power]`` window takes them (commit c1b287c)::

    figures: ... bench_traffic_start_ns=14799 bench_traffic_end_ns=49660

A trial on s20's placed database showed the window reaching the
simulation (``+so_from_ns=14799.0 +so_to_ns=49660.0``, the APB inputs with
no toggle inside it), and the power group stopped there, as expected,
because a placed database has no routed net to extract.

On s20's route-stage database (``5_route.odb`` given to sign-off as the
final database), ``signoff run --only slack,power,ir -j 14`` gave::

    PASS  power        4 of 4 items passed, 500 s
            note: activity is counted from 14799 to 49660 ns of the run's 50386.1
    PASS  ir           2 of 2 items passed, 1789 s
    figures: power_mw=129.25 period_ns=8.7 setup_slack_ns=-0.35593 hold_slack_ns=-0.29559

    drop/VSS: 0.73542 % (at most 1.6), 8.82 mV at g_lane[1].u_lane.u_accum.u_mean_gate.u_cell_split16 (2116.3, 789.682)
    drop/VDD: 0.76975 % (at most 1.6), 9.24 mV at clkbuf_leaf_61_clock_trunk_b2_5_d3_1_net (2607.8, 128.067)

.. list-table::
   :header-rows: 1

   * - Figure
     - s19, whole run (final database)
     - s20, traffic only (routed, before the ECO)
   * - power
     - 105.8 mW
     - 129.25 mW (internal 89.69, switching 39.34, leakage 0.21; clock 53.64)
   * - IR drop, VDD
     - 0.64%
     - 0.77% (9.24 mV)
   * - IR drop, VSS
     - 0.61%
     - 0.74% (8.82 mV)

The traffic draws 22% more than the whole run's mean. The drop stays under
the 1.6% limit at the peak, so no pending row is needed. The ECO changes
about 900 cells and the touch-up adds a few diodes, so the final
database's figure is expected to be close to this one, but it was not
measured. runs/signoff.csv still holds s19's whole-run power, because only
a complete ``signoff run --record`` writes it.

The same run shows the narrowed pending row at work. Before the ECO, hold
misses at every corner (-0.098 ns fast, at the write-back data of lane 0's
macro), removal and hold miss in the shift mode, and setup is -0.356 ns as
in s13. Only setup at the slow corner is on the pending row
(``dace_dcf:slack:setup/*/slow_1p08V_125C``), so this database gives::

    SIGNOFF FAIL dace_dcf (not signed off): 2 passed; failed: slack

where the former row (``dace_dcf:slack``) would have let every timing item
stand as open. These misses are the ones that the ECO repairs (s14: hold
+0.008 ns after it).

Not run: the ECO, the touch-up, the final stage, the fill, the rest of
sign-off and the own checks. The fill-timing 'tool:' row was not tried
again, because no filled database exists; signoff is still 1.6d, the
version of the last retry.
