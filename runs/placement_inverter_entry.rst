Placement: the inverter's request registers
===========================================

The worst setup path of run r3 at global routing and after routing ran
from ``u_inverter.g_pending[0].var_n[5]`` to ``u_inverter.s1_mant_a[7]``
(-1.59 ns on the extracted wires). A placement buffer drove 0.378 pF at
2.37 ns of slew on it.

Where the cells are
-------------------

``scripts/unit_picture.py`` colours every placed cell by its unit: lane 0 red,
lane 1 green, lane 2 orange, the inverter purple, registers and APB teal,
BIST brown, the clock tree black, macros blue. Flat synthesis keeps only the
registers' names, so each other cell takes the unit of most of its nearest
named neighbours, one logic level a round.

.. image:: units_r3.png

Run r3 (routed). The inverter's request registers sat where their data comes
from. Positions of ``u_inverter.g_pending[*]`` in r3's final database (own
query):

.. list-table::
   :header-rows: 1

   * - Registers
     - x (um)
     - y (um)
   * - ``var_n`` (from the lo macros)
     - 1,147 to 1,410
     - 306 to 1,520
   * - ``var_o`` (from the hi macros)
     - 1,959 to 2,194
     - 295 to 1,478
   * - ``cov``
     - 2,394 to 2,671
     - 363 to 1,342
   * - first stage ``s1_*``
     - 2,486 to 2,727
     - 571 to 692

So the first stage's normalization logic (about 20 levels) drove its inputs
up to 1.4 mm east and 0.9 mm down through the gaps between macros. The
request transfer into ``g_pending`` has no logic and the whole cycle, so the
long wire belongs there.

The fix
-------

``flow/scripts/place_pre.tcl`` (before global placement) places the 441
cells matching ``u_inverter.g_pending*`` in an array of 14 columns 24 um
apart, every other row, from 40 um east of the macro field at the core's
middle height (x 2,566.7 um, y 797.6 to 1,031.9 um on the 3,931.20 um core),
and holds them fixed. ``flow/scripts/place_global_post.tcl`` releases them
after global placement, so the legalizer and repair move them as any cell.

.. image:: units_e1.png

Run e1 (placement). The inverter is one block at the middle band of the
east column, with lane 1's east logic around it.

Results at global routing
-------------------------

e1 took r5's synthesis and floorplan (the same RTL and outline) and ran
placement, the tree (with clock gates of at most two registers driving
directly) and the global-route hook of commit e3d5818's scripts, at 4 threads.
Figures are the hook's own, at the slow corner with the flow constraints.

.. list-table::
   :header-rows: 1

   * - Step
     - r3 (4,064 um core)
     - r5 (3,931 um core)
     - e1 (3,931 um core, array)
   * - setup after the first global route
     - -1.65 ns
     - -3.45 ns
     - -2.59 ns
   * - repair_design at 0.75 ns of slew
     - 3,374 s, 2,698 buffers
     - 2,937 buffers in 1,434 nets
     - 2,252 s, 2,253 buffers in 1,280 nets
   * - setup after three passes
     - -1.08 ns
     - -0.89 ns
     - -0.67 ns (114 endpoints, ``u_inverter.s4_remainder[10]``)
   * - hold after repair
     - none left
     - -0.017 ns
     - none left (25 buffers)
   * - antennas
     - 0
     - 0
     - 0 (208 diodes)
   * - overflow
     - 0
     - 0
     - 0 (19.9% of resources)
   * - whole hook
     - 67 min
     - 104 min
     - 47 min

At the tree stage on placement parasitics, e1 has no setup miss in the
function constraints (worst +0.01 ns at ``u_inverter.s4_remainder[3]``).
The remaining paths at global routing are inside the inverter's divider
stages (``s3_remainder`` to ``s4_remainder``, a carry chain of about 30
levels). They are left to the ECO on the extracted wires.

e1 is being routed at the time of this record; its routed figures are not in
it.
