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
``tech/dont_use.txt``       Don't-use patterns, each with its reason
``tech/cells.mk``           Don't-use, clock, tie, hold and filler cells as
                            flow variables
``tech/cell_delays.csv``    Liberty delays behind the hold and clock choices
``tech/rc.tcl``             ``set_layer_rc`` and ``set_wire_rc`` for M1 to M9
``tech/rc_fit.csv``         The RC fit per layer and its residual
``tech/margins.tcl``        Setup and hold margin of each stage, in ps
=========================== ==================================================

The generator routes its sample layouts in ``build/tech``, with the router
that ``OPENROAD_EXE`` names as in the rest of the flow, and reuses them when
they are present. From a fresh folder it writes the same files again. The
stock router stops on the sample routed from M4 upward (DRT-0255 on the
clock nets), so the generator must be run with the project's router.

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

Clock, tie and filler cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``,
``BUFx16f`` and ``BUFx24``), with ``BUFx24`` as the root buffer beside the
clock pin. LVT inverters ``CKINVDCx8`` to ``CKINVDCx20`` are listed for a
trunk built by script. Their rise and fall delays differ by less than 4 ps
at SS into 20 fF for the buffers, which keeps duty cycle through a deep tree.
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
micron fitted to OpenRCX. The platform's gcd is routed three times at 40%
utilization and a placement density of 0.7, on M2 to M7, M4 to M7 and M6 to
M7, so that every signal layer carries a few hundred microns. At a lower
density the coupling term falls, and the fit would read low for a block at
54%. Each layout is extracted with the platform's rules, and for every
signal net the routed length on each layer and the via count on each cut
layer are taken from the DEF. A non-negative least-squares fit then gives:

* capacitance = the sum over layers of length times C, plus a term per via and
  a constant;
* resistance = the sum over layers of length times R, plus a term per via.

===== ======== ============== ============= ================== =================
Layer Source   Routed (um)    R (ohm/um)    C (fF/um)          Rules C (fF/um)
===== ======== ============== ============= ================== =================
M1    rules    0              31.3          0.205              0.205
M2    fit      295            30.2          0.160              0.193
M3    fit      390            31.4          0.118              0.198
M4    fit      362            18.2          0.109              0.225
M5    fit      377            19.1          0.154              0.228
M6    fit      452            11.9          0.189              0.290
M7    fit      369            12.6          0.163              0.285
M8    rules    0              8.45          0.224              0.224
M9    rules    0              8.90          0.225              0.225
===== ======== ============== ============= ================== =================

On the 64 nets longer than 5 um, the fitted capacitance is within 4.4% of the
extracted value at the median and 16.8% at the 95th percentile. The
resistance is within 0.2% and 0.9%, since OpenRCX takes it from one table
per layer. The rules column is a wire at minimum spacing on both sides over
the layer below, the densest case, which the routed nets rarely meet.

M1 carries no routed signal, and M8 and M9 carry only power, so their values
come from the rules: resistance at minimum width, and capacitance as in the
rules column. M8 and M9 need a resistance for the IR analysis of the flow.
Neither the rules nor the technology LEF give the cuts a resistance, so the
fitted via terms, near 1 ohm, only absorb the short wire pieces at each via.
V7 and V8, which no signal uses, take the platform's own values (8.2 and
6.3 ohm). The signal estimate (``set_wire_rc -signal``) is the
length-weighted mean of M2 to M4, and the clock estimate is M5, where the
leaves of the tree are routed.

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
clock tree       45           25
global route     20           15
detailed route   0            0
================ ============ ===========

The setup margins are derived from the last stage upward.

* Global route. A near-critical path has about ten nets and about a third of
  its delay in wires, some 350 ps. The fit's 95th-percentile error of 16.8%
  per net, averaged over ten independent nets, is about 5% of that wire
  delay, or 18 ps. The margin is 20 ps.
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
repair against. At the clock tree stage 25 ps covers the change in clock
latency when the leaves are routed on M5 and the scan shift paths, whose
launching and capturing flops are neighbours. At global route 15 ps remains
for the difference between the estimated and extracted clock nets. Note that
every macro input already carries its 50 ps hold need in Liberty, so the
margin is not meant to cover it.
