Runs r23 and r24: release 1.4
=============================

Release 1.4 gives each macro clock gate the macro's access as its enable, as
a metal-only change on release 1.1's routed database (specification,
Release 1.4). Run r23 is its development on the working tree, whose inputs
commit 4cfd3df holds. Run r24 is the release run.

r23: power of release 1.1, the plan and the change
--------------------------------------------------

``signoff run signoff/ipe_eco.toml --only power,ir -j 4`` on release 1.1's
database gave 68.091 mW and an IR drop of 0.912 %. ``make power-kinds``
sorted its instance power, and ``make metal-eco-plan`` found the twelve
gates, their tie-high cells and the access drivers, with gating setup of
+392.3 ps or more at SS and hold of +147.9 ps or more at FF on the placement
estimate. Both tables stand in the specification (Release 1.4).

``make metal-eco`` then ran the stage. The router's own report::

    [INFO DRT-0199]   Number of violations = 0.
    cells added 0, removed 0, resized 0, moved 0
    setup: wns 33.0 ps at slow, tns 0.0 ps
    hold: wns 13.4 ps at fast, tns 0.0 ps

The worst slacks are those of release 1.1 under the same extraction. The
wiring report against release 1.1's DEF::

    layer     before_um     after_um  change_um
    M2         92958.54     92961.89       3.35
    M3        149682.18    149640.21     -41.97
    M4        124165.27    124167.54       2.28
    M5        114868.92    114800.63     -68.29
    M6        118114.20    118079.28     -34.92
    M7         54916.16     54921.47       5.31
    nets rerouted 31, bound 60
    PASS

The 31 nets are the twelve access nets, which gained 0.8 to 3.5 um of wire
each, the twelve tie-high nets, which lost 2.9 to 46.2 um each, and seven
neighbours (``_012832_``, ``_021372_``, ``net10917``, ``net11036``,
``net5616``, ``net7213``, ``net7547``), which the router took up again,
each within 1.02 um of its old length. No wire or via changed on M8 or M9.

The first sign-off of ``ipe_power`` ran before the views were committed and
failed ``rebuilt`` and ``record`` only. After ``make power-update-views``,
``signoff run signoff/ipe_power.toml -j 8 --record`` ended::

    SIGNOFF PASS ipe_power: 30 passed; not applicable: antenna, levels, faults, record

with 45.723 mW, setup +54.89 ps, hold +13.37 ps, an IR drop of 0.903 %,
no cell added, removed, resized or moved, and 31 nets rerouted. ``make
power-checks``, ``make power-kinds``, ``make check-gating`` with its failing
cases, and ``make check-read-capture`` with its cases passed.

The tree and hold procs moved out of ``flow/timing_tables.tcl`` in this
work. The tree stage's stamp then changed, and the next build rebuilt
release 1.0 from the tree stage, release 1.1 and release 1.4, and in
``build/flow_1ghz`` release 1.3. Each routed DEF came out as before::

    117397fdd302d2ed08343d241e99269a80073128c26b1faea2751b3fe842886d  release 1.1 (sha256, before and after)
    fc6ae042634b8d315028e9686f6ab9cbdea6c8ccb918adb15bc76a7b597b0897  release 1.4 (sha256, before and after)
    8299228bbd820a8b6fbc499b9f80a9c7                                  release 1.3 (md5, run r21 and after)

Release 1.0's DEF was rebuilt before its checksum was taken, so it is
compared only through release 1.1, which is made on it.

Release 1.4 beside release 1.1
------------------------------

Release 1.1's power and IR drop are run r23's, its slack, clock and ECO
figures run r10's. Release 1.4's are run r23's.

===================================== =================== ===================
Figure                                Release 1.1         Release 1.4
===================================== =================== ===================
Power, bench workload                 68.09 mW            45.72 mW
Macro fixed figure                    24.00 mW            24.00 mW
Macro clock pins                      29.03 mW            6.90 mW
Macro data pins and leakage           1.67 mW             1.64 mW
Register clock tree                   5.69 mW             5.53 mW
Clock gates                           0.67 mW             0.65 mW
Registers                             4.45 mW             4.44 mW
Hold cells and logic                  2.59 mW             2.56 mW
Setup slack at SS (sign-off)          +54.9 ps            +54.9 ps
Hold slack at FF (sign-off)           +13.5 ps            +13.4 ps
Gating setup at SS, worst             (tied high)         +371.2 ps
Gating hold at FF, worst              (tied high)         +152.2 ps
Static IR drop                        0.91 %              0.90 %
Clock skew at SS (sign-off)           51.9 ps             51.9 ps
Latest sink at SS (own)               333.7 ps            335.4 ps
Worst clock-net slew at SS (own)      54.6 ps             54.2 ps
Placed instances                      56,586              56,586
Cell area                             8,216.2 um2         8,216.2 um2
Cells added, removed, moved, resized  175, 14, 0, 0       0, 0, 0, 0
Nets rerouted                         338                 31
Frozen                                release 1.0's       release 1.1's base
                                      ports, pins,        layers, clock tree,
                                      placement, tree     ports, pins, order,
                                                          outline, M8, M9
===================================== =================== ===================

The own clock figures of release 1.4 come from its views, which take
sign-off's extraction, and those of release 1.1 from the router's, which is
why the latest sink differs by 1.7 ps on the same tree.

Each macro's power, before and after, with its share of workload cycles
(gating check) and of clock-pin power (``make power-kinds``):

================ =========== ================ ============= ============== ============
Macro            Plan share  Internal, 1.1    Internal, 1.4 Gating check   From power
================ =========== ================ ============= ============== ============
``u_fence0``     92 %        2.421 mW         1.900 mW      78.2 %         78.5 %
``u_fence1``     92 %        2.421 mW         1.901 mW      78.2 %         78.5 %
``u_filter0``    15 %        2.422 mW         0.574 mW      18.5 %         23.6 %
``u_filter1``    15 %        2.420 mW         0.096 mW      9.2 %          3.9 %
``u_ikey0``      72 %        2.424 mW         1.224 mW      53.4 %         50.4 %
``u_iptr0``      72 %        2.424 mW         1.224 mW      53.4 %         50.4 %
Other six        0 %         2.419 mW each    0.000 mW      0 %            0 %
================ =========== ================ ============= ============== ============

Every macro moves the way its share says, and none is clocked in a cycle
without an access. The shares over the whole run lie below the plan's,
which hold for the steady stream of lookups (design review M9). The two
ways of measuring agree on the fences, the index pair and the filters'
sum, and differ on how the filter reads split between the two banks. The
activity of sign-off's power run was not compared with the gating check's
simulation, so the cause of that split is not known.

Not run: a gate-level simulation with delays, the gating check with
``scan_en`` driven, and chip-level flat timing.

r24: the release run
--------------------

Run r24 built releases 1.0, 1.1, 1.4 and 1.3 with ``make signoff NUM_CORES=8
SIGNOFF_ARGS="-j 8 --release"`` from a clean clone of commit 90d4717, with
an empty HOME, in 5,029 s, and ``make signoff`` exited 0. The sign-off
command ended::

    SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ipe_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ipe_power: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ipe_1ghz: 31 passed; not applicable: antenna, levels, faults

No configuration has a row in ``tb/pending`` or ``signoff/pending``, so all
four ran under the release bars, and ``record`` passed on each (16 of 16
items), on ``ipe_power`` against run r23's rows. The own checks passed on
all four databases, with the stage margins on releases 1.0 and 1.3 only.
After release 1.4's checks, ``make power-kinds`` gave run r23's table again
(68.091 and 45.723 mW), and the gating check passed on the ECO netlist and
failed as it must on release 1.1's netlist, on two swapped enables and on
each input that cannot be judged. The independent checks passed, 11 of 11,
the read capture check on releases 1.4 and 1.1 and its cases among them.

The routed DEFs, after the move of the tree and hold procs::

    d13516700bf3007502708841b4fa000b  release 1.0 (md5, as in run r23 after the move)
    117397fdd302d2ed08343d241e99269a80073128c26b1faea2751b3fe842886d  release 1.1 (sha256, as before the move)
    fc6ae042634b8d315028e9686f6ab9cbdea6c8ccb918adb15bc76a7b597b0897  release 1.4 (sha256, as in run r23)
    8299228bbd820a8b6fbc499b9f80a9c7  release 1.3 (md5, as in run r21)

Release 1.4 gave the figures of run r23, and releases 1.0, 1.1 and 1.3 those
of runs r09, r10 and r21.
