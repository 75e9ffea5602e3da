Runs r25 and r26: release 1.5
=============================

Release 1.5 makes release 1.4's change on release 1.3: each macro clock gate
takes the macro's access as its enable, as a metal-only change on release
1.3's routed database (specification, Release 1.5). Run r25 is its
development on the working tree, whose build inputs commit 8814df6 holds.
Run r26 is the release run.

r25: the plan and the change
----------------------------

``make metal-eco-1ghz-plan`` found the twelve gates on release 1.3's
database, one or two single-input buffers from each macro clock pin (the
macro clock buffer, and a skew buffer for ``u_fence0``, ``u_fence1`` and
``u_iptr1``), each gate's tie-high cell and the driver of ``ce_in``. Timed at
1.0 ns with the grade's SDC on the placement estimate, gating setup was
+306.2 ps or more at SS and hold +123.9 ps or more at FF. ``make
clock-neighbours-1ghz`` listed 2 to 10 clock nets near each new wire, among
them ``clock_tap_10_out`` (59.1 ps) beside both fences and both filters.
Both tables stand in the specification (Release 1.5).

The stage's first call, with the access nets routed anew as in release 1.4,
ended::

    [INFO DRT-0199]   Number of violations = 0.
    clock nets held out of the router's repair: 1618
    cells added 0, removed 0, resized 0, moved 0
    nets rerouted 94, bound 60; clock nets 1636
    FAIL 94 nets rerouted, bound 60

67 of the 70 neighbours lay along the 74.9 um access net of ``u_ikey2``.
The second call keeps each access net's wire and adds the enable's
connection (``KEEP_ACCESS_WIRES=1``), and ended::

    [INFO DRT-0199]   Number of violations = 0.
    cells added 0, removed 0, resized 0, moved 0
    setup: wns 35.8 ps at slow, tns 0.0 ps
    hold: wns 13.3 ps at fast, tns 0.0 ps

    layer     before_um     after_um  change_um
    M2         91055.29     91055.56       0.27
    M3        151529.48    151489.22     -40.25
    M4        121634.51    121632.49      -2.02
    M5        123027.84    122978.78     -49.06
    M6        125782.90    125767.59     -15.31
    M7         58159.36     58159.36       0.00
    nets rerouted 25, bound 60; clock nets 1636
    PASS

Two trial calls of the stage without the clock-net mark, at 3 threads and
outside the build, moved no clock net either: with the access nets routed
anew, 94 nets as above; with their wires kept, the same DEF as the marked
call. So no run has shown what the mark prevents, and the routing
comparison stays the guard.

The 25 nets are the twelve access nets, which gained 0.6 to 3.4 um each,
the twelve tie-high nets, which lost 0.8 to 47.8 um each, and one
neighbour, ``_040523_``. No clock net, and no wire or via on M8 or M9,
changed. Two calls of the stage at 8 threads gave the same DEF (sha256
``439f84af...``). The stage's gating table after its own extraction gave
+291.2 ps of setup at SS (``u_iptr0``) and +124.2 ps of hold at FF
(``u_iptr3``) at worst.

After ``make power-1ghz-views power-1ghz-update-views``, ``signoff run
signoff/ipe_1ghz_power.toml -j 8 --record`` ended::

    SIGNOFF FAIL ipe_1ghz_power (not signed off): 29 passed; failed: lock; not applicable: antenna, levels, faults, record

``lock`` failed on ``tb/README.rst``, which the working tree had changed.
With the locked text back, ``--only lock`` passed (3 of 3 items). Every
other check passed, with 51.322 mW, setup +55.87 ps, hold +12.33 ps, an IR
drop of 1.187 %, no cell added, removed, resized or moved, and 25 nets
rerouted. ``make power-1ghz-checks``, ``power-1ghz-kinds``,
``clock-neighbours-1ghz``, ``activity-shares-1ghz``, ``check-gating-1ghz``
and ``check-gating-1ghz-case`` passed.

Release 1.4's stage ran again to its end twice in this work, once after the
walk and the clock-net hold were added and once after the access-wire
setting, each time to the same routed DEF (sha256 ``fc6ae042...``), with its reports in
``build/power/reports`` and release 1.5's in ``build/power_1ghz/reports``.
Release 1.1's functional ECO was rebuilt once on the way, to its DEF of
run r24 (sha256 ``117397fd...``).

Release 1.5 beside release 1.3
------------------------------

Release 1.3's power, IR drop and skew are those of its sign-off on the same
database in the development build, its slack run r21's, and its own clock
figures those of its own checks. Release 1.5's are run r25's.

===================================== =================== ===================
Figure                                Release 1.3         Release 1.5
===================================== =================== ===================
Power, bench workload                 76.04 mW            51.32 mW
Macro fixed figure                    26.68 mW            26.68 mW
Macro clock pins                      32.28 mW            7.83 mW
Macro data pins and leakage           1.74 mW             1.70 mW
Register clock tree                   6.56 mW             6.38 mW
Clock gates                           0.73 mW             0.70 mW
Registers                             4.95 mW             4.95 mW
Hold cells and logic                  3.10 mW             3.08 mW
Setup slack at SS (sign-off)          +55.9 ps            +55.9 ps
Hold slack at FF (sign-off)           +12.5 ps            +12.3 ps
Gating setup at SS, worst             (tied high)         +291.2 ps
Gating hold at FF, worst              (tied high)         +124.2 ps
Static IR drop                        1.20 %              1.19 %
Clock skew at SS (sign-off)           52.5 ps             52.5 ps
Latest sink at SS (own)               345.9 ps            345.9 ps
Worst clock-net slew at SS (own)      59.1 ps             59.1 ps
Placed instances                      58,560              58,560
Cell area                             8,293.8 um2         8,293.8 um2
Cells added, removed, moved, resized  (new layout)        0, 0, 0, 0
Nets rerouted                         (new layout)        25
Frozen                                release 1.1's       release 1.3's base
                                      ports, pins,        layers, clock tree,
                                      order, outline, M9  ports, pins, order,
                                                          outline, M8, M9
===================================== =================== ===================

Each macro's power, before and after, with its share of cycles in sign-off's
activity (``make activity-shares-1ghz``) and in the gating check:

================ ================ ============= =============== ==============
Macro            Internal, 1.3    Internal, 1.5 Sign-off's      Gating check
                                                activity
================ ================ ============= =============== ==============
``u_fence0``     2.691 mW         2.158 mW      80.2 %          77.2 %
``u_fence1``     2.691 mW         2.158 mW      80.2 %          77.2 %
``u_filter0``    2.694 mW         0.710 mW      26.2 %          18.3 %
``u_filter1``    2.690 mW         0.051 mW      1.9 %           9.1 %
``u_ikey0``      2.695 mW         1.385 mW      51.3 %          52.8 %
``u_iptr0``      2.695 mW         1.385 mW      51.3 %          52.8 %
Other six        2.690 mW each    0.000 mW      0 %             0 %
================ ================ ============= =============== ==============

The filter split
----------------

Sign-off's power takes its activity from the bench's ``workload`` run on
the final netlist in its own simulator, from a random start state, with
the bench's seed at its default of 1, over the whole run (reset, install
and warm-up included): 20,948 cycles at 1.0 ns for release 1.5, 21,401 at
1.111 ns for release 1.4. The power goal is therefore measured on the bench
workload. ``scripts/activity_shares.py`` reads each macro's ``ce_in`` duty
and clock-pin toggle rate from that activity. On release 1.1's activity it
gives 5,046 and 842 filter cycles (23.6 and 3.9 %), exactly the shares that
release 1.4's power gives. The same bench on release 1.4's RTL in sign-off's
simulator with its flags gave the same counts, with the gated clock rising
once for each access; in the project's four-state simulator it gave the
gating check's 3,906 and 1,953. Four start seeds of sign-off's simulator
left the counts unchanged; bench seeds 2 to 6 moved the split between
28.0/0.0 and 14.5/13.4 % with the sum near 28 %. The split differs because
the two simulators draw different keys from the same bench seed, and the
draw decides which filter slots the hot partitions take. In run r25 sign-off's
activity file of release 1.4 was not at hand, so release 1.4's split was
compared through release 1.1's activity and the rerun. In run r26 ``make
activity-shares`` read release 1.4's own activity: 5,046 and 842 filter
cycles, as the rerun gave. For release 1.5 the file was read directly in
both runs (5,496 and 392 cycles).

Not run: a gate-level simulation with delays, chip-level flat timing, and
a trace of the hold path that lost 0.1 ps.

r26: the release run
--------------------

Run r26 built releases 1.0, 1.1, 1.4, 1.3 and 1.5 with ``make signoff
NUM_CORES=8 SIGNOFF_ARGS="-j 8 --release"`` from a clean clone of commit
8814df6, with an empty HOME, in 7,167 s, and ``make signoff`` exited 0. The
sign-off command ended::

    SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ipe_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ipe_power: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ipe_1ghz: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ipe_1ghz_power: 31 passed; not applicable: antenna, levels, faults

No configuration has a row in ``tb/pending`` or ``signoff/pending``, so all
five ran under the release bars, and ``record`` passed on each (16 of 16
items), on ``ipe_1ghz_power`` against run r25's rows. Release 1.5 gave run
r25's figures: 51.322 mW, setup +55.87 ps, hold +12.33 ps, IR drop 1.187 %,
no cell added, removed, resized or moved, and 25 nets rerouted. The own
checks passed on all five databases, with the stage margins on releases 1.0
and 1.3 only. After release 1.5's checks, ``make power-1ghz-kinds`` gave
76.039 and 51.322 mW, ``make clock-neighbours-1ghz`` the latest sink at
345.9 ps before and after, and the gating check passed on both ECO netlists
with the shift stretch (21,128 and 21,395 edges, 10 shift edges) and failed
as it must on each start's netlist, on two swapped enables and on the
tied-low scan enables. The independent checks passed, 11 of 11.

The routed DEFs::

    d13516700bf3007502708841b4fa000b  release 1.0 (md5, as in runs r23 and r24)
    117397fdd302d2ed08343d241e99269a80073128c26b1faea2751b3fe842886d  release 1.1 (sha256, as in run r24)
    fc6ae042634b8d315028e9686f6ab9cbdea6c8ccb918adb15bc76a7b597b0897  release 1.4 (sha256, as in run r24)
    8299228bbd820a8b6fbc499b9f80a9c7  release 1.3 (md5, as in runs r21 and r24)
    439f84afd5d89a13d2c8caf69b792b66d7a7c021834d960d9f380a3fc9fcc27d  release 1.5 (sha256, as in run r25)

Releases 1.0, 1.1, 1.4 and 1.3 gave the figures of runs r09, r10, r24 and
r21 again. The commits after 8814df6 change documents, run records, one
comment in ``tools/`` and the picture target, none of which the build
reads.

CI (``.ci/run``, which calls ``make ci``) on a clean clone of commit 287e03f,
whose build inputs are those of 8814df6, with an empty HOME, ended ``ci: 25
passed, 0 failed`` in 778 s, within 20 minutes. Its three steps for release
1.5 (the patched copy, sign-off's lock, design and bench on it, and the
failing cases of the clock-neighbour and activity-share reports) took 28 s.

