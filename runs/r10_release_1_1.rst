r10: release 1.1
================

Commit a22228f. A clean clone of that commit, with an empty build folder,
ran:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8 --release"     55 minutes, exit 0

``make signoff`` rebuilt release 1.0 from synthesis to GDS and its views,
then release 1.1: the patched copy (``make eco-src``), its synthesis, the
functional ECO on the routed database of release 1.0 (``make
function-eco``) and its views. It then ran the sign-off command with the
release bars on ``signoff/ipe.toml`` and on ``signoff/ipe_eco.toml``, each
followed by the project's own checks of its database, and ``make
independent-checks`` beside them. ``runs/signoff.csv`` was not renewed: its
``ipe`` rows are r08's, and its ``ipe_eco`` rows come from a whole sign-off of
``ipe_eco`` on the development build of the same ECO database
(``--record``, SIGNOFF PASS), which r10's record check compared against.

The change
----------

Release 1.1 adds STATUS bit 5, INSTALL_BUSY, as the Interface chapter gives
it. The core gains the install toggle ``install_seen``, which follows
``apply_seen`` once the run table is idle with no event toggle held, and a
new apply waits for it. The toggle crosses to the ring through its own
synchronizer, and the ring clears the bit when the request, the acknowledge,
the acknowledge delayed by two ring cycles and the install acknowledge
agree. The review of the plan (design review, rows E1 to E6) led to the
500 ps bound on the first stages into the ring, to corrected latency rows
and to the firmware procedure after a ring reset.

The ECO stage compares the synthesized netlists of the two releases by
simulating every register's next-state function on the same random values,
and also takes every endpoint that reads a new register. It found nine
endpoints: ``apply_seen``, bit 0 of the run table's state, the copy clock
gate's enable (the gate and its tree copies), bit 5 of the ring read data,
and the five new flip-flops. Their old cones were removed, the new ones
built from the new netlist, and the new cells placed with every start cell
locked. Only the touched nets were routed again.

.. code-block:: text

   build/eco/reports/function_eco.rpt (excerpt)
   start: 62766 cells, 106213 fill and decap cells
   removed: 14 cells of the old cones
   scan: u_cdc.install_seen$_SDFFE_PP0P_ on leaf skew_net7657 after u_cdc.fence_fail_core$_SDFF_PP0_,
         before u_cdc.apply_seen$_SDFFE_PP0P_
   scan: u_ring.acknowledge_delay\[1\]$_SDFF_PP0_ on leaf clknet_0__011889_ after
         u_ring.fence_fail_sticky$_SDFF_PP0_, before u_ring.stray_beat_sticky$_SDFF_PP0_
   cells added 175, removed 14, resized 0, moved 0
   nets rerouted 317
   fill: 106045 restored in place, 168 displaced by new cells, 277 new
   chain 11: 1 new flip-flops
   chain 15: 4 new flip-flops

Of the 175 cells added, 167 are cone cells of the new netlist (synthesis
gave 172, and setup repair removed five of its buffers), three are repair
cells and five are the new flip-flops. The first ECO run had connected two
new cells straight to the ``ring_in_valid`` and ``ring_in_data[5]`` pins,
which sign-off's electrical check failed. The stage now connects a port
leaf behind the port's input buffer.

ECO targets
-----------

The bounds are the specification's estimates (Release 1.1, The ECO), set
before the first ECO run, and sign-off's goals check judges them.

=========================== ========================= ==============
Figure (sign-off's goals)   Bound                     r10
=========================== ========================= ==============
Cells added                 at most 300               175
Cells removed               at most 60                14
Cells moved                 0                         0
Nets rerouted               at most 500               338
Setup slack at SS           at least +49.4 ps         +54.9 ps
Hold slack at FF            at least +8.5 ps          +13.5 ps
=========================== ========================= ==============

The specification expected about 150 cone cells, five flip-flops and some
repair buffers, and about three rerouted nets a cell. Sign-off counts 338
nets with changed wires, where the ECO stage's own count of touched nets is
317, because sign-off also counts nets whose wires the detailed router moved
while it routed the touched ones.

Verdicts
--------

.. code-block:: text

   signoff run signoff/ipe.toml --release -j 8
   SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/ipe_eco.toml --release -j 8
   SIGNOFF PASS ipe_eco: 31 passed; not applicable: antenna, levels, faults

   make checks (release 1.0)
     PASS clock skew and insertion delay (333.7 ps, skew 56.1 ps), clock tree
          slews (worst 54.3 ps), SLVT share (3.6 %), clock-only cells, global
          route correlation (0.80 % / 6.34 %), stage margins (0 of 23,224
          fail later), scan shift, Liberty views (0.43 ps at SS, 0.43 ps at
          FF), hand-off SPEF against sign-off's (+8.22 % C, -1.62 % R,
          worst slack -18.06 ps)

   make eco-checks (release 1.1)
     PASS clock skew and insertion delay (333.7 ps, skew 56.1 ps; ring_clk
          163 sinks, 142.0 ps, skew 29.4 ps), clock tree slews (worst
          54.6 ps), SLVT share (3.6 % of 56,586), clock-only cells (0 on data
          nets), global route correlation (0.75 % / 6.10 %), scan shift (16
          chains, 10,740 flip-flops, chain 11 706 and chain 15 163 long),
          Liberty views (0.46 ps at SS, 0.46 ps at FF), hand-off SPEF
          against sign-off's (+8.22 % C, -1.62 % R, worst slack -18.05 ps)
     NOT RUN stage margins: no stage databases behind the ECO database

   make independent-checks
     tech-check, bench-four-state, eco-reset-x, eco-mutants, eco-mutants-case,
     eco-mutants-proof, mutant-replay, mutant-replay-case
     independent checks: 8 passed, 0 failed

Figures
-------

=============================================== ================== ==================
Figure                                          Release 1.0        Release 1.1
=============================================== ================== ==================
Setup slack at SS, 5% OCV (sign-off)            +54.4 ps           +54.9 ps
Hold slack at FF (sign-off)                     +13.5 ps           +13.5 ps
Clock latency and skew (sign-off's figures)     278 ps, 52 ps      278 ps, 52 ps
Insertion and skew at the registers (own, SS)   333.7 ps, 56.1 ps  333.7 ps, 56.1 ps
Power on the bench workload                     68.2 mW            68.1 mW
Static IR drop                                  0.91 % (6.4 mV)    0.91 % (6.4 mV)
Instances without taps and fill                 56,425             56,586
Flip-flops                                      10,735             10,740
Cell area                                       8,203.8 um2        8,216.2 um2
Wire length, router violations, DRC markers     653,384 um, 0, 0   654,705 um, 0, 0
Lines and branches covered                      98.8 %, 98.7 %     98.9 %, 98.7 %
Mutants caught, all and control draws           28 of 30, 18 of 20 30 of 30, 20 of 20
Cycles per lookup (bench workload)              9.73               9.73
=============================================== ================== ==================

Release 1.0 reproduced r09 in every sign-off figure. Its own insertion and
skew read 333.7 ps and 56.1 ps against r09's 343.2 ps and 57.3 ps, because
the hand-off parasitics that the own checks read now carry the kit's via
resistances. Release 1.1's setup slack is 0.5 ps better than release 1.0's at the
same worst endpoint (``u_refill.rready``, by the path tables of ``make
compare-spef``); the cause was not traced. The release 1.0 draws still hold the four survivors, since its
testbench is frozen with it.

Mutants of the new lines
------------------------

``make eco-mutants`` applied each of 22 mutants of the lines that release 1.1
adds or changes to a copy of the patched sources, and ran the patched
testbench on it, once each:

.. code-block:: text

   PASS base (every run of the unmutated copy)
   CAUGHT ack_delay_one_stage (apply)           CAUGHT install_seen_inverted (workload)
   EQUIVALENT ack_delay_reset_high (proof)      CAUGHT install_seen_kept_in_ring_reset (ring_reset)
   CAUGHT ack_delay_stuck (workload)            CAUGHT install_seen_reset_high (core_reset)
   CAUGHT apply_start_without_install (apply)   CAUGHT install_seen_set_in_ring_reset (ring_reset)
   CAUGHT cdc_install_ack_open (workload)       CAUGHT install_seen_without_hold (axi_errors)
   CAUGHT install_busy_without_core_reset       CAUGHT install_seen_without_idle (workload)
          (core_reset)                          CAUGHT install_seen_without_pending (apply)
   CAUGHT install_busy_without_delay (apply)    CAUGHT ring_install_ack_from_apply (workload)
   CAUGHT install_busy_without_install          CAUGHT ring_install_ack_low (workload)
          (workload)                            CAUGHT status_bit_six (workload)
   CAUGHT install_busy_without_request          CAUGHT sync_install_clock_stuck (workload)
          (ring_reset)                          CAUGHT sync_install_from_apply_seen (workload)
                                                CAUGHT sync_install_output_open (workload)

The run in brackets is the first that failed. ``make eco-mutants-case``
showed that the harness fails on a mutant that only changes a comment.

``ack_delay_reset_high`` sets the acknowledge delay's reset value to 1. The
delay is refilled from the acknowledge in the two ring edges after a ring
reset, before any frame can reach its byte 2, so no port of the ring node
sees it. ``make eco-mutants-proof`` proves the mutated ring node equal to
the original from a reset state, and the same proof on a mutant that moves
the STATUS bit ends with a counterexample.

The four survivors of release 1.0's draws are caught by the testbench of
release 1.1 (``make mutant-replay``): 29 in every run, 35, 94 and 95 in
``refill``. In the draws of ``ipe_eco`` the same four are drawn again and
caught.

Not run or not applicable
-------------------------

* The stage margin check on release 1.1: the functional ECO has no tree-stage
  or global-route database of its own. ``make eco-checks`` prints it as not
  run.
* The Murphi models (``make model``): no model covers the apply handshake.
* ``make hold-margins``: the margins are r08's.
* No gate-level simulation with delays covers the order of the reset state
  and the install toggle at the ring; the 500 ps bounds are timed by sign-off
  only.
* The reference-register figures of the integration notes were read by
  ``make reference-registers`` on this build after the run, for both
  databases; ``make signoff`` does not run it.
* CI (``.ci/run``) ran on a clean clone of commit a22228f with an empty HOME
  before the release, beside this run: ``ci: 15 passed, 0 failed`` in 15.1
  minutes.
* The sign-off bench check took 572 s of wall time inside this run, which
  shared the machine with the other checks; the simulated runs took 17.0 s
  together (sign-off's ``rtl_simulation_s``).
