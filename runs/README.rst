Runs
====

Each run that decided something has a short record beside this table. WNS and
TNS are setup slack at the slow corner in the func mode, after detailed
placement and before timing repair, with ideal clocks, OCV derates and
uncertainty. Hold is not judged before the clock tree. Overflow and DRC need
global and detailed routing, which no run has reached yet.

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

The records:

- ``first_synthesis.rst``: cells per unit, and why ``LANES`` stays 3.
- ``placement_fetch.rst``: the fetch and accumulator paths after the first
  placement, and the RTL changes that followed.

- ``placement_update.rst``: the update path, the divider, the product
  normalization and the inverter's slot select.

The placement_inverter run, the latest, placed 102,805 cells (1.529 mm2) and
15 macros (2.040 mm2) in a core of 4,027.2 by 1,701.0 um (die 4,048 by
1,723 um), a utilization of 52.1%. Eight scan chains hold 1,400 to 1,401
flops each (11,205 flops). The shift mode has 17.95 ns of setup slack and the
mbist mode the same figures as func.
