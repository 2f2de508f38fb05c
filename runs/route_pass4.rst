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

The first attempt held slew to Liberty's 2.5 ns. The inverter's first stage
still missed setup by 2.2 ns on a fresh global route, through two nets
across a macro row that stayed inside that limit behind single gates::

     4    0.279    1.745    1.288    8.592 ^ _206093_/Y (sg13g2_inv_1)
     2    0.243    3.130    2.326   12.551 ^ _207522_/Y (sg13g2_a22oi_1)
                                    -2.233   slack (VIOLATED)

and ``repair_timing`` in its 423rd move made the worst path -5.5 ns through
a net that the incremental global route laid round the macros. Repair now
holds every net to 0.75 ns of slew, which buffered 1,266 more nets (1,430
buffers) in 15 minutes.

ECO on the routed database
--------------------------

``flow/scripts/eco.tcl`` runs after detailed routing (``make eco``). It
removes the fillers and decaps, repairs slew, capacitance, fanout, setup and
hold, upsizes the clock drivers of registers with slow clock edges,
legalizes only the new and resized cells (every other cell is locked),
destroys the wires of the nets whose pins changed or moved, routes them
globally, repairs antennas with diodes on the routed wires, puts the decaps
and fillers back and routes the changed nets. It was developed on the
route_pass3 database, where it stopped six times:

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
     - not resolved in this pass
     - the ECO is kept out of the layout target

With placement estimates the ECO reads the routed database of route_pass3 at
-0.02 ns, the figure after the clock tree, where sign-off reads -9.32 ns:
the estimate does not see the detours round the macro rows, so this ECO
mends slew (1,332 nets buffered to 0.75 ns), hold and the clock drivers, but
not the setup that detours cost. Those are repaired on the global routes.
