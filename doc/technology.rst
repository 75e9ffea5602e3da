Technology set-up
=================

``ipe`` is built on the ASAP7 platform of OpenROAD-flow-scripts as installed,
with the LVT, RVT and SLVT cell libraries, the SS corner for setup and the FF
corner for hold. The set-up only restricts the kit: it chooses cells, an RC
table for the estimates before extraction, and a setup and hold margin for
each stage of the flow. The tree stage, global routing and the ECO round
repair to theirs; synthesis, the floorplan and placement carry none (Stage
margins, below). ``scripts/tech_setup.py`` writes every file under
``tech/`` from the installed platform, so the files are never edited by hand.

=========================== ==================================================
File                        Contents
=========================== ==================================================
``tech/dont_use.txt``       Don't-use patterns, each with its reason, the
                            clock cells last
``tech/cells.mk``           Don't-use list, clock cells, tree buffers, tie,
                            hold, tap and filler cells as flow variables
``tech/cell_delays.csv``    Liberty delays behind the hold and clock choices
``tech/rc.tcl``             ``set_layer_rc`` and ``set_wire_rc`` for M1 to M9
``tech/rc_fit.csv``         The RC fit per layer, its residual and source
``tech/margins.tcl``        Setup and hold margin of each stage, in ps
=========================== ==================================================

The generator routes its sample layouts in ``build/tech`` and reuses them
when they are present. It routes and extracts them with the program that
``OPENROAD_EXE`` names, which must be the flow's router, and stops if the
variable is not set. The stock router stops on the sample routed from M4
upward (DRT-0255 on the clock nets), so it cannot stand in.

``make tech-check``, part of ``make signoff``, runs ``make tech`` from an
empty work folder into ``build/tech-check`` (about seven minutes) and compares
every file with ``tech/`` byte for byte (``scripts/check_tech.py``). A file
that is edited by hand, added or left out fails it, and so does an empty or
missing folder on either side. ``make check-cases`` shows the comparison
failing on a hand-edited global-route hold margin
(``tests/cases/tech_hand_edit.sed``). In run r09 the generated set-up equalled
the committed one.

Stage margins
-------------

``tech/margins.tcl`` tapers the setup margin from 110 ps at synthesis through
90 ps at the floorplan, 70 ps at placement, 45 ps at the tree stage and 20 ps
at global routing to 0 ps after routing, and gives hold margins of 14 ps at
the tree stage and 18 ps at global routing. Which stage applies which:

================ ============= ============= ===================================================
Stage            Setup margin  Hold margin   Applied by
================ ============= ============= ===================================================
Synthesis        110 ps        0 ps          none: synthesis reads the plain constraints
Floorplan        90 ps         0 ps          none: its repair runs at the stock
                                             ``SETUP_SLACK_MARGIN``, which no file sets (0 ps)
Placement        70 ps         0 ps          none: placement runs no setup repair
Tree stage       45 ps         14 ps         ``flow/post_cts.tcl`` and ``flow/hold_repair.tcl``
Global routing   20 ps         18 ps         ``flow/post_global_route.tcl``
After routing    0 ps          0 ps          the ECO round, ``flow/eco.tcl``
================ ============= ============= ===================================================

The file is an input of the tree stage's stamp only (global routing and
the ECO round are rebuilt behind that stage), so a change to the first
three figures changes no build. The
requirements ask for a written margin for each stage that tapers to the
sign-off figure, and synthesis, the floorplan and placement do not apply
theirs: this is a miss, listed in ``signoff/pending``. Applying them would
change the synthesis, floorplan and placement of releases 1.0, 1.1 and 1.3,
which are frozen, and so every database that the hand-offs are made on.

The requirements also ask that no endpoint that meets its clock-tree-stage
margin fails after extraction. ``make stage-margins`` judges this on a
measuring run: the block's flow in a work folder of its own, with hold left
unrepaired before routing and no post-route repair, its routed database
timed on sign-off's extraction. Its stage-margin check
(``scripts/check_stage_margin.py``) fails when an endpoint that met the
tree-stage or global-route margin, for setup or hold, fails after
extraction. Its measurement (``scripts/stage_margins.py``) gives the margin
that each stage needs, the largest stage slack of an endpoint that fails
after extraction rounded up to the next whole ps plus an allowance of 7 ps
(run r08), and fails where that exceeds the margin in use. ``make
grade-stage-margins`` does the same on the 1,000 MHz grade's flow. The
checks of a final database cannot judge the stage margins, because the ECO
round has repaired every endpoint on extracted parasitics by then.

A new block on this set-up
--------------------------

The blocks that follow ``ipe`` inherit the set-up unchanged and write only
their own configuration. The set-up is the generated ``tech/`` and two files
of shared flow settings; everything else in a block's flow is its own.

================================== ============================================================
Shared file, included unchanged    Holds
================================== ============================================================
``tech/`` (generated)              Don't-use, clock-cell, tie and filler lists, the hold
                                   buffer, the RC table fitted to extraction, the stage
                                   margins
``flow/shared.mk``                 The kit's libraries at SS and FF, cell abstracts and
                                   extraction rules; ``DONT_USE``, ``RC_FILE``,
                                   ``MARGINS_FILE``, ``TAP_CELL``, ``HOLD_BUFFER``,
                                   ``FILL_CELLS``, ``PHYSICAL_CELLS``, ``CLOCK_BUFFERS``, the
                                   H-tree buffer and its repeater distance; the flow command,
                                   the content stamps of each stage, ``make tech`` and
                                   ``make tech-check``
``flow/shared_config.mk``          Stock-flow settings: platform, the cell lists of
                                   ``tech/cells.mk``, the RC table, the three thresholds,
                                   ``CORNER`` and ``CORNERS``, the scan flip-flops' threshold,
                                   routing layers M2 to M7 with clocks from M4
================================== ============================================================

A new block includes ``tools/tools.mk`` and then ``flow/shared.mk`` from its
Makefile, after it sets the variables below, and its ``flow/config.mk``
includes ``flow/shared_config.mk`` before its own settings. The block writes:

================================== ============================================================
Block's own                        Variables and files
================================== ============================================================
Name, sources and work folder      ``TOP``, ``RTL_FILES``, ``FLOW_WORK``, ``NUM_CORES``
Memories                           ``MACRO_LIBS``, ``MACRO_LEFS`` (Makefile), and
                                   ``ADDITIONAL_LEFS``, ``ADDITIONAL_LIBS`` (config)
Floorplan                          ``DESIGN_NAME``, ``CORE_WIDTH_UM``, ``CORE_HEIGHT_UM``
                                   or the utilization targets, ``MACRO_PLACEMENT_TCL``, its
                                   macro script, ``PLACE_DENSITY``, ``SCAN_CHAINS_CORE``
Pins                               ``IO_CONSTRAINTS`` and its pin script
Power grid                         ``PDN_TCL`` and its grid script, keeping the cut pitches of
                                   ``flow/pdn.tcl`` between M6 and M7 and between M8 and M9
Clocks and budgets                 ``SDC`` and its constraint files; the clock ports and the
                                   tree's sizes in its backend settings (``CLOCK_TREE_PORT``,
                                   ``CLOCK_TREE_TAPS``, ``CLOCK_LEAF_SINKS`` and the rest)
Limits                             Its sign-off configuration and the specification's limits
================================== ============================================================

A block must not change, by override or by edit: anything under ``tech/``
(a change goes into ``scripts/tech_setup.py`` and ``make tech``, and then
holds for every block), ``DONT_USE``, the clock cells and ``CLOCK_BUFFERS``,
``HOLD_BUFFER``, ``TIEHI_CELL_AND_PORT`` and ``TIELO_CELL_AND_PORT``,
``FILL_CELLS`` and ``TAP_CELL``, ``RC_FILE`` and ``LAYER_PARASITICS_FILE``,
``MARGINS_FILE``, the libraries and ``CORNER``/``CORNERS``, or the routing
layers, since the RC table and the margins were derived for M2 to M7. The
stage margins hold for a block of about this size and density; a block far
from it measures its own with ``make stage-margins`` before it trusts them,
and a new margin again goes into the generator.

A block, or a speed grade of one, may raise its own stage margins above
the generated ones, and never lower them, because a larger margin in the
generator would change the hold repair of every block already released on
it. The raised margins stand in a file of the block's own, which
``BLOCK_MARGINS`` names, each with the run that measured it (``make
stage-margins`` on the block's flow), and ``tech/margins.tcl`` stays as
generated. The hooks read the block's file after the generated one, and the
own checks fail a file that lowers a generated margin
(``scripts/check_block_margins.py``; ``make check-cases`` shows it failing).
Releases 1.0 and 1.1 of ``ipe`` keep the generated margins. Release 1.2
measured larger hold margins on the grade's flow (run r13-margins) and keeps
the generated ones too, because the raised ones cost setup slack
(specification, Release 1.2, Margins).

``ipe``'s backend settings and hook scripts (``flow/backend.mk`` and
``flow/*.tcl``) were written for this block and have run on no other. The
scan swap and stitch, tree, routing and ECO scripts take their names and
sizes from settings; the views script still reads constraint files named
after ``ipe``. ``flow/pins.tcl``, ``flow/macros.tcl``, ``flow/pdn.tcl`` and the
clock tree's sizes are this block's and are rewritten for each block.
