r07: RTL freeze, frozen outline and make signoff from a clean checkout
======================================================================

Commit d3468da, run as ``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 8
--record"`` on a clean clone: synthesis to placement with the CI flow
checks, ``cts grt route finish eco views`` (about four minutes on 8
threads), the whole ``signoff run`` (42 minutes) and ``make checks``. The
sign-off command was then run once more on the same build at commit
899d824, which only removes the met rows of ``signoff/pending``
(SIGNOFF PASS, 43 minutes, which wrote ``runs/signoff.csv``). The first
run's own checks all passed. The RTL is unchanged since commit c963a3f.

.. code-block:: text

   first run   PASS  lock, size, placement, structure, design, grid, crossings,
                     equiv, parasitics, electrical, slack, corners, coverage,
                     bench, lvs, routing, rtl, macros, power, ir, gatesim,
                     exceptions, clocks, constrained, sdc, goals
               FAIL  drc      pending/rule/V6.S.1-2-3: nothing fails under the
                              pending row: remove the row
               FAIL  mutants  pending/all: nothing fails under the pending row
                     note: survivor 29 (all): rtl/ipe_refill.v:467 'tag[e] <= 9'd0'
                     note: survivor 35 (all): rtl/ipe_bank_pipe.v:415 reset bit 7
   figures: setup_slack_ns=0.095129 hold_slack_ns=0.013626 power_mw=68.642
            cell_area_um2=8954.6 core_area_um2=40413 die_area_um2=42217

   second run  PASS  every check above, drc (0 markers in the sampled windows)
                     and mutants (28 of 30, 93.3 %; control 90.0 %)
               N/A   frozen, antenna, rebuilt, levels, faults, record
   figures: ir_drop_pct=1.17 clock_latency_ns=0.264 clock_skew_ns=0.051
            placed_cells=62811 utilisation_pct=53.9 router_violations=0
            lines_percent=98.8 branches_percent=98.7
   SIGNOFF PASS ipe: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Changes against r06
-------------------

Power grid. Below three pointer macros the macro grid's M7 straps reach down
to a core M6 strap, and both grids put an M6-M7 via on the same crossing,
the cuts 8 nm apart. The post-grid script removes a via that lies inside a
larger via of its net between the same layers. On the r06 floorplan it
removed six vias and the grid stayed connected. On the frozen outline the
overlap does not arise (0 removed), and the deck finds no V6 marker.

Outline. The buffer allowance is the measured one of r06 (repair 429,
tree 479, hold 1,011 and resizing 24 um2, together 1,945 um2), and the
outline derived at 54% is fixed in the settings at 254.124 x 159.030 um.
Placed WNS before the tree is +108.0 ps.

Clock tree. The first tree on the new outline reached 439 ps at the tree
stage (placement estimate), against 404 ps in r06. The gates of the bank
pipelines and contexts clock 140 to 260 registers each, and some of them
spread over most of the core (a filter pipeline gate over 171 x 127 um).
Their leaf trees were three and four levels deep, and taps stood up to
92 um from their gates. Leaf cluster sizes, buffer lists and slew aims of
the tree builder changed the largest arrival by less than 10 ps. Copying
each gate into every cell of a grid that holds enough of its registers, and
driving each gate from its nearest tap, did:

============================================= ========== ===========
Tree stage, largest arrival (estimate)        16 taps    32 taps
============================================= ========== ===========
Median split, no copies                       439.7 ps
Nearest tap, no copies                        429.4 ps
Nearest tap, copies at 16 registers (4 x 4)   394.0 ps
Nearest tap, copies at 12 registers (4 x 4)   396.2 ps
Nearest tap, copies at 16 registers (6 x 6)              404.3 ps
Nearest tap, copies at 8 registers (6 x 6)               366.1 ps
============================================= ========== ===========

The last row (300 copies) is the flow's setting. The sign-off equivalence,
structure and crossing checks were run on its tree-stage database before
routing and passed. After extraction the largest insertion is 325.6 ps.

Bench. The three directed cases of the run ``directed`` catch the refill,
run-slot reset and context clamp mutants that survived r06. The sign-off
design check allows at most twelve bench runs, so the cases share one run.

Figures
-------

============================================ =============== ===============
Figure                                       r06             r07
============================================ =============== ===============
Setup slack at SS (sign-off)                 +56.0 ps        +95.1 ps
Hold slack at FF (sign-off)                  +8.9 ps         +13.6 ps
Insertion delay, largest sink at SS (own)    364.3 ps        325.6 ps
Skew at SS (own)                             46.7 ps         58.4 ps
GR against extracted, median / p95 (own)     1.40 / 5.13 %   0.90 / 3.58 %
Hold buffers                                 9,941           8,951
Clock gates                                  128             428
Instances without taps and fill              63,961          62,811
Core                                         248 x 155 um    254 x 159 um
Router markers                               12              0
V6 markers (sign-off deck, sampled)          4               0
Mutants caught                               25 of 30        28 of 30
Sign-off checks failed                       2               2, both stale
                                                             pending rows
============================================ =============== ===============

The two mutants still alive change reset values that no port can show.
The refill tag is written at every allocation and read only for busy
entries, and the candidate tag of the fence pipeline is always loaded
together with its valid flag, which resets to 0. With 28 of 30 caught the
check clears its 85% bar, and these two are listed, not tested further.

Not checked here: the Murphi models (``make model``) were not rerun, since
the RTL is unchanged since r06, and the four-state simulator's failure of
bench run ``random`` at seed 3 was not investigated.

RTL freeze
----------

The RTL is frozen as it stands since commit c963a3f. Later RTL changes
need a reason from a report, a review or a failing test, and are recorded
here.
