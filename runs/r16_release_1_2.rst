Run r16: release 1.2
====================

Run r16 built releases 1.0, 1.1 and 1.2 with ``make signoff NUM_CORES=8
SIGNOFF_ARGS="-j 8 --release"`` from a clean clone of commit fec2224, with an
empty HOME, in 4,139 s. The sign-off command ended::

    SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ipe_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ipe_1ghz: 31 passed; not applicable: antenna, levels, faults

No configuration has a row in ``tb/pending`` or ``signoff/pending``, so all
three ran under the release bars. The independent checks passed (9 of 9).
The own checks passed on releases 1.0 and 1.1 (the stage margins on release
1.0 only, since the functional ECO has no stage databases of its own, as in
r10). On release 1.2 they passed except ``check-liberty``, so ``make
signoff`` exited with an error::

    slow     setup_slack     564     7             1.25  scan_out[12]
    FAIL slow setup_slack: scan_out[12] differs by 1.25 ps
    FAIL slow hold_slack: scan_out[12] differs by -1.07 ps

That miss is run r13's, on the same database (design review G9).

Release 1.2 beside release 1.1
------------------------------

Both columns are from this run; release 1.1 repeats run r10's figures.
Slack, latency, skew, power and IR are the sign-off command's; insertion,
leaf skew, clock slew and the SLVT share are the own checks' at SS on the
extracted database.

===================================== =================== ===================
Figure                                Release 1.1         Release 1.2
===================================== =================== ===================
``core_clk`` period                   1.111 ns            1.000 ns
Setup slack at SS                     +54.9 ps            +61.3 ps
Hold slack at FF                      +13.5 ps            +12.2 ps
Mean clock latency at SS (sign-off)   278.3 ps            290.5 ps
Clock skew at SS (sign-off)           51.9 ps             46.7 ps
Port registers around the mean        19.6 ps             15.6 ps
Insertion, latest sink (own)          333.7 ps            341.7 ps
Skew, all core sinks (own)            56.1 ps             50.2 ps
Worst clock-net slew (own)            54.6 ps             55.3 ps
SLVT share                            3.6 %               7.9 %
Power on the bench workload           68.1 mW             76.6 mW
Of it, the twelve macros              54.7 mW             60.7 mW
Static IR drop                        0.91 %              1.17 %
Instances (sign-off's placed count)   56,586              59,222
Cell area                             8,216.2 um2         8,485.6 um2
Wire length                           654,705 um          706,547 um
Cycles per lookup (bench)             9.73                9.36
Slow view's minimum period (own)      1,074.2 ps          924.05 ps
Hand-off SPEF against sign-off (own)  see r10             +0.00 %, +0.00 ps
===================================== =================== ===================

Release 1.2's figures equal run r13's, whose flow inputs commit fec2224
keeps, and ``record`` passed against the rows r13 wrote. Releases 1.0
(+54.4 ps, +13.5 ps, 68.2 mW, 0.91 %, 56,425 instances) and 1.1 gave runs
r09's and r10's figures again, and their committed views were rebuilt.

What each change gained
-----------------------

* Pins from release 1.1's table (``grade/pins.tcl``): r12 moved 570 signal
  pins and failed ``frozen``; r13 and r16 pass ``frozen`` with ports, pins,
  pin order, outline and layer M9.
* Matched extraction for the views: the hand-off SPEF equals sign-off's
  (+0.00 %), so the slow view's minimum period is 924.05 ps where release
  1.1's extraction would have added about 18 ps (design review G1).
* Reference registers picked after the parasitics: the ``func`` SDC view
  names ``u_context.g_context[7].pointer[0]`` for ``core_clk``, at 302.4 ps
  derated at SS in run r13's ``make grade-do-reference-registers``.
* The grade's flow on the shared settings and the generated margins, with
  no RTL change and no useful skew: setup +61.3 ps against r12's +53.0 ps,
  and every stage margin held (0 of about 23,200 endpoints fail after
  extraction).

What was not run
----------------

* The port budgets of the requirements (500, 450 and 610 ps) were tried in
  run r15 only; release 1.2 is timed at its limits' shares (design review
  G6).
* No gate-level simulation with delays and no chip-level flat timing with
  the views; the views were checked against flat timing of the block alone.
* The two global-route trials of run r15 were not routed to a signed-off
  database.
* The Liberty miss at ``scan_out[12]`` was not mended; a load-point change
  that was tried left another port at 1.11 ps and was not kept.
