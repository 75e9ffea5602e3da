Runs r12 to r15: the 1,000 MHz grade
====================================

The grade's runs before its release run, r16. Each ran the grade's flow
(``make grade-flow grade-views`` with ``NUM_CORES=8``) in a work folder of
its own and, where the table says so, the whole sign-off on
``signoff/ipe_1ghz.toml``. Setup figures are at SS with 5 % OCV and 35 ps of
uncertainty, hold at FF; "own" marks the flow's own extraction.

======== ========= ================================= ============= ============ ============================================
Run      Commit    What changed                      Global route  Sign-off     Verdict and what it decided
======== ========= ================================= ============= ============ ============================================
r12      2d92ac4   First run at 1.0 ns, pins left    +33.8 ps      +53.0 ps,    Failed frozen pins (570 moved), the SDC's
                   to the placer                                   hold +12.1   chain-15 budget, rebuilt and record: the
                                                                                pins are placed from release 1.1's table
r13      53e7c8a   Pins from the table, matched      +41.7 ps      +61.3 ps,    SIGNOFF PASS, 30 passed (with
                   views                                           hold +12.2   ``--record``); ``check-liberty`` missed by
                                                                                0.25 ps at ``scan_out[12]``
r13-     53e7c8a   Hold left unrepaired before       n/a           n/a          Hold margins measured at 28 ps (tree stage)
margins            routing (``grade-hold-margins``)                             and 25 ps (global route), against 14 and 18
r14      2fa46f7   The measured margins as the       -5.4 ps       not run      Rejected: own ECO setup +37.0 ps against
                   grade's ``BLOCK_MARGINS``                                    +55.7, 6,598 scan hold cells
r15      138cfb2   Port budgets at the requirements' -0.0 ps       +6.3 ps,     SIGNOFF FAIL on clocks (seven register
         and a     500, 450 and 610 ps, scan ports                 hold +9.0    clock pins over 60 ps at TT), rebuilt and
         patch     at 450 ps                                                    record; not adopted
======== ========= ================================= ============= ============ ============================================

r12 and r13
-----------

r12 placed the pins as the base flow does, after global placement, and the
placer moved 570 signal pins, which the frozen check of ``ipe_1ghz`` failed.
``make grade-pins`` writes ``grade/pins.tcl`` from release 1.1's routed DEF,
and the grade's floorplan places every signal pin from it. r13 is the grade
as released: SIGNOFF PASS with setup +61.3 ps (``axi_rdata[89]`` to
``u_refill.in_data[89]``), hold +12.2 ps, insertion 290 ps, skew 46.7 ps,
704 core-clock port registers within 15.6 ps of the mean arrival, 76.6 mW,
IR drop 1.17 %, 59,222 cells and 8,485.6 um2 of cell area. Its flow stages
read +10.9 ps at the tree stage, +41.7 ps at global route with 7.9 % SLVT,
and +55.7 ps setup and +13.5 ps hold after its own ECO round. Of the own
checks only ``check-liberty`` failed: the slow view differs from flat timing
by 1.25 ps at ``scan_out[12]``, against 1 ps (design review G9).
``compare-spef`` gave 0.00 % and 0.00 ps, and ``view-period`` a minimum
period of 924.05 ps with +62.54 ps of flat slack.

r13-margins and r14
-------------------

``make grade-hold-margins`` built the grade with hold unrepaired before
routing and timed it on the matched extraction. Endpoints with up to 20.8 ps
of hold at the tree stage and 17.2 ps at global route failed after
extraction, which with the 7 ps allowance asks for 28 and 25 ps. r14 built
the grade with those margins in a ``BLOCK_MARGINS`` file: global route fell
to -5.4 ps, the own ECO's setup to +37.0 ps, and 6,598 hold cells went on
the scan inputs. The grade keeps the generated margins (specification,
Release 1.2, Margins).

r15: the requirements' port budgets
-----------------------------------

r15 applied the constraint patch with release 1.1's budgets in picoseconds
(500, 450 and 610 ps, the scan ports at 450 ps) to the tree of commit 138cfb2,
in ``build/flow_1ghz`` with ``NUM_CORES=8``, and ran the whole sign-off
without ``--release``. Flow: placement +55.7 ps, tree stage +2.3 ps, global
route -0.0 ps (hold 16.3 ps), own ECO +2.9 ps and +12.4 ps. Sign-off: 28
passed; failed clocks, rebuilt (the committed views are r13's) and record.
Setup +6.3 ps on ``axi_rdata[218]`` to ``u_refill.in_data[218]``, hold
+9.0 ps at ``u_ikey3.macro/wd_in[20]``, 76.9 mW, 8,474.8 um2::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 109.89 ps (at most 60), u_pipe_ikey3.a_data[94]$_SDFF_PP0_/CLK; 7 of 10740 pins over

The worst AXI path runs ``input133`` (BUFx2, 31 ps), ``hold16451``
(HB4xp67, 102 ps), an AND2 (38 ps) and ``hold12366`` (HB4xp67, 103 ps), and
has 58 ps of hold slack at FF. ``hold12366`` is in the tree stage's database;
``hold16451`` and the leaf buffer ``skew_buf14088`` on the capture register's
clock first appear at global route, where the leaf balancing runs before the
last hold pass, and that pass may spend setup slack down to zero.

The slew misses sit on leaf nets whose sinks lie on both sides of the
``u_ikey1`` and ``u_ikey2`` pair (x = 131.8 to 165.7 um, up to the north
edge). ``clknet_leaf_1__011968__copy3`` drives five registers from x =
170.5 um, one of them at x = 127.9 um, and the router took the net on M6 and
M7 south to y = 105 um and back: 114 ps of slew at SS at that pin, against
28 ps at its driver. The same database passed ``check-liberty`` within
0.59 ps.

Two fixes were tried to global route in folders of their own: the last hold
pass keeping the stage's setup margin gave +27.0 ps and 5.5 ps of hold, and
a leaf diameter of 30 um in place of 100 um gave +26.5 ps and 18.0 ps of
hold (this one at ``NUM_CORES=4``). Neither was routed to a database that was read for clock slew or
signed off, so neither is claimed. The grade stays on the limits' budgets
(design review G6 and G10).
