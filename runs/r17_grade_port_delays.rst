Runs r17 to r21: the grade at the requirements' port delays
===========================================================

These runs took the 1,000 MHz grade from the limits' scaled budgets to the
requirements' 500, 450 and 610 ps (specification, Release 1.3). Each ran the
grade's flow in a work folder of its own. Setup figures are at SS with 5 %
OCV and 35 ps of uncertainty, hold at FF. "Own" marks the flow's own
extraction in the ECO round. Stage reports are ``make grade-stage-report``.
Insertion there is the latest register or macro clock pin at SS, and at
global route it reads about 80 ps above the extracted figure, so trials are
compared with each other at that stage and judged on the final database.

======== ========= ======================================= ============ ============ ==============================================
Run      Commit    What changed                            Global route After the    Verdict and what it decided
                                                                        ECO round
======== ========= ======================================= ============ ============ ==============================================
r17      ae7589d   Release 1.2's flow at the new budgets   -0.0 ps,     not routed   31 AXI input paths fail, each with two hold
                   (placement and global route)            hold 16.3                 cells; the classes of the specification
r18      4c0394c   Four settings at global route, one      up to        not routed   The last hold pass keeping the setup margin
                   folder each                             +27.6 ps                  gives most of it; all three settings kept
r19      4c0394c   r18's best (t1) routed, sign-off        +27.6 ps     +30.8 ps own Sign-off clocks failed on one register at
                   ``slack``, ``clocks``, ``electrical``                             78 ps of slew on a first-level net
r19b     dce5e28   The split on every net of the tree      +12.6 ps     +32.5 ps own Sign-off slack and clocks passed, +58.5 ps
                   builder                                                           and +14.6 ps; own insertion 358.1 ps failed
r20      7303263   Four insertion trials, t5 to t8         +17.7 to     +35.8 to     Centred tree buffers and BUFx24 gated-tree
                                                           +36.6 ps     +54.4 ps own roots: 345.9 ps, adopted
r21      fbf418c   The grade's settings, main folder,      +17.7 ps     +35.8 ps own SIGNOFF PASS with ``--record``, +55.9 ps
                   whole sign-off and own checks                                     and +12.5 ps; every own check passed
======== ========= ======================================= ============ ============ ==============================================

r17: where the paths stood
--------------------------

Run r17 is release 1.2's flow with the new constraint patch, in
``build/flow_1ghz`` with ``NUM_CORES=8``. Placement had no path within
50 ps. At global route the AXI inputs failed::

    input port to u_refill    286   31   -4.8  axi_rdata[190] -> u_refill.in_data[190]$_SDFF_PP0_/D

The path carries ``hold12272`` from the tree stage and ``hold16446`` from
global route (HB4xp67, 106.6 and 108.6 ps at SS), and keeps 60.7 ps of hold
at FF. The capture register's leaf sits behind ``skew_buf14087`` (21.7 ps),
which the leaf balancing at global route added. The specification's tables
(Release 1.3, Where the paths stand) give every class and the hold cells of
the 100 worst input paths. A second build at the same commit, routed in
another folder with ``NUM_CORES=4``, read +6.3 ps at the final database,
seven register clock pins over 60 ps at SS (114.3 ps at
``u_pipe_ikey3.a_data[94]``) and 352.9 ps of insertion, which is run r15's
picture again.

r18: the three settings at global route
---------------------------------------

Each trial ran ``make grade-grt GRADE_TRIAL=NAME GRADE_TRIAL_SETTINGS=...``
with ``NUM_CORES=4``.

========= =================================================== ============ ========== ===========================
Trial     Settings                                            Setup        Hold       Worst AXI input
========= =================================================== ============ ========== ===========================
r17       none                                                -0.0 ps      16.3 ps    -4.8 ps, 2 hold cells
t4        input port registers kept off the balancing         0.0 ps       16.3 ps
t3        last hold pass keeps the setup margin               +27.0 ps     5.5 ps
t2        both                                                +18.1 ps     12.1 ps
t1        both, and leaves split at the macros                +27.6 ps     17.9 ps    +23.1 ps, 1 hold cell
========= =================================================== ============ ========== ===========================

With the input registers undelayed the ``in_data`` paths kept one hold cell
and +76 ps, and the worst AXI path became ``axi_arready`` to
``u_refill.main_sent[3]``. The last hold pass alone gave the setup, but left
hold at 5.5 ps for the ECO round. The combination kept both.

r19 and r19b: the tree split
----------------------------

Trial t1 routed, and sign-off on its own folder (``make grade-trial-signoff``
with ``--only slack,clocks,electrical``) gave +39.6 ps and +14.1 ps, and::

    fail slew/func/TT: 77.897 ps (at most 60), u_context.g_context[0].key[26]$_SDFF_PP0_/CLK; 1 of 10740 pins over

That register hangs on ``clknet_0__011922__copy7``, a first-level net of the
tree builder driven from x = 130.9 um, while the register sits at 166.9 um,
east of ``u_ikey1`` and ``u_ikey2``. The split had taken only the leaves
(``clkbuf_leaf*``). With every net of the tree builder split (75 new
buffers, commit dce5e28) the same trial passed ``slack`` and ``clocks``:
+58.5 ps and +14.6 ps. Its own checks failed two items::

    FAIL core_clk: insertion delay 358.1 ps over 350 ps
    FAIL slow setup_slack: scan_out[12] differs by 1.01 ps

The latest sinks were 17 registers of ``u_context.g_context[6].key``. Their
clock passes ``clkbuf_0__011934__copy3`` at x = 141.0 um, which drives a
leaf buffer at x = 104.7 um across ``u_iptr1`` and ``u_iptr0``, while the
clock gate sits at x = 122.7 um. The Liberty miss went with the views' load
axes (design review G14).

r20: insertion
--------------

Four trials on top of t1, with ``NUM_CORES=5``, routed and read on the final
database:

========= ===================================================== ========== ======== ============ ================
Trial     Change from t1                                        Insertion  Skew     Clock slew   ECO setup, hold
                                                                                    at SS        (own)
========= ===================================================== ========== ======== ============ ================
t1        none (r19b)                                           358.1 ps   66.1 ps  36.2 ps      +32.5, 13.3 ps
t5        buffers driving only clock buffers centred on loads   350.8 ps   61.8 ps  35.5 ps      +46.3, 16.5 ps
t6        leaf diameter 50 um in place of centring              360.7 ps   75.2 ps  35.5 ps      +54.4, 11.1 ps
t7        t5 and BUFx24 roots on the gated trees                345.9 ps   56.5 ps  32.1 ps      +35.8, 13.3 ps
t8        t7 and ICGx5 gates                                    362.5 ps   65.2 ps  30.5 ps      +44.3, 14.9 ps
========= ===================================================== ========== ======== ============ ================

Trial t2 routed without the split read 353.5 ps and 18 register clock pins
over 60 ps at SS, so the split cost 4.6 ps of insertion before the buffers
were centred. The larger gate of t8 loads the taps and moves the latest sink to
another gate group. The grade takes t7's settings.

r21: the development sign-off
-----------------------------

Commit fbf418c puts t7's settings into ``flow/grade.mk``. ``make grade-flow
grade-views NUM_CORES=8`` in ``build/flow_1ghz`` gave the same routed DEF as
trial t7 at five threads (checksum 8299228b). ``signoff run
signoff/ipe_1ghz.toml -j 8 --record`` then ended::

    SIGNOFF PASS ipe_1ghz: 30 passed; not applicable: antenna, levels, faults, record

with setup +55.9 ps, hold +12.5 ps, 76.04 mW, IR drop 1.195 %, 58,560
placed cells and 8,293.8 um2 of cell area, and wrote the rows of
``ipe_1ghz`` in ``runs/signoff.csv``. ``make grade-checks`` passed every own
check: insertion 345.9 ps, skew 56.5 ps, the worst clock net a tap net at
59.1 ps (``clock_tap_10_out``), SLVT share 8.0 %, the Liberty views within
0.04 ps at SS and 0.03 ps at FF, the hand-off SPEF equal to sign-off's, and a
slow view period of 944.18 ps with +55.72 ps of flat slack.

The stage report on the final database gives, for the 100 worst input
paths::

    class          paths  setup_ps hold_ff_ps  cells per_path cell_ss_ps cell_ff_ps    capture_ss_ps    capture_ff_ps
    AXI input         75      56.6       19.2     71     0.95      104.1       41.6    -74.9 to -0.2    -42.9 to +1.1
    request input     25      97.8       63.0     48     1.92      107.7       34.8    -29.2 to +3.5    -16.8 to +2.9

The capture clocks are read against the reference register. The lowest
figures are clock gate enables, whose clock pin is the gate's.

Work folders (design review G15)
--------------------------------

Trial t9 (``CLOCK_LEAF_DIAMETER_UM=50`` on the grade's settings) was routed
in ``build/flow_1ghz-t9``. Its routed DEF differs from the main build's::

    8299228bbd820a8b6fbc499b9f80a9c7  build/flow_1ghz/results/asap7/ipe/eco/6_final.def
    0b3342ac518ede1c067c734e8a6d4cef  build/flow_1ghz-t9/results/asap7/ipe/eco/6_final.def

A later ``make grade-views GRADE_TRIAL=t9`` without settings rebuilt no
stage and left the checksum as it was, and its tree stage's stamp still
holds ``CLOCK_LEAF_DIAMETER_UM=50``. In run r15 the two trial folders' stamps
held the grade's 100 um after such a call, written at 14:44, when the
stages from the tree onwards were rebuilt in all three folders.

IR drop
-------

``make ir-map`` on r21's sign-off output against release 1.1's (a sign-off
``ir,power`` run on release 1.1's database) gives the worst VDD node at
``clock_tap_10`` (69.2, 147.7 um), in the channel between ``u_fence0`` and
``u_fence1``, 3.5 um past the row's last via stack: 3.26 mV at the stack and
5.11 mV along the rail, 8.37 mV (1.20 %) in all. Release 1.1 has no tap
there and reads 1.77 mV at that place; its own worst is 6.38 mV on VSS at
``clock_tap_30``. The taps stand where the H-tree's median split of the
gates puts them, so the worst drop follows one tap's current beyond a via
stack, not the total power. The clock current on VDD rose by 14.6 % and the
macros' by 11.0 %.

Not run
-------

No gate-level simulation with delays and no chip-level flat
timing with the views were run. The two failed settings of r20 (t6, t8) were
not signed off.
