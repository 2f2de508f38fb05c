Run s18: make signoff at d27a3de, stopped for the fill keep-out
===============================================================

Run s18 is ``NUM_CORES=12 make signoff`` from a clean checkout of commit
d27a3de in run s17's build folder. Every stage key matched (synthesis to
the final stage, with s17's touch-up), so the run went straight to the
fill and sign-off. The fill was s16's method without keep-out, 911,161
shapes in the database.

Sign-off started at 04:20. These groups had ended when the run was
stopped at 05:15::

    PASS design, bench, size, coverage, structure, placement, antenna, equiv, crossings, mutants
    PASS parasitics, electrical, corners, grid, exceptions, constrained, clocks, sdc, gatesim, macros, power
    PASS ir           2 of 2 items passed, 2673 s
    PASS rtl          7 of 7 items passed, 2918 s
    PASS lvs          11 of 11 items passed, 3011 s
    OPEN slack        61 of 63 items passed, 784 s

The DRC group, the routing check, ``--record`` and the own checks had not
ended. By then the fill keep-out (runs/fill_keepout.rst, commit 8d9886b)
had brought setup with the fill as grounded metal from -0.247 to -0.102 ns
on s17's database. It changes the fill only, so the run was stopped, and
run s19 repeats the fill, sign-off and own checks at that commit in the
same build folder. s18 has no verdict.
