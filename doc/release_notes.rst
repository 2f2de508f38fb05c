dace-dcf release 1.0
====================

Release 1.0 of ``dace_dcf`` is the block as built by run s5. Run s5 is
``NUM_CORES=12 make signoff`` from a clean checkout of commit df4dbec,
followed by ``make handoff`` in the same build folder. The stages up to
detailed routing were taken from run s2, whose inputs had the same content
(the flow keys each stage on its inputs, so they were not built again).
The commits after df4dbec change records, documents, the list of open
items and one make target (the macro-pin check on the final netlist, which
now runs after an earlier check fails), so a checkout of the release commit
builds the same database.

The block is not signed off. ``signoff run signoff/dace_dcf.toml
--release`` on run s5's database gives SIGNOFF FAIL: 28 groups pass, DRC,
density, LVS and antennas among them, and slack and electrical fail, with
setup and the macro pins' limits open (see "Open items"). You can use the views
to place, power, clock and time the block in the chip, but not to tape out
the chip with it.

What the release contains
-------------------------

The repository holds the RTL and its testbench, the reference model, the
constraints for each mode, the flow scripts from synthesis to the filled
GDS with the ECO stage, the sign-off configuration and the locked limits,
the specification, the interface, the design review and the integration
notes. ``make handoff`` writes the views below into build/handoff. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Filled GDS
     - ``dace_dcf.gds``
     - assembly, chip DRC and LVS
   * - Abstract
     - ``dace_dcf.lef``
     - chip floorplan and routing, antenna checks at the pins
   * - Timing models
     - ``dace_dcf_slow_1p08V_125C.lib``, ``dace_dcf_fast_1p32V_m40C.lib``
     - chip timing in the functional mode
   * - Netlists
     - ``dace_dcf.v``, ``dace_dcf_pg.v``
     - chip timing with the block flat, chip LVS
   * - Parasitics
     - ``dace_dcf_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef``
     - flat chip timing
   * - Constraints
     - ``dace_dcf_{func,shift,mbist}.sdc``
     - block timing in each mode, standalone

The integration notes give the outline, the pins, the supply taps, the
clock insertion delays, the resets, scan and memory BIST.

Results of the release run
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result (run s5)
   * - DRC and density, filled GDS
     - clean
   * - LVS, filled GDS
     - clean
   * - Antennas
     - none
   * - Setup, func and mbist, slow corner
     - -0.849 ns on 35 endpoints (TNS -9.30 ns)
   * - Hold, every mode and corner
     - met, worst +0.033 ns
   * - Static IR drop
     - 0.65% on VDD, 0.63% on VSS
   * - Power, peak workload
     - 108.2 mW
   * - Utilization
     - 53.68%
   * - Hand-off view checks
     - every check passes, models within 6.4 ps of the block
   * - Scan shift and memory BIST on the final netlist
     - pass, with unit delays and with the routed delays of both corners for BIST; the planted fault is reported on its macro

Open items
----------

Each item is listed in signoff/pending with its figure and the attempts
made so far.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run s5)
     - Cause
   * - Setup
     - -0.849 ns at the slow corner, func and mbist, 35 endpoints
     - APB read data into ``u_regs.ack_rdata`` over nets of 2 to 3 mm; the
       constraints bound this crossing to one core period, while the
       handshake gives the held address two
   * - Macro output capacitance
     - 72 ``A_DOUT`` pins over 64 fF, worst 94.5 fF
     - read registers placed up to 334 um from their macro pins
   * - Macro input slew
     - 8 ``A_ADDR``, ``A_BIST_ADDR`` and ``A_DIN`` pins over 0.595 ns,
       worst 0.718 ns
     - 2x buffers 400 to 590 um from the address pins, and a hold delay
       cell on a write-data pin
   * - Clock spread and insertion
     - core_clk spread 0.696 ns and insertion 3.329 ns at the slow corner,
       apb_clk insertion 3.484 ns, against 0.5 and 3.0 ns
     - depth of the gated branches across the 3.9 mm die
   * - Timing with the fill
     - setup -1.080 ns at the slow corner with the fill extracted as
       grounded metal
     - the setup miss above, plus the fill's capacitance; sign-off's own
       extraction leaves the fill out
   * - Memory BIST failing address
     - not reported
     - the design keeps one sticky fail bit per macro and no address
       register

Rebuilding
----------

Check out the release commit, make ``build`` a link to an empty folder,
and run ``NUM_CORES=12 make signoff`` and then ``make handoff``. Another
thread count gives another placement and routing. On 12 threads of this
machine the flow took about 2.4 hours to the routed database (run s2), the
ECO 1.5 hours, and the final stage, fill, sign-off and the project's own
checks about 2 hours (run s5).
