Integration notes
=================

``ipe`` is delivered as one flat hard block with twelve SRAM macros. It is
timed at SS, 0.63 V, 100 C with 5% OCV, and for hold also at FF. The port
behaviour, the ring frame format, the register map and the DRAM layout are
specified in the interface chapter. These notes cover what the chip must
provide around the block and what it receives.

Clocks
------

=============== ============ ======================================================
Clock           Frequency    Source
=============== ============ ======================================================
``core_clk``    900 MHz      NAND PHY clock generator, beside the south-west corner
``ring_clk``    100 MHz      Ring clock, asynchronous to ``core_clk``
=============== ============ ======================================================

In scan shift both clocks run at 100 MHz. The block's tree starts at its
clock pin, and the chip's tree ends there. The chip balances the pin so that
the block's registers, at the insertion delay below, meet the chip's registers
that face them: the port budgets count from the mean arrival at the block's
registers, which is the reference register's arrival in the table.

The figures come from the committed Liberty views (its clock pin's earliest
and latest sink, rising edge, ideal edge at the pin, without derate) and from
flat timing of the routed block with the hand-off parasitics and SDC and the
5% OCV derate (reference register, latest arrival). ``make
reference-registers`` reads both, one corner a session, and writes them to
``build/flow/checks/reference_registers.csv`` (``build/eco/checks`` for
release 1.1). The figures below are its output on the release 1.1 database
and views of run r10, read on r10's build after the run. On release 1.0 the
``core_clk`` figures are the same, and the ``ring_clk`` figures are up to
0.7 ps lower, because the new flip-flops load two ring clock leaves.

============ ===== ============== ============ ============ ========== ==========================
Clock pin    Edge  Pin position   Corner       Earliest     Latest     Reference register
                   (um)                        sink (ps)    sink (ps)  (ps, derated)
============ ===== ============== ============ ============ ========== ==========================
``core_clk`` south x = 5.96, M5   SS           242.9        308.2      294.8
``core_clk`` south                FF           169.8        215.2      203.4
``ring_clk`` south x = 211.31, M5 SS           86.4         122.0      101.4
``ring_clk`` south                FF           55.0         80.5       65.0
============ ===== ============== ============ ============ ========== ==========================

The reference registers are the ones that the hand-off SDC names. The SDC is
resolved at SS, so they are the registers nearest the SS mean arrival, and
the FF figures are taken at the same registers.

============ ===================================================
Clock        Reference register (clock pin)
============ ===================================================
``core_clk`` ``u_context.g_context[2].key[107]$_SDFF_PP0_/CLK``
``ring_clk`` ``u_ring.g_base[0].fence_byte[0]$_SDFF_PP0_/CLK``
============ ===================================================

The spread between earliest and latest sink is the skew that the chip must
not add to: 65.3 ps for ``core_clk`` at SS and 45.4 ps at FF, underated. It
includes the twelve SRAM macros, whose clock pins are reached earlier than the
registers. At the registers alone the own check (``make eco-checks`` in run
r10, same database and views) measures 56.1 ps at SS with derate, and
333.7 ps of insertion at the latest register, against the specification's
80 ps and 350 ps. That check times the clock pin with the board's driver, as the
block's own constraints do.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted
asynchronously. Each is synchronized in its own domain, and every register
then resets synchronously. The interface chapter under Resets gives what each
reset does at the ports.

============== =============== ================================ =================================
Pin            Clock running   Minimum low time                 Released
============== =============== ================================ =================================
``core_rst_n`` both            5 ``ring_clk`` periods (50 ns)   fourth ``core_clk`` edge after the
                                                                rise
``ring_rst_n`` both            5 ``ring_clk`` periods (50 ns)   third ``ring_clk`` edge after the
                                                                rise
============== =============== ================================ =================================

Both pins are timed as asynchronous inputs: a maximum delay of 1,111 ps from
the pin to the synchronizer bounds their wire, and they have no hold check.
The two resets can be asserted alone or together.

A core reset forgets all outstanding AXI reads. Beats of a read issued
before the reset could otherwise arrive after it on an ID that a new fetch
uses, and corrupt that fill. The interconnect port of the block must
therefore be held in reset around a core reset:

=============================== ==================================================
Step                            Rule for the AXI interconnect port
=============================== ==================================================
``core_rst_n`` falls            Keep the port running: on the first three
                                ``core_clk`` edges after the fall the block may
                                still complete a request or AR transfer.
Fourth ``core_clk`` edge after  The block's ports are quiet. From here the port
the fall                        may enter reset, and must drop every read that
                                the block has issued.
``core_rst_n`` rises            The port must be out of reset, with no beat of an
                                earlier read left in flight, before the fourth
                                ``core_clk`` edge after the rise, the first edge
                                at which the block can accept a request or a
                                beat.
=============================== ==================================================

Ring
----

The block is one node of the 8-bit register ring, and answers frames
addressed to its ``RING_NODE`` parameter (8'h01 by default). Every other frame
is forwarded one ``ring_clk`` cycle later. The frame format and the register
map are given in the interface chapter under Ring.

Firmware installs runs with an apply:

1. Write ORDER0 to ORDER7, ORDER_COUNT and, when a run is loaded, DESC_SLOT,
   FENCE_COUNT and the three bases.
2. Write APPLY.
3. Read STATUS until APPLY_BUSY is clear. The staging registers can then be
   written for the next apply.
4. Read REFUSED in STATUS, and clear it with STATUS_CLEAR.
5. From release 1.1, read STATUS until INSTALL_BUSY (bit 5) is clear. The
   apply is then installed, and FENCE_FAIL is final for it.

With release 1.0, FENCE_FAIL can be set after step 4, when the fence fetch
of the apply ends with an error response. A write that is refused while APPLY_BUSY is set changes
nothing, and firmware must repeat it once APPLY_BUSY is clear. A run slot whose fence fetch failed
stays in the order list and returns ``res_error`` until it is loaded again
without error.

DRAM layout
-----------

The layout of fences, filter partitions and index blocks is given in the
interface chapter under DRAM layout. Each run slot needs three regions, each
aligned to 4 KB.

=================== ========== ============================================
Region              Size       Contents
=================== ========== ============================================
Fences              1 KB       64 fences of 16 bytes
Filter partitions   64 KB      64 partitions of 1 KB
Index blocks        160 KB     64 blocks of 128 keys (128 KB), then their
                               pointers (32 KB)
=================== ========== ============================================

The bases are 40-bit byte addresses, of which the ring registers carry bits
39 to 12.

H3 hash
-------

Hash bit ``i`` is the parity of ``req_key & ROW[i]``. Bits 5 to 0 select the
filter word and bits 12 to 6, 19 to 13, 26 to 20 and 33 to 27 the four bit
positions in it. Firmware that builds the filters must use the same rows. The
rows below were generated by ``scripts/h3_constants.py --rst``, and the same
script prints them as Verilog with ``--verilog``. The rows come from
splitmix64 seeded with ``0x4950455F48330001``, two 64-bit words a row with the
high word first. Each row is written most significant hex digit first, with
bit 127 of the mask on the left.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Row
     - Mask
   * - 0
     - ``2c2e4ae4e05d39754a2faa4bbb7cff72``
   * - 1
     - ``996282583d97797377a5ab01b2b20544``
   * - 2
     - ``4572f97d3043d484add75bbfaa049d46``
   * - 3
     - ``0a70417dfefff3911397556508b8fc45``
   * - 4
     - ``65250c0406a806002a090c8fb07bb801``
   * - 5
     - ``f64ec0c0b1f305b31a43bcd56bd1e931``
   * - 6
     - ``525fe4ecf42ef2e4d14b78ea41207ade``
   * - 7
     - ``38dd40f94f0dfc5ff4c32ffb60032d79``
   * - 8
     - ``231149099fec5a32d5878d9ff0610ac6``
   * - 9
     - ``b6d09650e8660d55009300decf10108a``
   * - 10
     - ``4808ced8695bf352fb863742502f484d``
   * - 11
     - ``cac3928b89c2dfc6350ad013608c7831``
   * - 12
     - ``de6ba75d740d74b307816a19fae8afc9``
   * - 13
     - ``2e24d0bd6813db9f56d947262cb2a34a``
   * - 14
     - ``c5cd4be1e5b90c21935a7b98246deefa``
   * - 15
     - ``c9ce54ce6bc67ce29b6031128c62d019``
   * - 16
     - ``5e7768db3c775fa15c63e370af38373d``
   * - 17
     - ``3f1c48fd726ee7b83459f1156cb9e54e``
   * - 18
     - ``ee2371eaa17d342448355b860795e6d1``
   * - 19
     - ``86a9925d76fe641bf4f140943e5ae11e``
   * - 20
     - ``8ff923e932f434d0a0d5465c299b5816``
   * - 21
     - ``56f51f192bba5b5160780442d194da4d``
   * - 22
     - ``29e728a28c03e2676ec3abab40d96254``
   * - 23
     - ``3a10ccf8f0cb3ef9a76bd73ac7f83140``
   * - 24
     - ``cac72f63b0fa38db5b434fd936afac78``
   * - 25
     - ``ac2540b3f538d3a9100a967abfdbbb8a``
   * - 26
     - ``b68ead37f036d6689668ffc25cad31f0``
   * - 27
     - ``38b9dad084a236494c5722eb397e1c85``
   * - 28
     - ``ec2d19a720b1481cd3a719ea328d9f57``
   * - 29
     - ``573d46aae181285f8d4529b1ba71907b``
   * - 30
     - ``411d706333b0f6026290cfe73ede60cf``
   * - 31
     - ``1778de8985b7f6b9565e8553c6acb969``
   * - 32
     - ``7a61ee3f26040e4add436af23a9935e7``
   * - 33
     - ``dd03fc03481dd17283f7551f151dbe7f``

Clock and port budgets
----------------------

The block's ports are timed against the input and output delays listed in
the specification under Timing budget. The delays count from the mean arrival
of the block's clock at its registers, not from the clock pin. The chip's
path from its register to an input pin must fit in the input delay, and
its path from an output pin to its capturing register must fit in the output
delay.

The block was timed with all inputs, the clock ports included, driven by
``BUFx4_ASAP7_75t_R`` and with all outputs driving 5 fF. A weaker driver or a
larger load at the chip level must be buffered there, or the block's timing
no longer holds. The outputs come from flip-flops, and no path runs from an
input to an output. The block therefore adds no combinational path to the
chip.
``axi_arsize`` and ``axi_arburst`` are constant.

``scan_en`` must be low in functional mode. ``scan_in`` and ``scan_out`` are
timed only in shift mode.

Pins
----

Every signal pin lies on the block's edge, as the floorplan places it; the
counts and ranges below are read from the committed abstract. Positions are
in um from the block's south-west corner, along the edge.

============ ===== ============================================ ====== ================
Edge         Layer Pins                                         Count  Range (um)
============ ===== ============================================ ====== ================
west         M4    ``req_*``, ``res_*``                         198    17.5 to 75.0
east         M4    ``axi_rdata``                                256    107.9 to 161.2
east         M4    other ``axi_*``                              66     0.8 to 93.2
south        M5    ``core_clk``                                 1      6.0
south        M5    ``scan_in``, ``scan_out``, ``scan_en``       33     20.2 to 253.2
south        M5    ``core_rst_n``, ``ring_rst_n``               2      199.6, 207.4
south        M5    ``ring_clk``, ``ring_in_*``, ``ring_out_*``  19     211.3 to 215.5
north        --    none (the macro row lies along it)           0      --
============ ===== ============================================ ====== ================

The block is 258.444 x 163.350 um. Signals inside it use M1 to M7, and M8
and M9 carry its supply. The abstract blocks the whole outline on M1 to M9,
so the chip routes around the block.

Power
-----

VDD and VSS are the block's M9 straps, which are its supply pins, and the
chip connects its supply to them.

===== ========== ========== =========== ==================================================
Layer Direction  Width (um) Pitch (um)  Role
===== ========== ========== =========== ==================================================
M9    vertical   1.6        21.6        Supply pins: VDD from x = 8.56, VSS from
                                        x = 5.36, from 2.15 to about 161.3 um in y,
                                        twelve of each
M8    horizontal 1.6        21.6        Joins the M9 straps to the M7 grid; no pin
M7    vertical   0.544      10.8        Core and macro grid below
===== ========== ========== =========== ==================================================

The chip feeds the M9 straps from its bumps or from its own M9 straps, which
must meet the block's at the same x positions. The block's own static drop,
measured by sign-off with every M9 strap as a source and the workload's power
(68.2 mW at SS), is 0.91% of the supply on the worse rail in run r09, against
its 2% share. The chip's drop to the M9 pins comes on top, and the chip's
budget must leave the block's 2% free.

The macro power used for the IR analysis is an estimate for an access every
cycle, because the macro models are abstract. The figures are given in the
specification under Power grid and IR drop.

Scan
----

Sixteen chains, stitched by location after the clock tree, leaf by leaf.
``scan_en`` high shifts them at 100 MHz on both clocks, and must be low in
functional mode. The lengths of release 1.0 are those of run r09's stitch
report. Release 1.1 adds its five flip-flops to two chains, each beside a
register on the same clock leaf: ``install_seen`` to chain 11, and the
install synchronizer and the acknowledge delay to chain 15. The scan-shift
simulation of ``make eco-checks`` measured the lengths of release 1.1 on its
netlist in run r10.

======== ============ ================ ================ ==================================
Chains   Clock        Length, 1.0      Length, 1.1      Ports
======== ============ ================ ================ ==================================
0 to 10  ``core_clk`` 705 each         705 each         ``scan_in[n]``, ``scan_out[n]``
11       ``core_clk`` 705              706              ``scan_in[11]``, ``scan_out[11]``
12, 13   ``core_clk`` 705 each         705 each         ``scan_in[n]``, ``scan_out[n]``
14       ``core_clk`` 706              706              ``scan_in[14]``, ``scan_out[14]``
15       ``ring_clk`` 159              163              ``scan_in[15]``, ``scan_out[15]``
======== ============ ================ ================ ==================================

The scan flip-flops have only an inverting output, so each chain inverts at
every stage; the tester's patterns follow from the chain order in the
netlist. The chain order is not a separate view: the netlist holds it.

Hand-off views
--------------

``make views`` builds every view from the final routed database, after the
ECO round, in sessions of one corner and one mode each (``flow/views.tcl``).
The abstract and the two Liberty views are committed in ``views/``, and the
sign-off's rebuilt check proves at every run that they equal the views just
built. The others stay in the build folder, ``build/flow/views``.

The router writes its own stamp on the first line of each view, and ``make
views`` replaces it with the project's header in the abstract, the Liberty
views and the SDC. A view whose first line lacks the stamp stops the target,
so that a changed writer cannot bring an unexpected header into the committed
views.

The hand-offs are release 1.6 at 900 MHz and release 1.7 at 1,000 MHz
(Releases 1.6 and 1.7, below). ``make views`` also builds the same views from
the database of the functional ECO (``make eco-views`` alone), with the patched constraints, into
``build/eco/views``, and its abstract and Liberty views are committed in
``views/eco/``, which the rebuilt check of ``signoff/ipe_eco.toml`` compares.
The views of release 1.0 in ``views/`` stay for a chip that still uses that
release. Both releases have the same outline, pins and pin order, and the two
abstracts are identical. The Liberty views of release 1.1 are written anew
from its database, whose three clock leaves carry the new flip-flops, so
their figures move slightly from those of release 1.0.

=================== ========================== ==================================================
View                File                       Use
=================== ========================== ==================================================
GDS                 ``ipe.gds``                Layout for the chip's merge; standard cells
                                               merged, the kit's fakeram macros have no layout
Abstract            ``views/ipe.lef``          Placement and routing at the chip: outline, pins
                                               on their edges, blockages, M9 supply pins
Liberty SS          ``views/ipe_slow.lib``     Chip timing at SS, written with only the SS
                                               libraries loaded
Liberty FF          ``views/ipe_fast.lib``     Chip hold at FF, written with only the FF
                                               libraries loaded
Netlist             ``ipe.v``                  Chip simulation, equivalence and flat timing,
                                               without taps, fill and decap cells
SPEF SS, FF         ``ipe_slow.spef``,         Flat timing of the chip with the block's
                    ``ipe_fast.spef``          parasitics, one file per corner, with the kit's
                                               via resistances
SDC                 ``ipe_func.sdc``,          The block's constraints in each mode, every value
                    ``ipe_shift.sdc``          resolved, read against the netlist view alone
=================== ========================== ==================================================

The Liberty views and the SDC come from the constraints without the board's
driving cell, which would count the clock pin's driver into every arc. The
Liberty arcs hold underated delays, and the chip applies its own derate to
the block as to every cell. The kit has one extraction model, so the SS and FF
parasitics are one extraction, as in sign-off; the SDC is resolved at SS, so
its reference registers are those of the SS mean arrival. The Liberty views
hold the ``func`` mode only; shift timing at the chip uses the ``shift`` SDC
with the netlist and parasitics.

The extraction takes the wires from the kit's rules file and the via
resistances from the kit's RC script (``setRC.tcl`` of the platform), read
when the views are built, as sign-off does. The database itself holds the via
values of the fitted estimate table, which would give about a quarter more
resistance. ``make compare-spef`` compares the SS parasitics with sign-off's
of the same database (``SIGNOFF_SPEF_DIR``, written by any sign-off run that
reaches its slack check, such as the one in ``make signoff``), and times the block's setup paths with each file in a
session of its own, with the same constraints and libraries. The target fails
when sign-off's file is missing. The totals must agree within 10%, the
specification's bar for global-route delay against extraction at the 95th
percentile. The slack tolerance is 20 ps, which is what a rise of 10% in every
capacitance and resistance of sign-off's own file costs the worst path (from
54.3 ps to 34.1 ps). The figures below come from ``make eco-checks`` in run
r10, on the release 1.1 database with the parasitics of that run's sign-off
of ``ipe_eco``. ``make checks`` on release 1.0 in the same run gave the same
percentages and a slack difference of -18.06 ps (36.28 ps against 54.34 ps).

======================== ============ ============ ============ ===========
Figure at SS             Hand-off     Sign-off     Difference   Tolerance
======================== ============ ============ ============ ===========
Total net capacitance    118.63 pF    109.62 pF    +8.2%        10%
Total net resistance     25,088 kohm  25,501 kohm  -1.6%        10%
Worst setup slack        36.8 ps      54.8 ps      -18.1 ps     20 ps
======================== ============ ============ ============ ===========

The router's extraction gives 8.2% more net capacitance in total than
sign-off's, so flat timing at the chip sees the block's paths later than
sign-off does. Over the ten worst endpoints the hand-off slack is 12.6 to
18.1 ps lower. A copy of the hand-off file with every resistor a
quarter higher (``tests/cases/spef_resistance_bad.awk``) fails the comparison
on resistance and slack, which the target shows at every run.

Both extractions read the same rules file, model 0, the same via
resistances and the same coupling threshold (0.1 fF), and neither writes the
supply nets. The gap comes from the router's own extraction engine, which
counts capacitance that sign-off's extractor (OpenRCX) leaves out. The
following was measured on the release 1.1 database of run r10, by extracting
copies of its DEF with both engines:

* The vias carry capacitance in the router's extraction (5.4 pF with the vias
  alone, 1.5 pF in the full layout) and none in sign-off's.
* The metal inside the standard cells counts as surroundings in the router's
  extraction: moving every cell off the wires lowers its total by 1.4 pF, and
  sign-off's by 0.1 pF.
* The wires alone, without vias, come out 6.9% higher (117.1 against
  109.5 pF). Extracted one layer at a time, M2 (with its V1 cuts) is 12.3% higher, M3 5.9%, M4
  6.3%, M5 4.5%, M6 0.4% and M7 2.6% lower.

The gap is therefore largest on short nets in the lower layers:

=============================== ======== ============ ============ ==========
Nets at SS (release 1.1, r10)   Nets     Hand-off     Sign-off     Difference
=============================== ======== ============ ============ ==========
Clock                           1,628    7.11 pF      6.44 pF      +10.3%
Signal                          56,549   111.52 pF    103.18 pF    +8.1%
Shorter than 5 um               36,767   9.91 pF      8.45 pF      +17.3%
5 to 50 um                      17,674   54.83 pF     50.17 pF     +9.3%
50 um and longer                3,736    53.89 pF     51.01 pF     +5.6%
Highest layer M2 or M3          32,992   10.39 pF     8.82 pF      +17.7%
Highest layer M6 or M7          6,804    67.84 pF     64.52 pF     +5.1%
=============================== ======== ============ ============ ==========

The fanout moves the gap little (+7.5% at one load, +9.0% above 16). The
router's extraction also keeps only 38.3 pF as coupling, against 59.2 pF in
sign-off's file, because it applies the coupling threshold to each piece of
a coupling rather than to each pair of nets. The grounded part stays in the
total, so the timer sees no difference from that. The resistance of the wires
agrees per micrometre on every layer, and the -1.6% comes from the vias
(about 17.1 ohm a V1 to V3 cut against 17.7 ohm).

No option of the router's extraction removes the via and cell capacitance.
The closest setting, a context depth of one layer, brings the total to
+1.7% by dropping surroundings that sign-off counts, and leaves short nets
7% high and the worst slack 5.3 ps low. A view built for a new period
therefore sets ``VIEW_EXTRACTION=matched``. ``make views`` then extracts with
sign-off's extractor in openroad (``flow/view_extraction.tcl``), from the
final DEF that sign-off reads, with the same rules and via resistances, and
both corners take that one file. The default, ``kit``, keeps the router's
extraction, so the committed views of releases 1.0 and 1.1 are rebuilt byte
for byte. On the release 1.1 database of run r10:

========================================= ============ ============ ============
Figure at SS                              ``kit``      ``matched``  Sign-off
========================================= ============ ============ ============
Total net capacitance                     118.63 pF    109.62 pF    109.62 pF
Total net resistance                      25,088 kohm  25,501 kohm  25,501 kohm
Minimum period of ``core_clk`` (Liberty)  1,074.2 ps   1,056.2 ps
Worst setup slack, flat, at 1.111 ns      +36.8 ps     +54.8 ps     +54.8 ps
========================================= ============ ============ ============

The ``matched`` file has the same nets and values as sign-off's, and differs
only in its header. ``make check-liberty`` passes on the ``matched`` views
within 0.46 ps.

With ``VIEW_REFERENCE_AFTER_PARASITICS=1`` each session reads the parasitics
before the constraints, as sign-off's timing does, so the SDC names the
registers nearest the extracted mean arrival, and ``make reference-registers``
checks the choice in the same order. On run r10's databases the Liberty views
and the abstract come out byte for byte as before, with either extraction,
but the SDC views name other reference registers:

================================ ============================================= =============================================
Views                            ``core_clk``                                  ``ring_clk``
================================ ============================================= =============================================
1.1, before the parasitics       ``u_context.g_context[2].key[107]``           ``u_ring.g_base[0].fence_byte[0]``
1.1, after, ``kit``              ``u_request.entry0[102]``                     ``u_ring.g_base[3].index_byte[1]``
1.1, after, ``matched``          ``u_context.g_context[8].pointer[21]``        ``u_ring.g_base[3].index_byte[1]``
1.0, after, ``kit``              ``u_pipe_fence1.a_addr[0]``                   ``u_ring.g_base[3].index_byte[1]``
================================ ============================================= =============================================

The register named today for ``core_clk`` in release 1.1 arrives 6.6 ps
after the one picked on the same parasitics (274.4 against 267.8 ps at SS,
midway between early and late). Because the SDC views change, the default
stays 0 for releases 1.0 and 1.1. With the ``matched`` file the router's
session and sign-off's pick different registers, whose arrivals lie within
0.02 ps of the mean.

``make view-period`` judges the views against a period of their own: the
slow Liberty view's minimum period of ``core_clk`` must not exceed
``VIEW_PERIOD_PS`` (by default the core period of the check SDC), and no
endpoint may have negative setup slack in flat timing with the hand-off SPEF,
timed in a session of its own. A view without a minimum period for the clock,
or an endpoint table that is missing, empty or has a line that cannot be
read, fails the check. ``make view-period-case`` shows it failing on release
1.1's committed slow view against 1,000 ps, and on the inputs in
``tests/cases/view_period/``. On run r10's release 1.1 database at 1,111 ps
it passes with the ``kit`` views (1,074.2 ps, +36.8 ps).

``make check-liberty`` times the block from each Liberty view in a fresh
session, as the one cell of a top written from the netlist view's ports, and
compares it with flat timing of the routed block at the same corner, with the
``func`` budgets taken against the clock pin on both sides.
On the views of release 1.1 (run r10), every port's setup and hold slack
and every output's latest and earliest clock-to-output arrival agree within
0.46 ps at SS and 0.46 ps at FF (tolerance 1 ps), and within 0.45 ps and
0.43 ps on those of release 1.0. The setup of the two reset
pins is not compared: a maximum delay from the pin that ignores clock latency
bounds them flat, and a Liberty view folds the latency into its setup arc.
A port with a figure on one side and none on the other fails the check, as
does a missing table or a line that cannot be read. A fast view written with
the slow delays fails the check by 262 ps, which the target shows at every
run.

The kit ships no layout for the fakeram macros, so the GDS cannot hold their
contents. The chip must place the real memories' layout under the macro names
and check that their pins, size and timing match the abstract views. Every
figure that depends on the macros' timing or power is an estimate until then.

Macro clocks gated, release 1.4
-------------------------------

Release 1.4 takes the place of release 1.1 at 900 MHz. Its function, ports,
pins, outline, cells, placement and M8 and M9 supply straps are those of
release 1.1, and only wires and vias on M1 to M7 differ, so the chip
floorplan takes it without change. Each macro's clock now stops in a cycle
without an access, which brings the block's power on the bench workload from
68.1 to 45.7 mW (specification, Release 1.4). Its hand-off views stood in
``views/power/`` at its commit, 90d4717, built by ``make power-views`` into
``build/power/views``, with sign-off's extractor and the SDC's reference
registers picked after the parasitics, as for release 1.3. The scan chains
are release 1.1's, and in ``shift`` every macro clock runs as before.

Macro clocks gated at 1,000 MHz, release 1.5
--------------------------------------------

Release 1.5 takes the place of release 1.3 at 1,000 MHz in the same way.
Its function, ports, pins, outline, cells, placement, clock tree wiring and
M8 and M9 supply straps are those of release 1.3, and only signal wires and
vias on M1 to M7 differ, so a chip that took release 1.3 takes it without
change. Its power on the bench workload falls from 76.0 to 51.3 mW, and its
timing, clock latency and skew are release 1.3's within 0.2 ps (run r25;
specification, Release 1.5). Its hand-off views stood in
``views/1ghz_power/`` at its commit, 8814df6, built by ``make power-1ghz-views`` into
``build/power_1ghz/views``, with the grade's view settings. The scan chains
are release 1.3's, and in ``shift`` every macro clock runs as before, which
the gating check's shift stretch shows on the netlist.

APPLY_BUSY mended, releases 1.6 and 1.7
---------------------------------------

Releases 1.6 and 1.7 take the place of releases 1.4 and 1.5. Each mends
APPLY_BUSY at the start of a core reset (interface chapter, Ring registers)
as a functional ECO on the routed database before it: 1.6 on release 1.4,
1.7 on release 1.5. Ports, pins, outline, clock tree and the placement of
every start cell are unchanged; the ring node's logic gains new cones in
place of 78 to 82 cells, with their nets routed again (specification,
Release 1.6). The chip takes either without a floorplan change. The
Liberty views are written anew from each database, and their figures move
slightly from those of releases 1.4 and 1.5. Release
1.6's hand-off views stand in ``views/power/``, built by ``make fix-views``
into ``build/fix/views``, and release 1.7's in ``views/1ghz_power/``, built
by ``make fix-1ghz-views`` into ``build/fix_1ghz/views``, with the grade's
view settings. The scan chains are those of releases 1.4 and 1.5, since no
register was added.

The 1,000 MHz grade, release 1.3
--------------------------------

Release 1.3 takes the place of release 1.1 where ``core_clk`` runs at
1,000 MHz, and replaces release 1.2, which is not a hand-off. Its function,
ports, pins, outline and M9 supply straps are those of release 1.1, so the
chip floorplan takes it without change; only the timing differs
(specification, Release 1.3). Its hand-off views stand in ``views/1ghz/``
and are built by ``make grade-views`` into ``build/flow_1ghz/views``
(abstract, Liberty at SS and FF, netlist, SPEF at SS and FF, one SDC a mode).
They take sign-off's extractor on the final DEF (``VIEW_EXTRACTION=matched``),
and the SDC picks its reference registers after the parasitics are loaded.

=============================== ======================== ======================== ========================
Figure                          Release 1.3 (run r21)    Release 1.2 (run r16)    Release 1.1 (run r16)
=============================== ======================== ======================== ========================
``core_clk`` period             1.000 ns                 1.000 ns                 1.111 ns
Request input, result output    500 ps, 450 ps           450 ps, 405 ps           500 ps, 450 ps
AXI input and output            610 ps                   549 ps                   610 ps
Scan ports in ``func``          450 ps                   405 ps                   450 ps
Ring ports, ``ring_clk``        4 ns of 10 ns            4 ns of 10 ns            4 ns of 10 ns
Mean clock latency at SS        296.5 ps                 290.5 ps                 278.3 ps
Latest sink at SS (own check)   345.9 ps                 341.7 ps                 333.7 ps
Skew at SS (sign-off)           52.5 ps                  46.7 ps                  51.9 ps
Port registers around the mean  within 26.4 ps           within 15.6 ps           within 19.6 ps
Power, bench workload           76.0 mW                  76.6 mW                  68.1 mW
Static IR drop                  1.20 %                   1.17 %                   0.91 %
=============================== ======================== ======================== ========================

The budgets are the outside delays that the block was timed against, from
the mean clock arrival at its registers, and they are the requirements'
figures in picoseconds at both frequencies. A chip that took release 1.2
keeps 50, 45 and 61 ps more on its side of each core-clock port with release
1.3.

The reference registers of the ``func`` SDC view are
``u_runs.g_run[4].fence_last[4]`` for ``core_clk`` and
``u_ring.refused_sticky`` for ``ring_clk``. ``make view-period`` passes on
the grade's views: the slow view's minimum period of ``core_clk`` is
944.18 ps, and flat timing with the hand-off SPEF has +55.72 ps of setup
slack at 1.0 ns (run r21). ``make check-liberty`` agrees with flat timing
within 0.04 ps at SS and 0.03 ps at FF at every port. Release 1.2's views
missed by 1.25 ps at ``scan_out[12]``.

The miss comes from the load axis of the outputs' arcs. The timing model
gives each output the load axis of the cell that drives the port, starting at
the port's own wire capacitance and leaving out inner points where it takes a
table to be linear. The SDC adds a 5 fF pin load to every output, so each
output is timed between two points of its axis, up to 35 fF apart, and the
delay along the long scan wires is not linear across such a gap. With
``VIEW_CHECKED_LOADS=1``, which the grade sets, each ``func`` session of
``make views`` times every output flat at its own load (the output's
capacitance in the view, where its axis starts, plus the ``set_load`` of the
hand-off SDC) at each clock slew of its tables, with the derates off as in the
model's arcs, and ``scripts/view_load_axis.py`` adds that load as a point of
each of the output's tables. ``make check-liberty`` then also requires every
clock-to-output table of both views to hold its output's load within
0.001 fF, and fails on the view and SDC in ``tests/cases/view_load_axis/`` at
every run. Both steps fail on a missing input file, on a line or table that
cannot be read, and on a view without a clock-to-output arc. The default 0
leaves the views of releases 1.0 and 1.1 as they were, and on the grade's
database it gives the same Liberty views byte for byte as the flow did before
the setting. On the grade's database built from commit ae7589d:

=========================================== ============================ ============================
Figure                                      ``VIEW_CHECKED_LOADS=0``     ``VIEW_CHECKED_LOADS=1``
=========================================== ============================ ============================
Worst difference from flat timing at SS     0.59 ps (``scan_out[4]``)    0.04 ps (``axi_rresp[1]``)
Worst difference from flat timing at FF     0.50 ps (``scan_out[14]``)   0.02 ps (``axi_rresp[0]``)
Tables without their output's load          all 1,040 in each view       none
Slow view's minimum period of ``core_clk``  953.26 ps                    953.26 ps
=========================================== ============================ ============================

The committed views in ``views/1ghz/`` are release 1.3's and hold these
points.

Technology set-up
-----------------

The block is the first on this flow, and the blocks that follow inherit its
technology set-up unchanged, adding only their own configuration: the
don't-use, clock-cell, tie and filler lists, the hold buffer ``HB4xp67``, the
RC table fitted to extraction and the stage margins, all generated by ``make
tech`` into ``tech/``, with the shared flow settings in ``flow/shared.mk`` and
``flow/shared_config.mk``. The technology chapter says how a new block uses
them.

What the chip must supply
-------------------------

* Pin constraints for the chip's side of each port, within the budgets
  above.
* ``core_clk`` at the south-west corner and ``ring_clk`` on the south edge,
  with the chip's tree balanced to the block's insertion delay.
* Both resets, held for the minimum length, and the reset of the AXI
  interconnect port around a core reset.
* Power at the M9 pins within the chip's share of the IR budget.
* The real SRAM layout and views in place of the fakeram macros.

Building and testing
--------------------

The test command is ``make ci``. It runs, in order:

1. the sign-off command on the lock, the design description, the testbench,
   its mutants and coverage
2. the patched copy of release 1.1 (``make eco-src``), with the sign-off
   command on its lock, design description and testbench
3. the grade's copy (``make grade-src``), with the sign-off command on its
   lock and design description at 1.0 ns
4. the patched copy of release 1.6 (``make fix-src``), with the sign-off
   command on its lock, design description and testbench, and the failing
   cases of the wiring and power reports
5. the patched copy of release 1.7 (``make fix-1ghz-src``), with the
   sign-off command on its lock, design description and testbench, the
   bench case of the two releases' mend failing on the RTL of releases 1.4
   and 1.5 (``make fix-bench-case``, ``fix-1ghz-bench-case``), the failing
   cases of the activity-share report, and the read capture check on
   releases 1.4 and 1.1 with its failing cases
6. the four-state reset check of both releases, with their failing inputs
   (``scripts/reset_x_check.sh``; with ``--source DIR`` it takes ``rtl/``,
   ``sim/`` and ``tb/`` from another copy, as ``make eco-reset-x`` does for
   release 1.1's)
7. the failing inputs of the two mutant harnesses of release 1.1
8. bench run ``random`` at seed 3 in the four-state simulator over eight
   scheduling seeds, with its failing input
9. synthesis, floorplan and placement
10. the floorplan and scan target check and its failing case
11. the failing cases of the layout checks (``make check-cases``)
12. equivalence of the placed netlist with the RTL
13. the early sign-off of the constraints and taps on the placed design
14. the clock tree stage, with the sign-off equivalence check of its
    netlist, where the clock gate copies first appear
15. the grade's synthesis, floorplan and placement, with the early sign-off
    on them (``make grade-early``)

It ends with a line ``ci: N passed, N failed``. CI leaves out the tree,
routing, views and whole sign-off of every release except release 1.0's
tree stage, the own checks of the routed databases, the independent checks,
the grade's trials and stage reports, and the Murphi models, which ``make
signoff`` and the targets below run.

``make signoff`` rebuilds release 1.0 from a clean checkout to GDS and its
hand-off views, then release 1.1 (``eco-src``, ``function-eco``,
``eco-views``), release 1.4's database (``power-src``, ``power-synth``,
``metal-eco``), release 1.6 (``fix-src``, ``fix-synth``, ``fix-eco``,
``fix-views``), release 1.3 (``grade-flow``, ``grade-views``), release 1.5's
database (``power-1ghz-src``, ``power-1ghz-synth``, ``metal-eco-1ghz``) and
release 1.7 (``fix-1ghz-src``, ``fix-1ghz-synth``, ``fix-eco-1ghz``,
``fix-1ghz-views``). It runs the whole sign-off on ``signoff/ipe.toml``,
``signoff/ipe_eco.toml``, ``signoff/ipe_power.toml`` (release 1.6),
``signoff/ipe_1ghz.toml`` and ``signoff/ipe_1ghz_power.toml`` (release
1.7). ``SIGNOFF_ARGS`` passes options to all five (``-j 8``, ``--release``
for the release bars, ``--record`` to renew ``runs/signoff.csv``). Each
sign-off is followed by the project's own checks of its database (``make
checks``, ``make eco-checks``, ``make fix-checks``, ``make grade-checks`` and
``make fix-1ghz-checks``):

* skew and insertion by sink group, insertion by stage and the slew of every
  clock net
* the SLVT share, and no clock-only cell on a data net
* global-route correlation, whose median and 95th percentile are the two
  correlation figures of the requirements
* the block's own stage margins against the generated ones, on releases 1.0
  and 1.3 (the stage margins themselves are judged by the measuring runs
  below)
* the scan-shift simulation
* the Liberty views against flat timing, and the hand-off SPEF against
  sign-off's
* the slow view against the period (``make view-period``)

After release 1.6's checks come its power by kind against release 1.1's
(``make power-kinds``), the gating check on its netlist with the check's
failing inputs (``make check-gating``, ``check-gating-case`` and
``check-gating-unjudged``) and the access shares of sign-off's activity
(``make activity-shares``). After release 1.7's checks (``make
fix-1ghz-checks``) come its power by kind against release 1.3's (``make
power-1ghz-kinds``), its gating check with the failing inputs (``make
check-gating-1ghz`` and ``check-gating-1ghz-case``) and its access shares
(``make activity-shares-1ghz``). The views, own checks and clock-neighbour
report of releases 1.4 and 1.5 (``power-views``, ``power-checks``,
``power-1ghz-views``, ``power-1ghz-checks``, ``clock-neighbours-1ghz``)
stay in the tree outside ``make signoff`` and CI; they run at the commits of
those releases, 90d4717 and 8814df6.

Beside them it runs ``make independent-checks``, with its log in
``build/independent_checks.log``:

* ``make tech-check``: ``make tech`` from an empty work folder must give
  ``tech/`` exactly
* the four-state run of ``random`` at seed 3, and the four-state reset check
  of release 1.1
* the mutants of every new RTL line of release 1.1 (``make eco-mutants``),
  with the harness's failing input and the equivalence proof. Each mutant in
  ``tests/cases/eco_mutants`` must be caught by a bench run of its patched
  copy, built as sign-off's bench check builds it, or proved equivalent by
  the proof beside it. A mutant that survives without a passing proof, an
  undecided proof or a failing run of the unmutated copy fails the target.
* the replay of release 1.0's surviving mutants against the testbench of
  release 1.1 (``make mutant-replay``), with its failing input
* the stage-margin measuring runs of the 900 MHz and 1,000 MHz flows
  (``make stage-margins``, ``make grade-stage-margins``). Both fail, and
  both are listed misses: a check with a row ``make:CHECK`` in
  ``signoff/pending`` is counted apart as a listed miss, and fails the tally
  if it passes
* the read capture check of releases 1.4 and 1.1 with its failing cases
  (``make check-read-capture``)

``runs/signoff.csv`` holds the figures of the last whole sign-off runs that
recorded them: run r08 for ``ipe``, which runs r09 and r10 reproduced within
the record check's 2 %, the development run of ``ipe_eco`` that run r10
reproduced, run r21 for ``ipe_1ghz``, and run r28 for ``ipe_power`` (release
1.6) and ``ipe_1ghz_power`` (release 1.7).

The other targets are described where the Makefile, ``flow/backend.mk``,
``flow/function_eco.mk`` or ``flow/grade.mk`` defines them.

=============================== ===============================================================
Target                          Use
=============================== ===============================================================
``views``                       GDS, abstract, Liberty at SS and FF, netlist, SPEF at SS and
                                FF and one SDC a mode, for releases 1.0 and 1.1 (Hand-off
                                views)
``update-views``                Copies the abstract and the Liberty views into ``views/``
``check-liberty``               The Liberty views against flat timing
``compare-spef``                The hand-off SPEF against sign-off's, which must stand in
                                ``SIGNOFF_SPEF_DIR``
``reference-registers``         Clock arrival at the reference registers (Clocks)
``view-period``,                The slow Liberty view's minimum period and the flat setup
``view-period-case``            slack with the hand-off SPEF, against ``VIEW_PERIOD_PS``
``stage-margins``               The measuring run of the stage margins, in a work folder of
                                its own: the flow without hold repair before routing and
                                without post-route repair, the stage-margin check and the
                                margins measured against those in use
``power-groups``                Power by group at SS
``ir-map``                      Sign-off's static drop by rail and bin, with the current by
                                kind of instance, for one sign-off output folder
                                (``IR_MAP_DIR``) or two compared (``IR_MAP_BEFORE``)
``model``                       The two Murphi models of the refill protocol, outside CI,
                                about six minutes
``tech``                        Regenerates the technology set-up from the installed kit
``picture``                     Picture of the placed layout
``routed-picture``              Picture of the routed layout after the ECO round
``clean-flow``                  Removes the flow's work folder
``eco-synth``                   Release 1.1: synthesis of the patched copy
``eco-update-views``            Release 1.1: copies its abstract and Liberty views into
                                ``views/eco/``
``eco-checks``                  Release 1.1: the own checks of its database
``power-src``                   Release 1.4: release 1.1's patched copy with
                                ``eco/macro_clock_gate.patch``
``power-synth``                 Release 1.4: synthesis of its copy, which sign-off's
                                equivalence check compares with the layout
``metal-eco-plan``              Release 1.4: each macro's gate, tie-high cell and access net,
                                and the enable's gating slack before routing
``metal-eco``                   Release 1.4: the metal-only change on release 1.1's routed
                                database, with the wiring report against it
``power-views``,                Release 1.4: its views, and a copy of its abstract and
``power-update-views``          Liberty views into ``views/power/``; at commit 90d4717 only,
                                since ``views/power/`` now holds release 1.6's
``power-checks``                Release 1.4: the own checks of its database, at commit 90d4717
``power-kinds``                 Power by kind of releases 1.1 and 1.6 from their sign-off
                                folders, with each macro's clock-pin share
``check-gating``                The gating check, its workload run and its shift stretch, on
                                ``GATING_NETLIST`` with ``GATING_SOURCE``, by default release
                                1.6's netlist and copy
``check-gating-case``,          The gating check's failing inputs: the base netlist
``check-gating-unjudged``       (``GATING_BASE_NETLIST``), two gates swapped, the scan enables
                                tied low, and a missing netlist, a crash, a time-out, a reset
                                never seen and a stretch without edges
``check-gating-1ghz``,          The gating check and its failing inputs on release 1.7: its
``check-gating-1ghz-case``      copy in ``build/fix_1ghz/src``, its netlist and release 1.3's
                                netlist as the base
``fix-src``, ``fix-synth``,     Release 1.6: release 1.4's patched copy with
``fix-eco``                     ``eco/core_reset_busy.patch`` and its bench case, its
                                synthesis, and the functional ECO on release 1.4's routed
                                database
``fix-views``,                  Release 1.6: its views, a copy of its abstract and Liberty
``fix-update-views``,           views into ``views/power/``, and its own checks
``fix-checks``
``fix-bench-case``              The bench case of the mend on the patched bench with the RTL
                                of the start, which must fail
``fix-1ghz-*``,                 Release 1.7: the same targets on release 1.5, in
``fix-eco-1ghz``                ``build/fix_1ghz`` and the grade's work folder
``route-changes-case``,         The failing cases of the wiring and power reports
``power-kinds-case``
``check-read-capture``          Every bench run on the sources of releases 1.4 and 1.1, with a
                                monitor in each bank pipeline: a U capture must follow a read
                                edge of its macro, and of its pointer macro, in the cycle
                                before, with known read data. It prints captures and faults
                                by pipeline
``check-read-capture-case``     The read capture check on two copies of release 1.4, with the
                                U capture one cycle late and with an extra capture after each
                                one. Both must fail on the monitor's line, and the second with
                                every bench run passing
``grade-src``                   The grade's copy of release 1.1's patched sources
``grade-pins``                  The grade's pin table from release 1.1's routed DEF
``grade-place``, ``grade-grt``, The grade's flow to placement, to global route, and to
``grade-flow``                  GDS and the ECO round
``grade-early``                 The grade's early sign-off on its placed design
``grade-views``                 The grade's views
``grade-update-views``          Copies the grade's views into ``views/1ghz/``
``grade-checks``                The own checks of the grade's database
``grade-path-classes``          The worst path of every endpoint below
                                ``PATH_SLACK_LIMIT_PS`` at ``PATH_STAGE``, by class
``grade-stage-report``          At ``PATH_STAGE=place|cts|grt|final``: path classes, the hold
                                cells and capture clocks of the worst input paths, and
                                insertion, skew, slew and port registers against their
                                targets
``grade-stage-report-case``     The stage report's failing inputs
``grade-trial-signoff``         Sign-off on a trial's own folder. A trial is
                                ``GRADE_TRIAL=NAME GRADE_TRIAL_SETTINGS="..."`` on any grade
                                target, in ``build/flow_1ghz-NAME``
``grade-stage-margins``         The stage-margin measuring run on the grade's flow
``grade-picture``               Picture of the grade's routed layout
``grade-do-TARGET``             Any flow target on the grade's work folder,
                                ``build/flow_1ghz``
=============================== ===============================================================

Known weaknesses
----------------

The weaknesses of each release's own design are given in the specification
under that release. The others are these.

* The insertion delay of releases 1.0 and 1.1 leaves 16.3 ps of the 350 ps
  target (6.8 ps as read in run r09, before the views' parasitics carried the
  kit's via resistances). A tree with one stage fewer needs clock gates
  strong enough to drive their leaf buffers, and the strong gates load the
  taps past the 60 ps slew limit.
* Release 1.0's own draw still shows its four surviving mutants (28 of 30
  and 18 of 20), because its testbench is frozen with it: 29 (a refill
  tag's reset value), 35 (bit 7 of a fence pipeline candidate tag), 94
  (``state == DRAIN`` held true in the run table's install) and 95 (bit 1
  of a filter pipeline's wait count held at 1). None is equivalent. The
  testbench of release 1.1 catches all four (``make mutant-replay``, and
  30 of 30 and 20 of 20 in the draws of ``ipe_eco``). Two of the new checks
  go beyond the interface chapter. The AXI address must read 0 while
  ``axi_arvalid`` is low after a core reset, and one case relies on the
  victim choice placing consecutive fills in one filter bank.
* Run ``directed`` cannot give a stray beat to fetch IDs 0 and 7, so the same
  mutant on those entries would survive, and its fence clamp case is reached
  only through fences kept across a core reset.
* The read capture monitor is bound by the testbench's instance paths, and
  the pairs of pipeline and macro are listed by hand. A pipeline or macro
  left out of the list fails the check, while a pair that names the wrong
  macro is seen only as far as the two macros are read in different cycles.
  Only the rising edge of ``u_clk`` counts as a capture, and cycles in scan
  shift are not judged.
* The metal-only stage holds the clock nets out of the router's repair by
  marking them dont-touch for the route. Release 1.5's stage moved no clock
  net, and neither did two trial calls without the mark (run r25), so no run
  has shown what the mark prevents. The routing comparison, which fails on
  any changed clock net, stays the guard.
* The clock-neighbour table takes the box from each enable to the nearer end
  of its access net, not the routed wire, and 0.5 um around it.
* The activity-share report reads sign-off's activity file, whose format is
  the sign-off command's own; a change to it fails the report's reading.
* The gating check's shift stretch runs in a simulation of its own, forces
  ``scan_en`` for 10 edges early in the first reset, and reads the bench's
  reset and check-start signals by name, so a bench whose reset timing
  changed fails it. Two of its fault kinds, an unknown macro clock and a
  ``ce_in`` that is not low, have no failing input.
* The failing input of ``make bench-four-state`` fails only at scheduling
  seeds 2 and 6, so a change to the bench may hide the race it stands for.
* The testbench of release 1.1 takes about 37 s in sign-off's bench check,
  close to the 40 s that sign-off allows all runs together, and the
  unpatched bench measured 35 to 40 s on the same machine under load.
* The hold margins rest on two measuring runs, about 1 ps apart, and the
  measuring run still holds the 93 hold cells that setup repair adds.
* The re-stitched chains end up to 60 um from their scan pins, against
  31 um before, and the CI floorplan check still reads the placement stitch.
* Sign-off setup slack fell from +95.1 ps (run r07) to +54.4 ps (run r08).
  Run r11 traced it to the clock-cell reservation, which changes the
  synthesis and repair netlists, and to the hold rounds at global route,
  which have no setup repair after them. The tree is not the cause. Release
  1.0 keeps its flow as frozen.
* The comparison runs r08-lvt-tree and r08-lvt-flops ran the flow and the
  own checks only, not the sign-off command. The Murphi models were not
  rerun, because the RTL of release 1.0 is unchanged and no model covers
  the apply handshake that release 1.1 changes (refill protocol chapter,
  Models).
* Sign-off's ``rtl`` check on ``ipe_1ghz`` notes that 23 of 33,635 compare
  points (bits of ``u_request.stage1_parity``) rest on 20,000 random cycles
  and are not proved.
* The Liberty views hold the ``func`` mode only. Shift timing at the chip
  needs the netlist, the parasitics and the ``shift`` SDC. The SDC views are
  resolved at SS, so their reference registers are those of the SS mean
  arrival. The Liberty check compares the views with flat timing of the same
  extraction, and leaves out the setup of the two reset pins, which a
  Liberty view cannot bound the way the flat constraints do.
* The Liberty views hold each output's exact load only at the SDC's 5 fF
  (``VIEW_CHECKED_LOADS``). A chip top that loads an output otherwise is
  still interpolated across the gaps of the driver's load axis.
* The router's extraction gives 8.2% more net capacitance than sign-off's,
  so flat timing with the hand-off SPEF sees the block's worst setup path
  18.1 ps later than sign-off does, against a tolerance of 20 ps (``make
  compare-spef``, run r10). It counts via and cell capacitance that
  sign-off's extractor leaves out. ``VIEW_EXTRACTION=matched`` extracts the
  views with sign-off's extractor instead, but releases 1.0 and 1.1 keep the
  router's extraction, so that their committed views stay as they are
  (Hand-off views).
* The SDC views name reference registers that were picked before the
  parasitics were loaded (the mean without wires), so they are not the
  registers nearest the extracted mean arrival. In release 1.1 the
  ``core_clk`` register arrives 6.6 ps after the nearest one at SS.
  ``VIEW_REFERENCE_AFTER_PARASITICS=1`` picks them after the parasitics, and
  changes the SDC views of both releases, so it is not their default.
* The grade's stage report reads capture clocks and port registers at the
  late arrival at SS and the early one at FF, not at the midpoint of each
  corner that the constraints and sign-off take, and picks its reference
  register on two corners, so its figures differ a little from sign-off's
  ``clocks``.
* A grade trial is the grade's present settings with the trial's saved
  settings on top, so a trial rebuilt after the grade's settings change is
  not the trial that was first run.
* The shared flow settings and the technology set-up have served this block
  only. No second block has been built on them, and the views script still
  reads constraint files named after ``ipe``.
* After a ring reset, FENCE_FAIL can report an apply copied before the reset.
  The interface chapter gives firmware the procedure.
* The AR address register reloads in every idle cycle, which costs a little
  clock power.
* The stage margins are missed: on the 1,000 MHz flow one endpoint that met
  the tree stage's hold margin fails after extraction, the hold margins
  measured on both flows exceed those in use, and synthesis, the floorplan
  and placement apply no margin (``signoff/pending``; technology chapter,
  Stage margins). The measuring runs judge the flows with hold left
  unrepaired before routing, so they do not time the hand-offs' own stage
  databases.
* ``make independent-checks`` passes with a listed miss, whatever made the
  listed target fail: a new failure of the same target, other than the one
  its row describes, is seen only in the log.
* The ECO stage finds the changed endpoints by random values; releases 1.6
  and 1.7 take 64 rounds, and sign-off's equivalence check is the guard
  against an endpoint that they miss.
* Releases 1.0, 1.1 and 1.3 keep the fault that releases 1.6 and 1.7 mend:
  APPLY_BUSY can read 1, and a staging write be refused, in one ring cycle
  at the start of a core reset (specification, Release 1.6).
