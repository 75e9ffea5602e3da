r08: closure of the clock trunk, hold margins, clock cells and bench misses
===========================================================================

Commit b89373a, run as ``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8
--record"`` on a clean clone. The flow targets of the same clone had been
built once before (``make NUM_CORES=8 ci-flow cts grt route finish eco views
checks``) at the parent commit, which differs only in the global-route hold
margin, so ``make signoff`` rebuilt the layout from the clock tree stage on.
It ran the whole ``signoff run`` (about 35 minutes, 40 for the whole
``make signoff``), ``make checks`` and ``make bench-four-state``. ``make
checks`` was run once more after commit 540dff9, which changes only how the
stage check prints its budget, and gave the same figures. The RTL is unchanged since commit c963a3f.

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, equiv, macros,
         crossings, coverage, electrical, parasitics, slack, corners, lvs,
         bench, rtl, power, ir, routing, exceptions, constrained, clocks,
         sdc, gatesim, drc, mutants, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
         note: survivor 29 (all): rtl/ipe_refill.v:467 'tag[e] <= 9'd0'
         note: survivor 35 (all): rtl/ipe_bank_pipe.v:415 reset bit 7
   figures: setup_slack_ns=0.054404 hold_slack_ns=0.013516 power_mw=68.194
            ir_drop_pct=0.91 clock_latency_ns=0.278 clock_skew_ns=0.052
            placed_cells=56425 utilisation_pct=52.0 router_violations=0
            die_area_um2=42217 lines_percent=98.8 branches_percent=98.7
   SIGNOFF PASS ipe: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

   make checks   PASS clock skew and insertion delay (343.2 ps, skew 57.3 ps)
                 PASS clock tree slews (worst 55.5 ps), SLVT share (3.6 %),
                 clock-only cells (0 on data nets), global route correlation
                 (0.66 % / 5.54 %), stage margins (setup and hold), scan shift
   make bench-four-state   8 of 8 scheduling seeds pass; the failing input
                 fails at seeds 2 and 6

Clock trunk and clock buffers
-----------------------------

The trunk from the root beside the south-west pin to the first H-tree branch
was one net with a 160 ps slew at the first H-tree buffer (r07, extracted).
Its wires were also narrower than meant: the router laid the rule's double
width on M6 and M7 at the least width and dropped the double spacing with
it. The trunk now has repeaters at most 99 um apart, the distance at which
a ``BUFx16f`` segment reaches a 45 ps slew at SS by the RC table, and its
rule doubles the spacing only. Every H-tree level is buffered unless its
nets stay short (only the level above the taps), a tap drives at most 16
gates, and the root, trunk, H-tree and the tree builder's root buffers use
``BUFx16f``, faster than ``BUFx24`` at these loads.

Buffering every level with ``BUFx24`` first made the tree slower, 386.5 ps
at SS, because each stage costs about 30 ps at SS however short its wire.
The smaller buffer, the junction level and the tap limit brought it to
343.2 ps. The development runs that decided each step are summarized
below; they ran from the working tree on the same netlist.

=================================================== ========== ======== ================================
Tree                                                Insertion  Skew     Worst clock net slew
=================================================== ========== ======== ================================
r07: unrepeated trunk, H-tree levels 1, 3, 5        325.6 ps   58.4 ps  162 ps (trunk)
Every level buffered, one repeater, BUFx24          386.5 ps   47.4 ps  57 ps (tap)
Junction at level 4, taps of 16 gates               353.4 ps   48.5 ps  54 ps (tap), gate nets unchecked
BUFx16f on root, trunk and H-tree                   339.7 ps   49.2 ps  83 ps (gate without root buffer)
Root buffers kept, chains re-stitched               342.7 ps   42.6 ps  61 ps (root net of a spread gate)
Leaf clusters 100 um, BUFx16f root buffers (r08)    343.2 ps   57.3 ps  55.5 ps (leaf)
=================================================== ========== ======== ================================

The middle four rows are development runs from the working tree, not from
a commit, and the second and third ran before the clock cells were
reserved, on a slightly different netlist.

The trunk's slew aim, the repeater distance, the choice of SLVT and the
insertion by stage are in the specification's Clock tree section.

Threshold voltages
------------------

Two runs at commit b89373a changed one setting each. r08-lvt-tree builds the
tree from LVT cells (``CLOCK_VT = "LVT"`` in the technology set-up), and
r08-lvt-flops gives the flip-flops LVT at least (``FLOP_VT=L``).

=============== ============ ======== ============= ============ ============ ============= =============
Run             Insertion    Skew     Setup slack   Hold slack   Hold cells   Clock cell    Flip-flop
                at SS        at SS    (ECO, own)    (ECO, own)                leakage       leakage
=============== ============ ======== ============= ============ ============ ============= =============
r08             343.2        57.3     +32.5         +13.4        2,063        469           45
r08-lvt-tree    390.6        56.3     +50.6         +14.1        2,318        195           43
r08-lvt-flops   344.7        53.1     +40.0         +15.0        7,312        472           278
=============== ============ ======== ============= ============ ============ ============= =============

Leakage is ``make power-groups`` at SS on each run's extraction, in uW,
and the other figures are in ps. r08-lvt-tree also fails the slew limit on
two tap nets (63.7 ps). The setup and hold slack of this table are the
flow's own after the ECO; sign-off of r08 gives +54.4 and +13.5 ps.

Review of the clock structure
-----------------------------

The built tree was reviewed from the requirements and the specification's
Clock tree section alone. The review showed five faults with failing cases,
listed as C4, C6, C7, C8 and C9 in the design review table. Two changed the
design before this run: the junction rule was tightened (C8), and the
removal of the tree builder's root buffers, which had made 83 ps edges, was
taken back (C9). C6 led to ``make equiv-cts`` in CI, and running it found a
real fault: the re-stitch of the scan chains had moved the input of a
repeater that also fed logic, and the sign-off equivalence check of the
tree-stage netlist failed on 228 registers. The re-stitch now joins a chain
after such a repeater, and the check passes.

Hold
----

The chains were stitched by location after the first placement, before
the tree existed, so shift neighbours sat on different gate copies and
leaves, and 6,725 of the 8,951 hold cells of r07 sat on scan inputs. The
chains are now stitched again after the tree, leaf by leaf: 9,948 of the
10,719 neighbour pairs share a leaf net, against 2,320 of the placement
stitch. Scan hold is repaired with a hold cell in front of the short SI pin
alone, then the macro inputs, then the rest.

The hold margins come from ``make hold-margins``, a run of the flow without
hold repair before routing and in the ECO: the largest stage slack of an
endpoint that fails after extraction, rounded up, plus 7 ps. A first
measuring run on the earlier tree gave 14 and 17 ps, and r08-hold-margins
(commit 9edcfd6) 13 and 18 ps; the margins are 14 ps at the tree stage and
18 ps at global route (were 25 and 15 ps, argued). The stage-margin check
now judges hold at both stages, and its new bad case fails on hold alone.

============================ ============ ============
Hold cells (by load)         r07          r08
============================ ============ ============
Scan shift                   6,725        262
Functional                   1,578        933
Macro inputs                 648          868
All                          8,951        2,063
Instances, no taps or fill   62,811       56,425
============================ ============ ============

Counted by ``scripts/hold_buffers.py`` on the final netlists, each cell by
the loads at the end of its chain. Sign-off hold slack at FF is +13.5 ps
(+13.6 ps in r07). Sign-off setup slack fell from +95.1 to +54.4 ps. The
worst path runs from the context age matrix (``u_context.older[35]``) to
``u_refill.rready``. Synthesis gives a different netlist once the clock
cells are reserved, and the tree and the hold cells changed too; which of
these cost the slack was not traced.

Clock cells
-----------

Synthesis had used 38 clock inverters (``CKINVDC``) on data nets. The
technology set-up now reserves its clock cells for the tree, and the ECO
session, which had set no don't-use list at all, sets it. The floorplan and
scan target check finds no clock-only cell on a data net in the final
netlist (995 clock-only cells on 1,643 clock nets, none on a data net), and its bad case in ``make check-cases`` fails.

Bench
-----

Bench run ``random`` failed at seed 3 in the four-state simulator because
the bench drove the core reset pin with a blocking assignment on the clock
edge: the design's synchronizer sampled the fall one cycle before the
bench's AXI checker counted it, and the checker saw the AR drop one cycle
early. Reset changes now move a quarter period off their clock's edge. The
run passes at seed 3 in both simulators and at seeds 4 to 13, and
``make bench-four-state`` runs it over eight scheduling seeds, with the old
race as its failing input (it fails at scheduling seeds 2 and 6). Run
``directed`` now uses only layouts that the DRAM layout allows and finds the
IDs and contexts it needs from the ports. It still catches mutants 1, 3 and
28 (28 of 30 caught in r08).

Not checked
-----------

The Murphi models were not rerun (the RTL is unchanged). The comparison runs
r08-lvt-tree and r08-lvt-flops ran the flow and the own checks only, not the
sign-off command. The gate-level simulation is the sign-off command's own.
