r09: release 1.0
================

Commit 5884c2f, named by its commit, since the repository holds no tag. A
clean clone of that commit, with an empty build folder, ran:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8"       57.6 minutes, exit 0
   signoff run signoff/ipe.toml --release -j 8         on the same build

``make signoff`` rebuilt the block from synthesis to GDS and the hand-off
views, ran the whole sign-off, ``make checks`` (with the new Liberty check),
``make tech-check`` and ``make bench-four-state``. The release run judged the
same build again with the release bars. ``runs/signoff.csv`` was not
renewed: the record check compared the run's figures with those of r08 and
found every one within its 2%, and in fact equal.

What changed since r08
----------------------

The layout inputs are those of r08 (commit b89373a). The shared flow
settings moved out of the block's files into ``flow/shared.mk`` and
``flow/shared_config.mk``; every make and stock-flow variable printed the
same before and after the move, and the run reproduced r08's layout: the
committed views, written from r08's database, equal the views that r09
built (sign-off's rebuilt check), and every recorded figure is equal. The
views are now written with the project's header, the SDC of each mode once
from the slow session, and the abstract and both Liberty views are
committed in ``views/``.

A first attempt at commit 769edb8 stopped in CI's floorplan check after
placement: the check read the routing layers from ``flow/config.mk`` alone,
where they no longer stood. Commit 5884c2f lets it follow the includes, and
the run was started again from an empty build folder.

Verdicts
--------

.. code-block:: text

   make signoff
   PASS  lock, rebuilt, placement, size, structure, design, grid, crossings,
         equiv, macros, coverage, bench, parasitics, electrical, slack,
         corners, lvs, routing, power, rtl, ir, gatesim, exceptions,
         constrained, clocks, sdc, drc, mutants, goals, record
   N/A   frozen (the configuration freezes nothing), antenna (the kit has
         no antenna rules), levels (no hardened block), faults (none listed)
   SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/ipe.toml --release        36.9 minutes, exit 0
   the same 30 checks pass and the same four are not applicable, with the
   same figures; report.json gives release = true
   SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults

   make checks   PASS clock skew and insertion delay (343.2 ps, skew 57.3 ps)
                 PASS clock tree slews (worst 55.5 ps), SLVT share (3.6 %),
                 clock-only cells (0 on data nets), global route correlation
                 (0.66 % / 5.54 %), stage margins (setup and hold, 23,224
                 endpoints), scan shift (16 chains, 10,735 flip-flops),
                 Liberty views (0.46 ps at SS, 0.45 ps at FF; the fast view
                 with slow delays fails by 262 ps)
   make tech-check   PASS: tech/ equals make tech from an empty work folder
   make bench-four-state   8 of 8 scheduling seeds pass; the failing input
                 fails at seeds 2 and 6

Figures
-------

=============================================== =====================================
Figure                                          r09
=============================================== =====================================
Setup slack at SS, 5% OCV (sign-off)            +54.4 ps
Hold slack at FF (sign-off)                     +13.5 ps
Clock latency and skew (sign-off's figures)     278 ps, 52 ps
Insertion and skew at the registers (own, SS)   343.2 ps, 57.3 ps
Worst clock net slew (own, SS)                  55.5 ps
Power on the bench workload                     68.2 mW (54.7 mW of it the macros'
                                                estimate)
Static IR drop                                  0.91 % (6.4 mV)
Die area, core area                             42,217 um2, 40,413 um2
Instances without taps and fill, utilization    56,425, 52.0 %
Wire length, router violations, DRC markers     653,384 um, 0, 0
Lines and branches covered                      98.8 %, 98.7 %
Mutants caught                                  28 of 30, and 18 of 20 in control
Global route against extraction, 1,000 paths    0.66 % median, 5.54 % 95th percentile
Endpoints meeting a stage margin, failing later 0 of 23,224 (setup and hold, at the
                                                tree stage and at global route)
Liberty views against flat timing               0.46 ps at SS, 0.45 ps at FF
Cycles per lookup (bench workload)              9.73
=============================================== =====================================

The surviving mutants are the two of r08 in the whole draw (29, a refill
tag's reset value; 35, a reset bit of a fence pipeline candidate tag) and,
in the control draw, 94 (``state == DRAIN`` stuck at 1 in the run table's
install) and 95 (bit 1 of a filter pipeline's wait count stuck at 1), which
r08 had too and its record left out. All four are listed in the integration
notes under Known weaknesses.

Views
-----

The abstract and the two Liberty views in ``views/`` are those of this
build (rebuilt check). The Liberty check ran each side and corner in a
session of its own: flat from the routed database with the hand-off
parasitics, and from the Liberty view in a top that holds the block as one
cell, with the ``func`` budgets against the clock pin on both sides.

========= =========== ========== ====== ===============================
Corner    Figure      Ports      None   Worst difference (ps)
========= =========== ========== ====== ===============================
SS        setup slack 564        7      -0.43 (``req_ready``)
SS        hold slack  564        9      -0.46 (``scan_out[14]``)
SS        latest out  130        443    +0.43 (``req_ready``)
SS        earliest    130        443    -0.46 (``scan_out[14]``)
FF        setup slack 564        7      -0.45 (``scan_out[5]``)
FF        hold slack  564        9      -0.23 (``axi_arvalid``)
FF        latest out  130        443    +0.45 (``scan_out[5]``)
FF        earliest    130        443    -0.23 (``axi_arvalid``)
========= =========== ========== ====== ===============================

"None" counts ports without such a path on either side: constant outputs,
the unread ``axi_rlast``, ``scan_en``, and for hold the reset pins, whose
hold check the constraints drop. The setup of the reset pins is left out of
the comparison, as the integration notes explain.

The clock figures of the integration notes were read from the committed
Liberty views (clock pin's earliest and latest sink) and, for the reference
registers, by hand in a timing session on this run's database with the
hand-off parasitics and SDC: 303.1 ps at SS and 212.1 ps at FF for
``core_clk``, 102.1 ps and 65.8 ps for ``ring_clk``.

Not run
-------

* The Murphi models (``make model``); the RTL is unchanged since c963a3f.
* ``make hold-margins``; the margins are r08's, and this run's stage check
  found no endpoint that met them and failed later.
* No second block was built on the shared settings.
* The hand-off SPEF was not compared with sign-off's extraction.
* CI (``.ci/run``) ran on a clean clone of the same commit with an empty
  HOME before the release: ``ci: 10 passed, 0 failed`` in 16.3 minutes.
