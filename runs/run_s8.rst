Run s8: one command on run s7's database, stopped by memory
===========================================================

Run s8 is ``NUM_CORES=12 make signoff`` from a clean checkout of commit
5cc546e in a copy of run s7's build folder. No flow file had changed since
s7, so every stage key matched and the run began at the fill: it drew the
fill, started the complete sign-off and went on to the own checks.

Sign-off did not end. At 1,045 s, with 19 of its groups reported, the
machine ran out of memory when run s9's ECO started its detailed routing
beside it, and the kernel stopped the sign-off process::

    Out of memory: Killed process 16967 (python3) total-vm:19765996kB, anon-rss:15141028kB
    /bin/bash: line 9: 16967 Killed                  signoff run signoff/dace_dcf.toml -j 12 --record

The groups that had ended were the lock, design, bench, size, structure,
coverage, placement, equivalence, crossings, mutants, corners, grid, gate
simulation, exceptions, constrained, clocks, sdc, power and macros, all
passing. DRC, LVS, IR drop, routing and the record had not ended, and there
is no verdict line. The own checks ran up to the memory BIST with the fast
SDF, when the run was ended to leave the machine to run s9. The sign-off
process alone held 15 GB.

What it found
-------------

The slack, electrical and antenna groups gave run s7's figures (its record
has them). One group failed that had passed on every earlier database::

    FAIL  parasitics   0 of 3 items passed, 440 s
            fail slow_1p08V_125C: 1 of 107999 loaded nets have no or partial parasitics (unrouted or open?): spare_r08_c14_high

The net is a spare cluster's tie net. Its metal is connected, but its
extracted resistance network is in two parts: the input of
``spare_r08_c14_inv1`` and two nodes hang off the rest, with no resistor to
the tie cell::

    10 *350357:A *176217:75 41.6368
    11 *176217:75 *176217:79 20.8272

Its wire has two Metal3 paths that meet end to end at a 0.42 um jog, and the
extraction, which builds each network from the order of the wire's paths,
does not join them. The same split is in the ECO's extraction of the routed
database (``eco_before.spef``) before any ECO change, so the routing stage of
s7 wrote it, and the ECO left the net as it was.

``flow/spef_opens.py`` now reads an extraction and names every net with a
pin outside its driver's network: one net on s7's routed database, none on
s6's final database. The ECO routes such nets again, and its antenna step
names any that are left after it (commit 90b1292, run s9).

Own checks
----------

=============================================  ==============  ===========
Check                                          s8              Target
=============================================  ==============  ===========
utilization                                    53.43%          52 to 54%
core_clk register spread, slow                 0.700 ns        0.5 ns
core_clk insertion, slow (mean)                3.478 (3.086)   3.0 ns
apb_clk insertion, slow (mean)                 3.468 (3.291)   3.0 ns
core_clk spread and insertion, fast            0.375, 1.597    0.5, 3.0 ns
spare distance                                 127.1 um        150 um
decap share, clock buffers with a decap        163.7%, 99.2%   4%, 50%
scan shift, 8 chains                           pass            pass
memory BIST, unit delays and slow SDF          pass            pass
=============================================  ==============  ===========

The four-state reset simulation passed. The memory BIST with the fast SDF,
the timing with the fill and the macro-pin reset check did not run.
