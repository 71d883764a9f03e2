Runs r15 and r16: releases 1.1 and 1.0 beside today's locked files
===================================================================

The locked files now hold the limits of the 1.25 GHz grade,
``signoff/ltm_1250.limits.toml``, which releases 1.0 and 1.1 predate. Each
release was signed off again as committed, with the release bars, in a
clone of its commit made beside the locked files: run r15 on release 1.1
(``410e132``, the routed build of run r11) and run r16 on release 1.0
(``116f39c``, the routed build of run r12). Both builds were reused, after
checking that every stage stamp matched its inputs, so no stage was rerun.
Each ran ``signoff run signoff/ltm.toml -j 4 --release``.

Both failed on the lock item and on nothing else::

    FAIL  lock         2 of 3 items passed
            fail files: 1 of 6 locked files are missing or changed: signoff/ltm_1250.limits.toml
    SIGNOFF FAIL ltm (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

=========================  ===================  ===================
Figure                     r15, release 1.1     r16, release 1.0
=========================  ===================  ===================
Checks passed              28 of 29             28 of 29
Goals                      16 of 16             14 of 14
Record (own signoff.csv)   19 of 19             19 of 19
Synthesized cells          37,127               37,019
Power on the workload      23.074 mW            45.876 mW
Setup and hold slack       +32.8 ps, +2.3 ps    +45.3 ps, +9.8 ps
Run time                   48 min               50 min
=========================  ===================  ===================

The run times are longer than the 26 to 32 minutes of earlier records
because layout runs shared the machine.

Each clone then took a copy of every locked file, left uncommitted, which
added only the new limits file, since the other five equal both commits.
``signoff lock`` and ``signoff run signoff/ltm.toml --only lock`` then
passed in both clones. The whole release run was not repeated after the
copy, so that a release passes in full with the copy is inferred from the
two runs above, not shown by a run.

*Concarneau-LTM runs*, section Releases, gives these steps for each release.
