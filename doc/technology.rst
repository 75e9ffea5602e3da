Technology set-up
=================

``ipe`` is built on the ASAP7 platform of OpenROAD-flow-scripts as installed,
with the LVT, RVT and SLVT cell libraries, the SS corner for setup and the FF
corner for hold. The set-up only restricts the kit: it chooses cells, an RC
table for the estimates before extraction, and the margin that each stage of
the flow repairs to. ``scripts/tech_setup.py`` writes every file under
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
variable is not set. From a fresh folder it writes the same files again. The
stock router stops on the sample routed from M4 upward (DRT-0255 on the
clock nets), so it cannot stand in.

Cells
-----

Don't-use list
~~~~~~~~~~~~~~

The list replaces the platform's own, which bars every cell below unit
drive and so would also bar the hold buffer.

=============================== =========================================================
Pattern                         Reason
=============================== =========================================================
``DFFHQx4``                     Has Q, while every scan flop (``SDFH``) has QN only, so
                                it could not be swapped for a scan flop
``DFFL*``, ``SDFL*``            Falling-edge flops. Every register is rising-edge.
``DFFASRHQNx1``                 Asynchronous set and reset with no scan twin. Every
                                register resets synchronously.
``DHLx*``, ``DLLx*``            Latches. The design has none, and no scan chain crosses
                                a clock, so no lockup latch is needed.
``ICGx*DC``                     Same function and pins as the plain clock gate, at over
                                twice its area
``*xp2``, ``*xp25``, ``*xp33``  A fifth to a third of unit drive. Their output slew
                                collapses on the wires of a 250 um core.
``FAx1``, ``HAxp5``             Inverting adder cells, slower than the carry logic that
                                synthesis builds from plain gates
``HB1xp67`` to ``HB3xp67``      Delay cells other than the chosen hold buffer, so that
                                hold repair uses one cell only
=============================== =========================================================

Cells at half and two thirds of unit drive (``xp5``, ``xp67``, ``xp75``)
stay free, because several complex gates exist only in those sizes.

Clock cells
~~~~~~~~~~~

The clock tree has cells of its own, which synthesis and data repair never
use:

* the tree buffers ``BUFx4``, ``BUFx8``, ``BUFx12f``, ``BUFx16f`` and
  ``BUFx24`` in the tree's threshold voltage, with ``BUFx24`` at the taps
  (the flow takes ``BUFx16f`` for the root, the trunk, the H-tree and the
  root buffer of each gated net)
* the clock inverters ``CKINVDC*`` in all three threshold voltages

The tree's threshold voltage is one setting of the generator
(``CLOCK_VT``). It is SLVT, because the same tree in LVT misses the 350 ps
insertion cap at SS: 390.6 ps against 343.2 ps in SLVT (runs r08-lvt-tree
and r08), for 195 against 469 uW of clock cell leakage at SS. The
specification's Clock tree section gives the comparison. The setting renames the buffers in the
clock-cell list, in ``CTS_BUF_LIST`` and in ``CLOCK_ROOT_BUFFER`` together.
The buffers of the other two threshold voltages stay free for repair. The
inverters are reserved in every threshold voltage, because repair would
otherwise size data inverters up into them.

The clock cells stand at the end of ``tech/dont_use.txt``, so synthesis and
every repair step (placement, the repair after the tree, global route and
the ECO round) take them as don't-use. ``CLOCK_CELLS`` in ``tech/cells.mk``
names the same patterns, and the clock tree stage frees exactly these for
the tree builder and the tree's scripted buffers and bars them again before
its timing repair. The macro clock buffer (``BUFx12f``) and the skew buffer
(``BUFx16f``) that the flow inserts after the tree are LVT, so they are not
clock cells while the tree is SLVT.

No clock cell may drive a data net in the final netlist. Its output and its
input must both lie on clock nets, which are the nets reached from a clock
port through buffers, inverters and the clock-to-gated-clock arc of clock
gates. The floorplan check tests this on the final DEF (option ``--final``).

At SS into 20 fF from a 20 ps edge, the rise and fall delays of each SLVT
tree buffer differ by at most 2.4 ps, which keeps the duty cycle through a
deep tree:

========= ========= =========
Cell      Rise (ps) Fall (ps)
========= ========= =========
BUFx4     45.8      45.8
BUFx8     33.8      35.3
BUFx12f   23.3      24.2
BUFx16f   24.2      25.8
BUFx24    26.9      29.2
========= ========= =========

Flip-flops
~~~~~~~~~~

Synthesis maps every register to ``DFFHQNx*`` in the threshold voltage that
its paths need, and the floorplan step swaps each for its scan twin. The
flow's ``FLOP_VT`` names the slowest threshold voltage allowed. It is RVT.
LVT flip-flops (run r08-lvt-flops) gave 7.5 ps more setup slack by the
flow's own extraction, which the block does not need, but took 5,249 more
hold cells and leaked 278 uW at SS against 45 uW.

Tie, tap and filler cells
~~~~~~~~~~~~~~~~~~~~~~~~~

Ties are ``TIEHIx1`` and ``TIELOx1`` and taps ``TAPCELL``, all RVT. Fill
uses the decap cells ``DECAPx10`` to ``DECAPx1`` first and then ``FILLER``
and ``FILLERxp5``.

Hold buffer
~~~~~~~~~~~

The hold buffer is ``HB4xp67_ASAP7_75t_R``. Every input of the two macros
needs 50 ps of hold at every corner, since the macros have a single typical
view. Into one macro input (5 fF) from a 10 ps edge at FF the cell takes:

========= ====== ========= =========
Cell      Vt     Rise (ps) Fall (ps)
========= ====== ========= =========
HB4xp67   RVT    58.6      65.1
HB4xp67   LVT    49.3      54.1
HB3xp67   RVT    48.8      52.4
BUFx2     RVT    19.7      20.0
========= ====== ========= =========

With the 5% early derate the RVT cell still gives 55 ps, and the launching
flop adds its own clock-to-output, so one cell covers a macro input. The LVT
cell falls below 50 ps after the derate and leaves nothing for the clock
skew between a flop and its macro.

RC table
--------

The estimates before extraction use per-layer resistance and capacitance per
micron, fitted to the extraction that the flow uses for its views and
checks. The calibration layouts are the platform's gcd, placed at 40%, 55%
and 65% utilization (placement density 0.7, 0.8 and 0.9). At each density it
is routed three times, on M2 to M7, M4 to M7 and M6 to M7, so that every
signal layer carries some 1,000 um. The densities bracket the block's 54%.
The nine layouts are pooled because gcd is small. One set of three layouts
has only 60 to 75 nets longer than 5 um, and its per-layer values move by
up to a quarter from one density to the next.

Each layout is extracted with the platform's rules by the router that
routed it. OpenRCX in a plain openroad session gives 5 to 8% less
capacitance than the router's extraction on the same routed block with the
same rules, and a table fitted to it reads low against the views by that
much.

For every signal net the routed length on each layer and the via count on
each cut layer are taken from the DEF, and the net's total from the SPEF.
The total includes coupling capacitance, which is about a third of the
block's wire capacitance. A non-negative least-squares fit then gives:

* capacitance = the sum over layers of length times C;
* resistance = the sum over layers of length times R, plus a term per via.

The capacitance model has no via or constant term, because the estimate has
none. Such terms take part of every net's capacitance away from the layers
(10% of it on the routed block), and the estimate never gives it back.

===== ======== ============== ============= ================== =================
Layer Source   Routed (um)    R (ohm/um)    C (fF/um)          Rules C (fF/um)
===== ======== ============== ============= ================== =================
M1    rules    0              31.3          0.205              0.205
M2    fit      944            29.8          0.197              0.193
M3    fit      1124           31.3          0.129              0.198
M4    fit      1138           18.0          0.152              0.225
M5    fit      1067           19.0          0.197              0.228
M6    fit      1446           11.9          0.237              0.290
M7    fit      1124           12.5          0.225              0.285
M8    rules    0              8.45          0.224              0.224
M9    rules    0              8.90          0.225              0.225
===== ======== ============== ============= ================== =================

On the 196 nets longer than 5 um, the fitted capacitance is within 6.5% of
the extracted value at the median and 19.9% at the 95th percentile. The
resistance is within 0.1%, since the extraction takes it from one table per
layer. The rules column is a wire at minimum spacing on both sides over the
layer below, the densest case, which the routed nets rarely meet.

M1 carries no routed signal, and M8 and M9 carry only power, so their values
come from the rules: resistance at minimum width, and capacitance as in the
rules column. M8 and M9 need a resistance for the IR analysis of the flow.
Neither the rules nor the technology LEF give the cuts a resistance, but
the router's extraction gives each cut one, which the fit recovers (27.7 ohm
for V1 to V3, 20.7 ohm for V4 and V5, and 15.5 ohm for V6). V7 and V8, which
no signal uses, take the platform's own values (8.2 and 6.3 ohm). The signal estimate (``set_wire_rc -signal``) is the
length-weighted mean of M2 to M4, and the clock estimate is M5, where the
leaves of the tree are routed.

Calibration source
~~~~~~~~~~~~~~~~~~

The gcd samples are the default source, and a clean checkout reproduces the
committed files from them. With ``--layout DEF --parasitics SPEF`` the
generator fits on a routed layout and its extraction instead, for example
``views/ipe.def`` and ``views/ipe_slow.spef`` of a flow run. The second line
of ``tech/rc.tcl`` and ``tech/rc_fit.csv`` names the source, for a layout
with the first 16 hex digits of the SHA-256 of both files.

The block's own fit is a cross-check, not the committed table. It is tied
to one layout of one block, while the next blocks inherit the table. It also
reads high at global route, because the global-route estimate of a net's
capacitance is about 10% above the same table applied to the net's detailed
route. On the routed block of the run below it gives:

===== ============= ================ ======================
Layer Block (um)    Block C (fF/um)  Committed C (fF/um)
===== ============= ================ ======================
M2    81,174        0.226            0.197
M3    129,591       0.159            0.129
M4    98,633        0.175            0.152
M5    96,180        0.169            0.197
M6    94,168        0.182            0.237
M7    42,236        0.174            0.225
===== ============= ================ ======================

Applied to the detailed routes, the committed table gives the extracted
wire capacitance of the block's signal nets to within 2% in total. Per net,
even the block's own fit is off by 12% at the median and 53% at the 95th
percentile, because a net's coupling depends on its neighbours, which no
per-layer value can follow.

Clock nets are left out of every fit. On the block their wires carry about
18% less capacitance per micron than signal wires, and the committed table
puts the clock wire capacitance 26% above extraction. The clock tree
stage builds on this estimate (``set_wire_rc -clock -layer M5``), so it sees
a slower tree than the one it gets.

Correlation
~~~~~~~~~~~

The correlation was measured by two complete flow runs from the same
netlist through ``make checks``, one with the previous table (fitted to
OpenRCX in openroad, with via and constant terms) and one with this table.
The first run used the previous table in every stage but the ECO round,
which reads ``tech/rc.tcl`` directly. The global-route figures of both runs
are timed with each run's own table on its final database, and extraction
is the router's, as in the views.

================================== =============== ============ =============
Figure                             Previous table  This table   Limit
================================== =============== ============ =============
Path delay error, median           7.55%           1.40%        5%
Path delay error, 95th percentile  13.42%          5.13%        10%
Signed median error                -7.55%          +1.25%
Setup WNS after global route       72.3 ps         33.3 ps
Setup WNS after extraction         -14.8 ps        29.6 ps
Setup WNS after the ECO            3.6 ps          29.6 ps
Hold WNS at FF after the ECO       12.4 ps         14.5 ps
``core_clk`` insertion, largest    370.5 ps        364.3 ps     350 ps
``core_clk`` skew                  66.2 ps         46.7 ps
Instances                          61,771          63,961
================================== =============== ============ =============

The path delay error is taken over the 1,000 worst setup paths after
extraction, and the signed error is the estimate less the extracted delay.
The estimate now runs slightly high, so repair at global route is a little
pessimistic.

Sign-off extracts with OpenRCX in openroad. Timed on that extraction of the
same final layout, the error is 3.25% at the median and 8.74% at the 95th
percentile with this table, again with the estimate high, and 0.88% and
2.72% with the previous table. The previous table therefore matched the
sign-off extraction and missed the router's, and this table meets the
limits against both, with less room against the sign-off extraction. Both
runs miss the 350 ps insertion cap at SS, so the miss does not come from the
table. It came from clock gates whose registers spread over the core, and
the gate copies of the clock tree removed it (run r07, 325.6 ps). The run with this table holds 796 more repair
buffers, 286 more clock buffers and 1,157 more hold buffers, as placement
and the clock tree now see heavier wires.

Stage margins
-------------

Each stage repairs to a margin on top of the sign-off constraints, which
already hold the 35 ps setup and 10 ps hold uncertainty and the derates. The
margin shrinks as the stage sees more of the final layout, and reaches zero
after detailed routing, where the figure is sign-off's own.

================ ============ ===========
Stage            Setup (ps)   Hold (ps)
================ ============ ===========
synthesis        110          0
floorplan        90           0
placement        70           0
clock tree       45           14
global route     20           18
detailed route   0            0
================ ============ ===========

The setup margins are derived from the last stage upward.

* Global route. On the 1,000 worst setup paths of the run above, whose
  median delay is 813 ps, the estimate after global routing falls more than
  10.8 ps below the extracted delay on only 5% of the paths. The margin is
  20 ps.
* Clock tree. Wires are still Steiner estimates, which global routing
  lengthens by detours and layer changes. About 7% more wire delay on a
  critical path adds 25 ps, for 45 ps. This is the margin that an endpoint
  must meet at the clock tree stage to pass after extraction.
* Placement. Clocks are ideal, and the tree's skew budget is 80 ps. Critical
  paths run between registers that share a tap, where about a third of that
  budget appears, so 25 ps is added, for 70 ps.
* Floorplan. Legalization and repair buffering follow, and 20 ps is added,
  for 90 ps.
* Synthesis. The netlist has no scan flops yet, and the scan multiplexer
  costs an ASAP7 path about 18 ps. With 20 ps added the margin is 110 ps,
  10% of the period.

Hold is not repaired before the tree, because ideal clocks give no skew to
repair against. The two hold margins are measured on a run of the flow that
repairs no hold before routing and in the ECO (``make hold-margins``, in a
work folder of its own). Its placement and tree are those of the normal
flow. Only the 93 hold cells that setup repair adds on its own, 88 of them
before macro inputs, remain. The run writes the hold slack of every endpoint
at the clock tree stage, after global routing and after extraction, each the
worst of the SS and FF corners. The change from the stage to extraction is
as follows.

============ ============= ========== ========== ========= ========= =========
Stage        Endpoints     Count      Median     5th pct.  1st pct.  Least
============ ============= ========== ========== ========= ========= =========
clock tree   scan inputs   10,735     +0.6       -1.7      -9.1      -38.0
clock tree   macro inputs  1,272      +3.1       -4.4      -11.7     -35.8
clock tree   other         11,235     +2.0       -9.0      -14.4     -46.9
global route scan inputs   10,735     +0.3       -3.4      -8.0      -22.8
global route macro inputs  1,272      -2.0       -18.1     -28.0     -49.2
global route other         11,235     -0.1       -16.8     -28.9     -66.5
============ ============= ========== ========== ========= ========= =========

Figures are in ps, and a negative change means less slack after extraction.
Most endpoints move by a few picoseconds. Every drop of more than 25 ps
belongs to an endpoint with at least 44 ps of stage slack, such as the data
inputs of the filter pipelines, which have 235 to 245 ps after global
routing. No repair touches these endpoints.

A margin must keep every endpoint that meets it at the stage from failing
after extraction. Of the 23,242 endpoints with a hold check, 642 fail after
extraction in the measuring run. The largest stage slack among them is the
smallest margin that the run supports. The margin is the next whole
picosecond above it plus an allowance of 7 ps.

============ ============== =========== ========== ======================== ========
Stage        Measuring run  Endpoints   Failing    Largest stage slack of   Rule
                                        after      a failing endpoint
                                        extraction
============ ============== =========== ========== ======================== ========
clock tree   first          23,242      642        7.0 ps (index key macro  14 ps
                                                   data input)
clock tree   r08-hold-      23,216      715        5.9 ps (filter macro     13 ps
             margins                               data input)
global route first          23,242      642        9.7 ps (index key macro  17 ps
                                                   data input)
global route r08-hold-      23,216      715        10.2 ps (fence macro     18 ps
             margins                               data input)
============ ============== =========== ========== ======================== ========

The first measuring run had the clock tree of r07, and r08-hold-margins
(``make hold-margins`` at commit 9edcfd6) the repeated trunk of r08. The
margins take the larger figure of the two runs: 14 ps at the clock tree
stage and 18 ps at global route. The distribution table above is the first
run's. In r08-hold-margins the least change of the endpoints with 0 to 20 ps
of stage slack is -13.8 ps at the clock tree stage and -15.3 ps at global
route.

The allowance covers what the measuring run cannot show. Repair leaves many
endpoints just above the margin, and among the endpoints that the run has
within 20 ps above zero the largest drop is 13.6 ps at the clock tree stage
and 13.9 ps at global route. Both margins clear these drops. The allowance
also covers the wires of the hold cells themselves, which the measuring run
does not contain. Unlike the setup margin, the hold margin does not shrink
at global route, because the drops measured there are no smaller. The check
of stage margins holds every run of the flow to the rule above, for setup
and hold at both stages. The 50 ps hold need of every macro input is part of
the macros' Liberty, so no margin is meant to cover it.
