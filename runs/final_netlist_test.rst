Memory BIST on the final netlist
================================

Memory BIST was run through the APB port on the routed netlist of run pass4a
(``6_final.v`` with its ``6_final.odb``), in a checkout of commit 11db75e with
``scripts/bist_netlist_sim.py`` and ``scripts/bist_sim.mk`` added.
Each run resets both domains, reads ID, starts the clear (TEST_CONTROL bit 1)
and polls TEST_STATUS for clear done, starts BIST (TEST_CONTROL bit 0) and
polls for BIST done, then reads TEST_STATUS and BIST_FAIL. A run passes when
BIST is done with every fail bit clear, or, with a planted fault, with exactly
the fail bit of the faulty macro set. The design keeps one sticky fail bit per
macro and has no failing-address register, so the failing word cannot be read
back and is not checked.

You run the checks with::

    make bist-sim       # wrong macro must fail, planted fault, clean run
    make bist-sim-sdf   # clean run with the routed delays of both corners

``bist-sim-sdf`` needs sign-off's parasitics (``BIST_SPEF``). For pass4a both
targets were run with ``FINAL``, ``BIST_SPEF`` and ``BIST_OUT`` set for that
run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Simulator and delays
     - Result line
     - Time
   * - planted fault checked against the wrong macro
     - Icarus, unit delay
     - ``FAIL BIST_FAIL reads 0x00000080, expected 0x00000100`` (fails as it must)
     - 20 s
   * - stuck-at-0, ``g_lane[1].u_lane.u_fetch.u_odd_lo``, word 300, bit 17
     - Icarus, unit delay
     - ``PASS memory BIST, fault run, icarus, unit delay: BIST_FAIL 0x00000080, the planted macro alone``
     - 14 s
   * - clean
     - Icarus, unit delay
     - ``PASS memory BIST, clean run, icarus, unit delay: every fail bit clear``
     - 15 s
   * - stuck-at-1, ``g_lane[2].u_lane.u_fetch.u_thr``, word 511, bit 31
     - Verilator, unit delay
     - ``PASS memory BIST, fault run, verilator, unit delay: BIST_FAIL 0x00004000, the planted macro alone``
     - 753 s, of which 723 s build
   * - clean
     - Verilator, unit delay
     - ``PASS memory BIST, clean run, verilator, unit delay: every fail bit clear``
     - 29 s
   * - clean
     - Icarus, SDF slow corner (max values)
     - ``FAIL memory BIST, clean run, icarus, SDF slow: 2 problems``
     - 84 s
   * - clean
     - Icarus, SDF fast corner (min values)
     - ``FAIL memory BIST, clean run, icarus, SDF fast: 3 problems``
     - 145 s

With unit delays the clear takes 536 core cycles and BIST 5,129, and a
planted fault sets TEST_STATUS to 0x0000000A and only its own BIST_FAIL bit.

BIST fails with the routed delays
---------------------------------

With the slow corner's delays the clear and BIST report done after 536 and
5,129 core cycles, as with unit delays, but the any-fail bit of TEST_STATUS
and all 15 fail bits read unknown. With the fast corner's delays the clear
reports done, but BIST is still busy after 800 reads (15,239 core cycles),
and the fail bits of lane 0's four state macros read unknown. The ID read and
the APB handshake work at both corners (apb_pready 5.64 ns after apb_clk at
the slow corner, 2.38 ns at the fast one). The times in the table include the
SDF (about 30 s) and the Icarus build (18 s).

At the slow corner, lane 0's ``u_fetch.bist_men_q`` takes the controller's
``bist_men`` high for one cycle at the start of the clear and low after it,
so ``u_even_lo`` sees A_BIST_MEN low at every write, no word is written, and
BIST later reads unknown data. In the unit-delay run A_BIST_MEN stays high
through the clear. OpenROAD's timer on the same database, SDC, Liberty and parasitics finds
hold violations inside the BIST controller at both corners and setup
violations at the slow one (a hold entry marked met has at least +0.18 ns):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold, slow
     - Hold, fast
     - Setup, slow
   * - ``u_mbist.bist_men`` D
     - -1.072 ns
     - -0.898 ns
     - +1.885 ns
   * - ``u_mbist.bist_ren`` D
     - -0.862 ns
     - -0.822 ns
     - +2.357 ns
   * - ``u_mbist.element[0]`` D
     - -0.511 ns
     - -0.670 ns
     - +1.521 ns
   * - ``u_mbist.bist_wen`` D
     - met
     - met
     - -0.501 ns

The worst hold path runs from ``u_mbist.stage[0]`` (clock at 4.83 ns) to
``u_mbist.bist_men`` (clock at 7.50 ns)::

   0.392    5.220 v u_mbist.stage[0]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.495    5.716 ^ _284234_/Y (sg13g2_nand3_1)
   0.210    5.925 v _287364_/Y (sg13g2_o21ai_1)
           -1.072   slack (VIOLATED)

The simulation is therefore taken to show the open routed-timing misses
rather than a fault of the test. The exact sequence from these violations to
the unknown fail bits has not been traced further.

How the delays are applied
--------------------------

The SDF of each corner is written by OpenROAD from ``6_final.odb`` with
``6_final.sdc``, that corner's standard-cell and SRAM Liberty and sign-off's
SPEF (``write_sdf``, 69 MB, about 30 s). Icarus's ``$sdf_annotate`` was
measured first. It reads an instance name with escaped dots as a hierarchy,
rejects COND expressions with ``&``, and looks up every entry by a search of
the flat scope of 120,000 instances. With the INTERCONNECT entries it had read
4.5 of the 69 MB after 6 minutes, and with the cell entries alone 0.4 of
17.9 MB after 70 s, so it was stopped. The script therefore writes a copy of
the netlist with plain names, and the SDF goes into it as follows:

- Each standard cell takes one rise and one fall delay on its output, the
  largest of its IOPATH entries at the slow corner and the smallest at the
  fast one. A flop's delay is taken from its clock pin.
- Each INTERCONNECT delay becomes a delayed net in front of its load pin
  (243,212 nets). The 141 that end at output ports and the 193 that end at
  antenna diodes, which are not in the netlist, are left out.
- Only the 15 macros stay in an SDF for ``$sdf_annotate``. Each takes the
  read delay of its worst bit (slow) or best bit (fast) from A_CLK, and the
  same from A_BIST_CLK, which is on the same net.

Timing checks run in neither simulator, so a violation shows only through
the data it corrupts. Verilator takes no SDF, so its runs use unit delays.

Models
------

The UDP file and the SRAM macro models are read where they lie in the PDK.
Run-time copies, written to the run's output folder, are made of these:

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - Reason
   * - ``sg13g2_stdcell.v``
     - specify blocks replaced by assignments of the ``delayed_*`` nets
     - Without timing checks the delayed clock and data nets of every flop,
       latch and clock gate stay undriven (Verilator), and Icarus rejects
       ``ifnone`` on the models' edge-sensitive paths.
   * - ``sg13g2_stdcell.v``, without SDF
     - 100 ps on every flop and latch output
     - See below.
   * - ``sg13g2_stdcell.v``, with SDF
     - each cell wrapped with a rise and fall delay parameter
     - Carries the SDF delays, as above.
   * - ``RM_IHPSG13_1P_core_behavioral_bm_bist.v``
     - fault hook selected by plusargs (macro, word, bit, value), and 100 ps
       on A_DOUT without SDF
     - Plants the stuck-at bit on every read of the chosen word of one
       instance. Without plusargs the hook does nothing.

Without delays from the layout, a clock that passes more buffers than the
clock of its data source arrives some simulation steps later and catches the
new data. The first Icarus run with zero delays failed on that alone:

.. list-table::
   :header-rows: 1

   * - Cell models
     - TEST_STATUS
     - BIST_FAIL
   * - zero delay in the standard cells
     - 0x0000000A
     - 0x00003D25 (8 of 15 macros)
   * - 100 ps on flop, latch and SRAM outputs
     - 0x00000002
     - 0x00000000

Run s4
------

The same runs on the final netlist of run s4 (commit 1bde4be, s2's routed
database through the final stage), with sign-off's SPEF of s4, by
``make -k scan-sim bist-sim bist-sim-sdf`` in s4's build folder. The
project's checks of ``make signoff`` stopped at the first failing one (the
clock spread and insertion of the layout targets) before these, so they
were run by hand after it; ``make signoff`` now runs every own check.

.. list-table::
   :header-rows: 1

   * - Run
     - Result line
     - Time
   * - planted fault against the wrong macro
     - ``FAIL BIST_FAIL reads 0x00000080, expected 0x00000100`` (fails as it must)
     -
   * - stuck-at fault in ``g_lane[1].u_lane.u_fetch.u_odd_lo``, Icarus, unit delay
     - ``PASS memory BIST, fault run, icarus, unit delay: BIST_FAIL 0x00000080, the planted macro alone``
     - 145 s
   * - clean, Icarus, unit delay
     - ``PASS memory BIST, clean run, icarus, unit delay: every fail bit clear``
     - 157 s
   * - clean, Icarus, SDF slow corner
     - ``PASS memory BIST, clean run, icarus, SDF slow: every fail bit clear``
     - 383 s
   * - clean, Icarus, SDF fast corner
     - ``PASS memory BIST, clean run, icarus, SDF fast: every fail bit clear``
     - 346 s
   * - broken scan chain
     - ``FAIL chain 0 is broken`` (fails as it must)
     -
   * - scan shift, Verilator, 8 chains of 1,464 to 1,465 flops
     - ``PASS scan shift: 8 chains, 11715 flops shift both patterns``
     - 318 s

Run s5 (release 1.0)
--------------------

The same runs on the final netlist of run s5 (commit df4dbec, the ECO's
routed database through the final stage), with sign-off's SPEF of s5, run by
``make signoff`` itself. The macro-pin check on the final netlist did not
run there, because make skips a recipe whose prerequisites failed (the
layout targets and the fill timing); it was run by hand on the same netlist
(``check_macro_fanin: 597 flops and 0 input ports feed macro pins``, pass),
and is now a target of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Result line
     - Time
   * - planted fault against the wrong macro
     - ``FAIL BIST_FAIL reads 0x00000080, expected 0x00000100`` (fails as it must)
     -
   * - stuck-at-0 in ``g_lane[1].u_lane.u_fetch.u_odd_lo``, word 300, bit 17, Icarus, unit delay
     - ``PASS memory BIST, fault run, icarus, unit delay: BIST_FAIL 0x00000080, the planted macro alone``
     - 164 s
   * - clean, Icarus, unit delay
     - ``PASS memory BIST, clean run, icarus, unit delay: every fail bit clear``
     - 134 s
   * - clean, Icarus, SDF slow corner
     - ``PASS memory BIST, clean run, icarus, SDF slow: every fail bit clear``
     - 372 s
   * - clean, Icarus, SDF fast corner
     - ``PASS memory BIST, clean run, icarus, SDF fast: every fail bit clear``
     - 378 s
   * - broken scan chain
     - ``FAIL chain 0 is broken`` (fails as it must)
     -
   * - scan shift, Verilator, 8 chains of 1,464 to 1,465 flops, 2 lockup latches in chains 2 and 3
     - ``PASS scan shift: 8 chains, 11715 flops shift both patterns``
     - 378 s

Not run
-------

- Fault runs with the SDF. The fault run uses unit delays only.
- The typical corner, and timing checks in any run.
- The scan shift with SDF. ``scripts/scan_shift_sim.py`` simulates with
  Verilator on models derived from Liberty, and Verilator takes no SDF.
  Moving it to Icarus with the delay copies above is more than a small
  change, so it is left as it is.
- Verilator with delays of any kind from the layout.
