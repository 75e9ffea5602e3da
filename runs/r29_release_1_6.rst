Runs r28 and r29: releases 1.6 and 1.7
======================================

Releases 1.6 and 1.7 mask APPLY_BUSY with the core's reset state, as a
functional ECO on the routed databases of releases 1.4 and 1.5
(specification, Release 1.6). Run r28 is their development, and the two
stage-margin measuring runs, on the working tree, whose build inputs commit
b537c85 holds. Run r29 is the release run.

r28: the databases
------------------

The build folder was empty, on a new machine. ``make ci-flow`` and the
build targets of ``make signoff`` at 8 threads rebuilt releases 1.0, 1.1,
1.4, 1.3 and 1.5 to the routed DEFs of run r26: md5 ``d1351670...`` and
``8299228b...`` for releases 1.0 and 1.3, sha256 ``117397fd...``,
``fc6ae042...`` and ``439f84af...`` for releases 1.1, 1.4 and 1.5.

``scripts/eco_patch.py`` with one round of random values found 4 changed
endpoints between release 1.4's and the mended copy's netlists; with 64
rounds it found 26, in both releases. The first call of the ECO stage on
release 1.4 stopped::

    Error: function_eco.tcl, 269 invalid command name "NULL": a call before this one found nothing

because ``eco__049797_`` and the other names it gave its new cells were
those of release 1.1's cells on the same database. With the prefix
``fix_`` the stages ended::

    release 1.6: cells added 158, removed 82, resized 0, moved 0
                 nets rerouted 353
                 [INFO DRT-0199]   Number of violations = 0.
    release 1.7: cells added 159, removed 78, resized 0, moved 0
                 nets rerouted 354
                 [INFO DRT-0199]   Number of violations = 0.

Routed DEFs: release 1.6 sha256 ``f8a51e6b...``, release 1.7 sha256
``699c0e49...``.

r28: sign-off and own checks
----------------------------

After ``make fix-views fix-update-views`` and the same for release 1.7,
``signoff run signoff/ipe_power.toml -j 8 --record`` and the same on
``signoff/ipe_1ghz_power.toml`` ended::

    SIGNOFF PASS ipe_power: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS ipe_1ghz_power: 30 passed; not applicable: antenna, levels, faults, record

============================== ================ ================
Figure                         Release 1.6      Release 1.7
============================== ================ ================
Setup slack at SS              +54.888 ps       +55.873 ps
Hold slack at FF               +13.365 ps       +12.331 ps
Power, bench workload          45.723 mW        51.322 mW
IR drop, VDD / VSS             0.806 / 0.903 %  1.187 / 1.079 %
Cells added, removed           158, 82          159, 78
Cells moved, resized           0, 0             0, 0
Nets rerouted                  359              371
Synthesized cells              47,369           48,214
============================== ================ ================

``make fix-checks`` and ``make fix-1ghz-checks`` passed every own check:

============================== ================ ================
Figure                         Release 1.6      Release 1.7
============================== ================ ================
Skew, core_clk, all sinks      55.7 ps          56.5 ps
Latest sink                    335.4 ps         345.9 ps
Worst clock net                54.3 ps (leaf)   59.1 ps (tap)
SLVT share                     3.6 %            8.0 %
GR correlation, median / 95th  2.36 / 8.55 %    1.92 / 8.38 %
Liberty views, worst           0.37 ps          0.04 ps
Hand-off SPEF against sign-off 0.00 %, 0.00 ps  0.00 %, 0.00 ps
Slow view period               1,056.17 ps      944.18 ps
============================== ================ ================

``make check-gating check-gating-1ghz`` passed on both netlists (21,128 and
21,395 core_clk edges, 10 shift edges each), and ``make fix-bench-case
fix-1ghz-bench-case`` saw the case fail on the RTL of releases 1.4 and 1.5
(10 and 9 errors; the first: ``ring write 03 to 08 answered 03, expected
01`` and ``ring write 01 to 08 answered 03, expected 01``). The same case on
the mended RTL passed in sign-off's ``bench`` check, and before that in
the four-state simulator at seeds 1 to 8 at both periods, with every other
bench run at seed 2.

r28: the measuring runs
-----------------------

``make stage-margins`` and ``make grade-stage-margins`` at 4 threads each,
from empty work folders. Excerpts of ``build/flow-margins`` and
``build/flow_1ghz-margins``::

    900 MHz
    hold at cts: 21986 endpoints met the margin of 14 ps, 0 of them fail after extraction
    hold at grt: 21813 endpoints met the margin of 18 ps, 0 of them fail after extraction
    PASS stage margins
    hold   cts        23216                       737                                8.9 ps   16 ps   14 ps
    hold   grt        23216                       737                               15.5 ps   23 ps   18 ps
    FAIL hold at cts: 16 ps needed, 14 ps in use
    FAIL hold at grt: 23 ps needed, 18 ps in use

    1,000 MHz
    hold at cts: 22052 endpoints met the margin of 14 ps, 1 of them fail after extraction
      u_runs.order[21]$_SDFF_PP0_/SI: 14.5 ps at cts, -6.3 ps extracted
    FAIL hold at cts: 1 endpoints met the 14 ps margin and fail after extraction
    hold   cts        23230                       575                               14.5 ps   22 ps   14 ps
    hold   grt        23230                       575                                6.8 ps   14 ps   18 ps
    FAIL hold at cts: 22 ps needed, 14 ps in use

Setup: every endpoint met 45 ps at the tree stage and 20 ps at global
route in both runs, and none fails after extraction, so each setup margin
measured is the 7 ps allowance. On the grade, run r13-margins had measured
28 ps at the tree stage and 25 ps at global route, on the grade's flow of
release 1.2 (commit 53e7c8a), before release 1.3's port delays and tree
settings; the difference from this run's 22 and 14 ps was not traced.

r29: the release run
--------------------

``/var/cache/r29-run.sh`` cloned commit b537c85 into a folder of its own,
linked ``build`` to an empty folder under ``/var/cache`` and ran ``make
signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8 --release"`` with an empty
``HOME``. It exited 0 in 11,160 s::

    SIGNOFF PASS ipe: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS ipe_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS ipe_power: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS ipe_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS ipe_1ghz_power: 30 passed; not applicable: lock, antenna, levels, faults
    independent checks: 10 passed, 0 failed, 2 listed misses

``record`` passed on all five, on ``ipe_power`` and ``ipe_1ghz_power``
against run r28's rows. ``lock`` had nothing to compare, because the clone
stood outside the folder beside which the locked files lie; ``signoff lock``
in the development tree, whose locked files are those of b537c85, passed
(20 of 20 files). The own checks passed on all five databases, and so did
the gating checks, their failing cases, the power-by-kind and activity
reports. The two listed misses are ``stage-margins`` and
``grade-stage-margins``, which failed as in run r28 with the same figures.

Routed DEFs: release 1.0 md5 ``d1351670...``, 1.1 sha256 ``117397fd...``,
1.4 sha256 ``fc6ae042...``, 1.3 md5 ``8299228b...`` and 1.5 sha256
``439f84af...``, all as in run r26; release 1.6 sha256 ``f8a51e6b...`` and
1.7 sha256 ``699c0e49...``, as in run r28. The sign-off figures of releases
1.6 and 1.7 equal run r28's.
