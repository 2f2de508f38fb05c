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
     - about 1,370,000
   * - placement_fetch (RTL at commit cb51ebd)
     - placement
     - -1.24
     - -14
     - not run
     - not run
     - not run
     - about 1,378,000

The records:

- ``first_synthesis.rst``: cells per unit, and why ``LANES`` stays 3.
- ``placement_fetch.rst``: the fetch and accumulator paths after the first
  placement, and the RTL changes that followed.
