Routing: second full pass
=========================

The second pass (run pass4) rebuilds the layout on a core sized for 27%
growth over the synthesized cells (4,064.16 by 1,818.18 um, die 4,085 by
1,840 um), with the clock tree of runs/clock_tree_repeaters.rst, repair on
the global routes, and an ECO stage on the routed database. It answers the
misses of route_pass3 (runs/route_first.rst).

Repair on the global routes
---------------------------

The flow's own repair at global route is still skipped, because it took an
hour and then stopped the router (GRT-0183). The hook
``flow/scripts/grt_repair.tcl`` takes the clock tree's non-default rules off
before routing, then on the global routes buffers and sizes
(``repair_design``), repairs setup in three passes, mends hold and repairs
antennas with a 20% margin, each step followed by legalization and an
incremental global route.

The first global route with this hook (the tree with branch-point buffers,
Liberty's 2.5 ns slew limit, no hold step) ended with 0 overflow on the
first full route and a few gcells over after the incremental ones. Its
repair buffered 129 nets; setup repair then ran three passes. On a fresh
global route of that database the inverter's first stage still missed setup
by 2.2 ns, through two nets across a macro row that stayed inside the
Liberty limit behind single gates::

     4    0.279    1.745    1.288    8.592 ^ _206093_/Y (sg13g2_inv_1)
     2    0.243    3.130    2.326   12.551 ^ _207522_/Y (sg13g2_a22oi_1)
                                    -2.233   slack (VIOLATED)

and ``repair_timing`` in its 423rd move made the worst path -5.5 ns through
a net that the incremental global route laid round the macros. That database
was routed as run pass4a (below).

The hook now holds every net to 0.75 ns of slew during repair and mends hold
before the antenna repair. The run with it (pass4, commit a204467) buffered
1,266 more nets (1,430 buffers) in 15 minutes, left setup at -2.11 ns on the
global routes, and spent 49 minutes on hold repair (2,754 endpoints, worst
-1.99 ns on a scan data input, total from -616 ns to the end). It then
stopped in its closing report::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

so it wrote no database. The report after the antenna repair is removed, and
the congested guides that the incremental routes leave are accepted for the
router (``flow/scripts/guides.tcl``, see the ECO below). The full hook has
not yet run to its end.

Run pass4a: routed and signed off by groups
-------------------------------------------

Run pass4a takes pass4's first global route (above) through detailed
routing, the final views (written with the commands of the flow's final
stage, without its report), the GDS and the density fill, and then through
sign-off in groups of checks with their own output folders. The decap step
placed 5.71% of the standard-cell area (9,073 cells beside clock buffers,
5,895 in the arithmetic) before the router. Detailed routing took 68 minutes
at 8 threads, from 49,758 violations after the first iteration to 0.

The fill script's estimate leaves Metal2 at 25.0% in its emptiest window,
at the rule's minimum with nothing to spare, and every other layer inside its
window.

Sign-off on pass4a against route_pass3:

.. list-table::
   :header-rows: 1

   * - Item
     - route_pass3
     - pass4a
   * - func setup, slow corner
     - -9.32 ns, 563 endpoints
     - -6.32 ns, 727 endpoints
   * - func setup, typical corner
     - -2.06 ns
     - -0.01 ns
   * - func hold, slow corner
     - -1.24 ns, 666 endpoints
     - -4.10 ns, 1,650 endpoints
   * - shift hold, slow corner
     - -3.68 ns, 832 endpoints
     - -4.10 ns, 1,796 endpoints
   * - output hold, slow corner
     - met
     - -0.40 ns, 83 of 141 outputs
   * - slew, slow corner
     - 1,132 pins over
     - 598 pins over
   * - capacitance, slow corner
     - 404 pins over
     - 317 pins over
   * - port skew, func, slow corner
     - 0.92 ns
     - 1.43 ns
   * - port skew, shift, slow corner
     - 4.14 ns
     - 5.97 ns
   * - clock pins over 150 ps at typical
     - 4
     - 7
   * - antenna nets
     - 76
     - 63

The worst setup path runs from lane 0's macro read-data register to the
settings registers' state read-back (``u_fetch.state_rdata[50]`` to
``u_regs.state_data[50]``), -6.32 ns at the slow corner and -0.01 ns at the
typical: a long net held only to Liberty's slew limit. The hold misses are
scan data inputs (``SCD``) between registers on different gated branches:
lane 0's state-load gate (``u_fetch.u_state_load_gate``) sits 433 um from the
root buffer of its branch, and the routed net between them carries 597 fF
behind the gate's own output, so its 128 read-data registers are clocked up
to 11.4 ns late (the shift port skew of 5.97 ns is that branch). It is the
only clock gate more than 200 um from its loads in this database. The
output hold misses are the east-edge output registers, clocked before the
registers' mean arrival that the output budgets count from.

The APB delay works as intended: the APB to core shift paths no longer
lead the hold report.

Also on pass4a: utilization 53.34% (target 52 to 54%), decaps at 90.8% of
the clock buffers within 10 um, spare clusters within 151.6 um of every cell
(three clock buffers beyond 150 um), TopMetal2 lines 42 um apart, the scan
shift through all eight chains of the final netlist, and the macro pins fed
by 597 flops without asynchronous reset. Sign-off passes size, structure,
equivalence, the RTL match, crossings, gate simulation, placement, grid,
corners, parasitics, constraints, sdc and exceptions. LVS finds one short
between two of lane 0's read-data nets, ``u_fetch.odd_hi_q[3]`` and
``odd_hi_q[4]`` (pins at (1,832.64, 1,464.75) and (1,839.36, 1,464.75) um),
which route_pass3 did not have; its cause is not yet traced.

The clock-gate move (``flow/scripts/clock_gates.tcl``) was tried on pass4's
clock tree and then built into the flow's tree step. In the tree step of run
pass5 (pass4's placement, commit 6193ea8) it moved exactly that gate, by 431
um; the step ended with setup at +0.008 ns and hold at +0.05 ns on placement
parasitics, as pass4's did. No routed database has it yet.

Not yet done: the hook's hold step and 0.75 ns slew bound have not reached a
routed database (pass4 stopped as above); the clock gate placement relative
to its branch is not corrected in the flow; and the ECO below has not run on
pass4a.

ECO on the routed database
--------------------------

``flow/scripts/eco.tcl`` runs after detailed routing (``make eco``). It
removes the fillers and decaps, repairs slew, capacitance, fanout, setup and
hold, upsizes the clock drivers of registers with slow clock edges,
legalizes only the new and resized cells (every other cell is locked),
destroys the wires of the nets whose pins changed or moved, routes them
globally, repairs antennas with diodes on the routed wires, puts the decaps
and fillers back and routes the changed nets. It was developed on the
route_pass3 database, where it stopped six times (it changed 3,794 nets and
kept 117,915 cells in place):

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Change
   * - ``RSZ-0075 makeBufferedNet failed``, setup only from -7.85 to -6.34 ns
     - with extracted parasitics the resizer falls back to wire-load models
     - the resizer works on estimated wires, the extraction is read only for
       the report at the end
   * - ``DRT-1010 Unsupported non-orthogonal wire`` on four east-edge port nets
     - antenna jumpers inserted on the routed wires
     - diodes only
   * - ``EST-0104 inconsistent parasitics state``
     - fillers removed after the estimate
     - fillers removed first
   * - ``GRT-0116`` in the incremental route
     - a fresh global route in the session counts every routed net as done
       (0% usage), so its estimate holds nothing, and the incremental route
       of the changed nets then ends over capacity
     - placement estimate, no fresh global route, and the incremental route
       may end over capacity
   * - ``DRT-0352 Input route guides are congested``
     - the incremental route marks the guides of overfull gcells congested,
       with ``-allow_congestion`` too
     - ``flow/scripts/guides.tcl`` writes those guides again unmarked (3,090
       on this database) and reports the count
   * - ``DRT-1231 Pin ... does not have access point`` on five pins of cells
       the ECO did not touch (for example
       ``g_lane[2].u_lane.g_data[2].oblique[0]/SCD``)
     - not resolved: the script now destroys the wires of the nets of the
       pins that the router names and routes again, but on route_pass3 the
       second and third attempts stopped on 7 and 6 other pins, mostly scan
       data inputs beside moved or new cells
     - the ECO is kept out of the layout target (``make eco`` runs it)

With placement estimates the ECO reads the routed database of route_pass3 at
-0.02 ns, the figure after the clock tree, where sign-off reads -9.32 ns:
the estimate does not see the detours round the macro rows, so this ECO
mends slew (1,332 nets buffered to 0.75 ns), hold and the clock drivers, but
not the setup that detours cost. Those are repaired on the global routes.
