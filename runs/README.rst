Runs
====

Each run that decided something has a short record beside this table. WNS
and TNS are setup slack at the slow corner in the func mode: after detailed
placement they are read with ideal clocks and no repair, after the clock tree
with propagated clocks and placement parasitics, after global routing with
its parasitics. Hold from the clock tree on is the worst over the slow and
fast corners, as the flow's repair reads it, except where a row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - first_synthesis
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,059,255
   * - placement_first (RTL at commit 966c759)
     - placement
     - -3.04
     - -368
     - not run
     - not run
     - not run
     - not recorded
   * - placement_fetch (commit 046455f, CI run from a clean checkout)
     - placement
     - -1.15
     - -10.7
     - not run
     - not run
     - not run
     - 1,450,010
   * - placement_update (commit 8a45354, CI run from a clean checkout)
     - placement
     - -0.66
     - -9.6
     - not run
     - not run
     - not run
     - 1,504,606
   * - placement_inverter (commit 14cffbc, CI run from a clean checkout)
     - placement
     - -0.67
     - -20.4
     - not run
     - not run
     - not run
     - 1,528,670
   * - placement_split (commit 9c1d390)
     - placement
     - -1.35
     - -11.7
     - not run
     - not run
     - not run
     - not recorded
   * - cts_trials 1 to 3 (placement of commit 14cffbc)
     - clock tree
     - -0.05 to 0.00 (flow's view)
     - 
     - -0.83 to +0.01
     - not run
     - not run
     - not recorded
   * - cts_split (commit 9c1d390, 170 um channels, 16x tree)
     - clock tree
     - -1.61
     - -21.0
     - +0.04 (slow corner only)
     - not run
     - not run
     - utilization 57.7%
   * - cts_fix (commit 6221d10, rebuffer chains removed, spares)
     - clock tree
     - -0.30
     - -1.43
     - +0.05 (slow corner only)
     - not run
     - not run
     - utilization 58.2%
   * - grt_170 (cts_fix, stopped in the router's extra iterations)
     - global route
     - not read
     - 
     - 
     - 755 gcells after 20 iterations
     - not run
     - 
   * - pass3 (commit d9464ad, 210 um channels, 8x tree)
     - clock tree
     - -0.02
     - -0.03
     - +0.05 (slow corner only)
     - 19 at global route
     - see below
     - utilization 51.7%
   * - route_pass3 (commit e58e70c, routed and extracted, sign-off parasitics)
     - detailed route, GDS, fill
     - -9.32
     - -549
     - -1.24 func, -3.68 shift (slow corner)
     - 0
     - 0 router markers; 76 antenna nets
     - utilization 51.7%

   * - cts_repeaters (pass3 placement, scratch builds of the tree)
     - clock tree
     - -2.89 to -1.51 (before repair)
     - 
     - 
     - not run
     - not run
     - 4,853 to 6,489 clock buffers
   * - pass4 (commit d44627b, growth 1.27, 500 um repeaters)
     - global route
     - +0.004 after the tree; -5.34 at global route
     - 
     - +0.05 after the tree; -2.09 at global route
     - 0
     - not run
     - utilization 49.0% placed
   * - pass4 (commit a204467, branch-point buffers, 0.75 ns slew in repair)
     - global route
     - +0.008 after the tree; -2.11 at global route
     - -300.6
     - +0.05 after the tree
     - 0 (incremental routes a few gcells over)
     - not run
     - 
   * - pass5 (commit 6193ea8, clock gate moved to its branch, pass4's placement)
     - clock tree
     - +0.008
     - 0
     - +0.05
     - not run
     - not run
     - 
   * - pass4a (pass4's first global route with branch-point buffers, routed; sign-off parasitics)
     - detailed route, GDS, fill, sign-off by groups
     - -6.32
     - -585.6
     - -4.10 func and shift (slow corner)
     - 0 on the full route
     - 0 router markers; 63 antenna nets; LVS one short
     - utilization 53.34%
   * - p6 (commit bf65acb, pass5's placement; tree stage only)
     - clock tree
     - tree stage: register spread 1.04 ns slow, insertion 4.44 ns
     - 
     - +0.05 after repair, 173 hold buffers
     - not run
     - not run
     - utilization 53.34%
   * - p9 (commit f7b816b options, pass5's placement; tree stage only)
     - clock tree
     - tree stage: register spread 0.44 ns slow, insertion 3.35 ns
     - 
     - +0.05 after repair, 577 hold buffers
     - not run
     - not run
     - utilization 51.57%
   * - r2 (clean checkout of commit 11db75e, ``make signoff``)
     - global route, stopped in hold repair
     - -0.75
     - 
     - -0.87, 1,216 endpoints, repair not converging
     - 0
     - not run
     - not read
   * - r3 (r2's placement, commit 89fa4fa defaults from tie sharing on; sign-off parasitics)
     - detailed route, final stage, fill, sign-off by groups
     - -2.28
     - -26.6
     - -0.10 (fast), 21 endpoints
     - 0
     - 0 router markers; 84 antenna nets
     - utilization 51.36%
   * - r5 (clean checkout of commit f7b816b with the 3,931.20 um core and the r3 settings)
     - global route with the repair hook (96 minutes)
     - -0.89
     - 
     - -0.017, one macro data input left within the margin
     - 0
     - not run; 0 antenna nets after the repair
     - utilization 52.49% after the tree
   * - r6 (r5's placement, commit 6d378c3: enable buffers for the split gates; tree stage only)
     - clock tree
     - tree stage: 5 gate enable pins over 0.75 ns of slew, against 3,490 in r5
     - 
     - +0.05 after repair, 616 hold buffers
     - not run
     - not run
     - not read
   * - e1 (r5's synthesis and floorplan, commit e3d5818 scripts: inverter entry array; gates drive up to two registers directly)
     - global routing
     - -0.67 after the hook (-2.59 before it)
     - not read
     - none left (25 buffers)
     - 0
     - not run
     - not read
   * - e2 (e1's placement, commit b4825f2: balance chains end in a 2x buffer)
     - clock tree
     - tree stage: no clock pin over 150 ps at typical (e1: 99)
     - 
     - not read
     - not run
     - not run
     - not read
   * - s2 (clean checkout of commit 009df41, ``NUM_CORES=12 make signoff``)
     - detailed routing with two antenna rounds
     - -1.57 after the hook (-1.09 before it)
     - -199.6
     - none left (128 buffers)
     - 0
     - router markers read in the route log
     - not read
   * - s3 (clean checkout of commit e7b3699 in s2's build folder, ``NUM_CORES=12 make signoff``; stages to routing kept)
     - ECO stopped (DPL-0033), final stage, fill, sign-off running at landing
     - sign-off func -1.31 (slow, APB read into the core)
     - 
     - -0.053 fast; shift -0.131
     - 0
     - sign-off DRC not ended
     - not read
   * - eco3 to eco12 (run r3's routed database, 3 threads)
     - ECO trials
     - -1.60 on r3's extracted wires, -0.09 after repair before routing
     - 
     - shift mode -0.25 to +0.05
     - 
     - stopped before or in routing (runs/eco_pin_access.rst)
     - 
   * - eco13 (s2's routed database, 12 threads; commits 228f34c to bcf783b)
     - ECO trials: legalization, pin access, global routes
     - -0.71 nominal extraction, -0.04 after repair before routing
     - 
     - shift mode -0.19 to +0.05
     - 
     - 47 shorts on one net with stale global routes (runs/eco_pin_access.rst)
     - 
   * - s4 (clean checkout of commit 1bde4be in s2's build folder, ``NUM_CORES=12 make signoff``; stages to routing kept)
     - ECO routed (0 markers) and rejected by its acceptance check, final stage on s2's routed database, fill, sign-off, own checks
     - ECO: -1.31 before it, -0.25 after repair, -2.32 routed; sign-off func -1.31 (slow)
     - ECO: -17.5 before, -77.8 routed
     - -0.053 fast; shift -0.131
     - 0
     - 0 (sign-off drc, filled GDS)
     - 1,786,100 (sign-off)
   * - s5, release 1.0 (clean checkout of commit df4dbec in a copy of s2's build folder, ``NUM_CORES=12 make signoff``; stages to routing kept)
     - ECO routed (0 markers, 0 antenna nets) and kept, final stage, fill, sign-off, own checks, ``make handoff``, ``signoff run --release``
     - ECO: -1.31 before it, -0.03 after repair, -0.85 routed; sign-off func -0.849 (slow)
     - ECO: -17.5 before, -9.3 routed; sign-off -9.30
     - +0.033 (fast), every mode
     - 0
     - 0 (sign-off drc, filled GDS)
     - 1,796,490 (sign-off)
   * - s6 (clean checkout of commit af6cb00 in a copy of s5's build folder, ``NUM_CORES=12 make signoff``; every stage kept)
     - fill, sign-off (SIGNOFF OPEN, slack and electrical on their pending rows), own checks
     - sign-off func -0.849 (slow)
     - sign-off -9.30
     - +0.033 (fast), every mode
     - 0
     - 0 (sign-off drc, filled GDS)
     - 1,796,490 (sign-off)
   * - s7 (clean checkout of commit 0433fb6, empty build folder, ``NUM_CORES=12 make signoff``; full rebuild)
     - ECO routed (0 markers, 1 antenna net) and kept, final stage; sign-off's slack, electrical and antenna groups on the final database; full sign-off and own checks not ended
     - global routes -0.78 after repair; ECO: -0.36 before it, -0.07 after repair, -0.31 routed; sign-off func -0.311 (slow)
     - ECO: -2.91 before, -3.17 routed; sign-off -3.17
     - +0.004 (sign-off)
     - 0
     - 0 (ECO route)
     - not read
   * - s8 (clean checkout of commit 5cc546e in a copy of s7's build folder, ``NUM_CORES=12 make signoff``; every stage kept)
     - fill, 19 sign-off groups (parasitics failed on one net), own checks up to the memory BIST; sign-off stopped by the machine's memory
     - sign-off func -0.311 (slow)
     - sign-off -3.17
     - +0.004 (sign-off)
     - 0
     - not run
     - not read
   * - s9 (clean checkout of commit 90b1292 in a copy of s7's build folder, ``NUM_CORES=12 make signoff``; stages to routing kept, ECO again)
     - ECO routed (0 markers, 0 antenna nets) and kept, final stage, fill, sign-off (SIGNOFF FAIL on a stale pending row; slack and electrical open), own checks
     - ECO: -0.36 before it, -0.14 after repair, -0.14 routed; sign-off func -0.144 (slow)
     - ECO: -2.91 before, -1.09 routed; sign-off -1.09
     - +0.015 (sign-off), every mode
     - 0
     - 0 (sign-off drc, filled GDS)
     - 1,778,680 (sign-off)
   * - s11 (clean checkout of commit 0a8afeb in a copy of s9's build folder, ``NUM_CORES=12 make signoff``; every stage kept)
     - fill, sign-off (SIGNOFF OPEN, slack and electrical open), own checks stopped at the scan shift simulation when the machine was replaced
     - sign-off func -0.144 (slow)
     - sign-off -1.09
     - +0.015 (sign-off)
     - 0
     - 0 (sign-off drc, filled GDS)
     - as s9
   * - s12 (clean checkout of commit 04ffb77 in a copy of s9's build folder, ``NUM_CORES=12 make signoff``; stages to routing kept)
     - ECO detailed routing, stopped when the machine was replaced
     - not read (the log went with the machine)
     - not read
     - not read
     - 0
     - not read
     - not read
   * - s13 (clean checkout of commit 04ffb77, empty build folder, ``NUM_CORES=12 make signoff``; full rebuild)
     - ECO routed (0 markers), stopped in its first antenna round
     - global routes -0.78 after repair; ECO: -0.36 before it, -0.09 after repair; routed after the ECO not read
     - ECO: -2.91 before, -0.26 after repair
     - ECO repair -0.00
     - 0
     - 0 (route stage)
     - not read
   * - s14 (clean checkout of commit b8a709e in s13's build folder, ``NUM_CORES=12 make signoff``; stages to routing kept from s13)
     - sign-off and own checks: SIGNOFF FAIL (parasitics failed; slack, electrical open)
     - -0.072 (sign-off, slow corner)
     - -0.37
     - +0.008
     - 0 (s13's global routes)
     - 0 (ECO route and antenna rounds)
     - not read
   * - s15 (clean checkouts of e869457, f734d66 and d5a3258 in s13's build folder, ``NUM_CORES=12 make signoff``; stages to the ECO kept from s13 and s14)
     - touch-up passed (third attempt); sign-off's antenna, parasitics, electrical and slack read, the rest stopped
     - -0.072 (sign-off, slow corner)
     - -0.37
     - +0.008
     - 0 (s13's global routes)
     - 0 (touch-up routes)
     - not read
   * - s16 (clean checkout of commit 7841388 in s13's build folder, ``NUM_CORES=12 make signoff``; every stage kept from s13, s14 and s15)
     - fill, sign-off and own checks: SIGNOFF FAIL (routing, drc failed; slack open)
     - -0.072 (sign-off, slow corner)
     - -0.37
     - +0.008
     - 0 (s13's global routes)
     - 20 (sign-off drc, filled GDS: Metal2 and Metal3 width and notch at corners of wires ordered by the touch-up's extraction)
     - 1,778,680 (sign-off)
   * - s17 (clean checkout of commit 36b5a5c in a copy of s13's build folder, ``NUM_CORES=12 make signoff``; stages to the ECO kept)
     - touch-up passed again; sign-off read to LVS, stopped in its density deck and routing check
     - -0.072 (sign-off, slow corner)
     - -0.37
     - +0.008
     - 0 (s13's global routes)
     - 0 (sign-off's back-end, front-end and well DRC reports on the filled GDS; density not read)
     - not read
   * - s18 (clean checkout of commit d27a3de in s17's build folder, ``NUM_CORES=12 make signoff``; every stage kept)
     - sign-off read to LVS (all pass, slack open), stopped for the fill keep-out
     - -0.072 (sign-off, slow corner)
     - -0.37
     - +0.008
     - 0 (s13's global routes)
     - not read
     - not read
   * - s19 (clean checkout of commit 8d9886b in s17's build folder, ``NUM_CORES=12 make signoff``; every stage kept)
     - fill keep-out, fill, sign-off and own checks: SIGNOFF OPEN (slack open); own checks fail only on their pending rows
     - -0.072 (sign-off, slow corner); -0.102 with grounded fill
     - -0.37
     - +0.008
     - 0 (s13's global routes)
     - 0 (sign-off drc and routing, filled GDS)
     - 1,778,655 (sign-off)
   * - s20 (clean checkout of commit 3eaf420, empty build folder after the machine was replaced, ``NUM_CORES=12 make layout``; stopped after the route stage)
     - routed (route stage); sign-off's slack, power and IR on that database with the traffic window of c1b287c: power 129.25 mW, IR 0.77%
     - global routes -0.78 after repair; -0.356 (sign-off, slow corner, before the ECO)
     - not read
     - -0.098 (sign-off, fast corner, before the ECO)
     - 0
     - 0 (router markers after the antenna rounds)
     - not read
   * - s21 (clean checkout of commit c267f72, ``NUM_CORES=12 make layout``; macro diodes from global routing on)
     - ECO run and discarded by eco_accept (hold -0.09 after it); GDS antenna check on the route stage's database
     - global routes -0.740 after repair; -0.48 before the ECO, -0.22 after it (ECO's extraction)
     - -2.52 before the ECO, -1.52 after it
     - +0.05 before the ECO, -0.09 after it
     - 0
     - 0 (router markers after the antenna round)
     - not read
   * - s22 (clean checkout of commit 63fcfcf, empty build folder after the machine was replaced, ``NUM_CORES=12 flow/run.sh route``; then the ECO of 549c0ba)
     - routed (route stage); the ECO not ended at the record
     - global routes -0.740 after repair
     - not read
     - -0.17 on the global routes before their hold repair
     - 0
     - 0 (router markers after the antenna round)
     - not read

The records:

- ``first_synthesis.rst``: cells per unit, and why ``LANES`` stays 3.
- ``placement_fetch.rst``: the fetch and accumulator paths after the first
  placement, and the RTL changes that followed.

- ``placement_update.rst``: the update path, the divider, the product
  normalization and the inverter's slot select.
- ``placement_split.rst``: the update product over two cycles, and the placed
  design with its clock tree within 5% of the period.
- ``clock_tree_first.rst``: gate clustering, leaf buffers, rebuffer chains,
  and the tree's area.

- ``route_first.rst``: the first full pass through global and detailed
  routing, the stops on the way, and what sign-off found on the routed
  database.
- ``clock_tree_repeaters.rst``: repeater distance, branch-point buffers and
  the APB clock delay for scan test.
- ``route_pass4.rst``: the second full pass, repair on the global routes and
  the ECO stage.
- ``clock_tree_split.rst``: clock port buffers, clock gates split by location
  and by load count, a planned trunk to 24 taps and leaf balance, judged at
  the tree stage.
- ``lvs_short.rst``: pass4a's LVS short, two legal Via1 cuts that the kit's
  Magic reader merges, and the wider cut spacing between nets.
- ``final_netlist_test.rst``: memory BIST through APB on pass4a's routed
  netlist, with unit delays and with the routed delays of both corners.
- ``fill_timing.rst``: the metal fill in the database, and what it does to
  timing when extracted.
- ``eco_pin_access.rst``: the ECO with the decaps kept in place, still
  stopped by pins without access points.
- ``antenna_post_route.rst``: antenna repair after detailed routing with room
  taken from decaps and fillers.
- ``route_pass5.rst``: the third pass, the split-gate tree against the trunk
  with balanced leaves, routed and signed off by groups (r3).
- ``placement_inverter_entry.rst``: the inverter's request registers held
  beside its first stage, with placement pictures coloured by unit (e1).
- ``clock_leaf_slew.rst``: clock-pin slew from the 1x buffer that ended each
  balance chain (e2).
- ``handoff.rst``: the hand-off views of runs s4, s5 and s19 and their checks.
- ``release_s5.rst``: the release run (s5), its sign-off, the release
  verdict and the own checks.
- ``signoff_s6.rst``: ``make signoff`` at one commit with every stage kept,
  its SIGNOFF OPEN, the own checks and the two surviving mutants.
- ``run_s7.rst``: the held APB request bound, the read registers at the
  macro pins and the ECO's macro pin drivers, from placement to sign-off's
  slack, electrical and antenna groups.
- ``run_s8.rst``: ``make signoff`` on s7's database, stopped by memory, and
  the tie net that the extraction split in two.
- ``run_s9.rst``: the ECO's setup repair by sizing, buffers beside slow macro
  input pins, a third antenna round and nets routed again when their
  extraction is split, through sign-off and the own checks.
- ``run_s13.rst``: a full rebuild with the ECO's far loads split off slow
  drivers and its neighbour nets routed in their earlier global routes,
  with the runs s11 and s12 that the replaced machine stopped.
- ``run_s14.rst``: make signoff of b8a709e on s13's stages through the ECO,
  sign-off and every own check; setup -0.072 ns, a spare tie net split in
  extraction, two macro pins slow behind a far antenna diode.
- ``run_s15.rst``: the touch-up stage after the ECO (far antenna diodes
  moved beside their macro pins, the split tie net routed again with its
  jogs barred, an antenna round), its three attempts on s14's ECO
  database.
- ``run_s16.rst``: make signoff of 7841388 on the touch-up's database;
  DRC and routing fail on wires that the touch-up's extraction ordered
  before the database was written, the fill timing row tried again.
- ``run_s17.rst``: the touch-up writing its database before the extraction;
  DRC reports clean, sign-off not ended.
- ``run_s18.rst``: make signoff at d27a3de on s17's stages, stopped after
  LVS for the fill keep-out.
- ``run_s19.rst``: make signoff of 8d9886b, SIGNOFF OPEN on setup alone,
  DRC and routing clean, every own check passing but the pending rows.
- ``run_s20.rst``: rebuild to the routed database on a replaced machine,
  s13's figures repeated; power and IR drop over the workload's traffic.
- ``run_s21.rst``: antenna diodes at the macros' pins, the route stage with
  them, and the GDS antenna check on its database before the ECO; diodes
  at the input ports in the touch-up, tried on that database.
- ``run_s22.rst``: rebuild to the routed database on a replaced machine,
  s21's figures repeated; the diodes as fanout loads; the ECO's hold repair
  moved after the driver upsizing.
- ``fill_keepout.rst``: fill kept clear of the wires of nets with less than
  0.3 ns of setup slack, timed with the fill as grounded metal on s17's
  database.
- ``fill_metal2_window.rst``: upright Metal2 fill bars in the narrow gaps
  between vertical wires, and the emptiest Metal2 window.

Run s5, the release run, has a core of 3,931.20 by 1,818.18 um (die 3,952
by 1,840 um), 53.68% utilization without fillers and decaps, eight scan
chains of 1,464 to 1,465 flops (11,715 flops) and every cell within
129.2 um of a spare cluster.
