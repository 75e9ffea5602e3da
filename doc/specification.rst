Specification
=============

Design
------

``ipe`` is the index probe engine of a key-value SSD controller. It takes a
16-byte key with a 16-bit tag, walks up to eight sorted runs newest first, and
returns the key's 32-bit flash page pointer, not-found, or an error. The
block is built on ASAP7 at 900 MHz (period 1.111 ns), which is the 3,600 MT/s
NAND interface rate divided by four. It has about 50,000 placed instances and
twelve SRAM macros.

The block is one flat level. A flat level was chosen because 50,000
instances fit one sign-off run, and because the critical paths run between
the context table and all eight banks, where a partition boundary would cut
them.
Because there is no hierarchy, no flat-timing script across levels is
needed, and the static IR drop limit belongs to this level alone.

The port behaviour is specified in the interface chapter and the unit
contract in the microarchitecture chapter. Both take precedence over this
chapter where they differ. The refill, residency and apply protocol and the
results of its Murphi models are described in the refill protocol chapter.

Figures that rest on the abstract SRAM models (``fakeram_256x128`` and
``fakeram7_256x32``, whose Liberty views are typical-only) are marked as
estimates. Measured results are kept in the README, in the sections on each
release below and in the run records.

Lookup
------

A lookup visits the runs of the installed order list, newest first. Each run
costs up to three searches.

1. A binary search over the run's 64 fence keys picks the filter partition
   ``p``, the index of the largest fence that is not above the key, clamped to
   the run's fence count minus one. It always takes six steps.
2. The H3 hash of the key, computed once at intake, selects one 128-bit word
   of partition ``p`` and four bit positions in it. If any of the four bits is
   0, the key is not in the run and the lookup moves to the next run.
3. On a positive, a binary search over the 128 sorted keys of index block
   ``p`` either finds the key, and the pointer stored beside it is returned,
   or the lookup moves to the next run. Because seven steps do not compare
   entry 0, a search that ends with the lower bound still at 0 reads entry 0 in an
   eighth step.

After the last run the result is not-found. Results leave in completion
order, and the tags are opaque to the engine. A partition or block that is not
resident is fetched by the refill tracker, and the key is parked until the
fill is complete.

A run with fewer than 64 fences repeats its last fence up to fence 63, and an
index block with fewer than 128 keys repeats its last entry. The clamp in
step 1 keeps keys at or above the last real fence inside the run.

Units
-----

=================== ==========================================================
Module              Function
=================== ==========================================================
``ipe``             Ports, wrappers and unit instances
``ipe_request``     Request skid buffer, two-stage H3 hash, context allocation
``ipe_context``     Context table of ``CONTEXTS`` entries, age matrix and the
                    U-stage update
``ipe_arbiter``     Oldest-first grant for one bank, eight instances sharing
                    one age matrix
``ipe_bank_pipe``   Stage registers, chunked compare or bit test, and refill
                    writes for one 256x128 bank (index pipes also drive their
                    pointer bank)
``ipe_fence_map``   Bank and word of each fence
``ipe_residency``   Tags and states of the eight filter and eight index
                    slots, the two miss ports and victim choice
``ipe_refill``      Eight fetch entries, AXI read master, beat steering into
                    the banks and fill completion
``ipe_runs``        Run table, order list and the apply sequence
``ipe_result``      Selection of finished contexts and the result register
``ipe_ring``        Ring node, staging and status registers on ``ring_clk``
``ipe_cdc``         Apply handshake, status return and reset-state
                    synchronizers
``sram_256x128``,   Wrappers of the two macros. Access is blocked while
``sram_256x32``     ``scan_en`` is high.
``clock_gate``      Wrapper of the ASAP7 ICG cell
``sync_2ff``,       Two-flop synchronizer and reset synchronizer
``reset_sync``
=================== ==========================================================

A context holds at most one bank access, residency lookup or refill wait at a
time. In any cycle at most one source therefore writes a given context entry,
and the multi-ported write of the table is a one-hot select per entry.

Memories
--------

=========================== =================== ============================= ========================================
Instances                   Macro               Contents                      Organization
=========================== =================== ============================= ========================================
``u_fence0``, ``u_fence1``  fakeram_256x128     Fences of the eight run       32 fences of each run slot in each bank,
                                                slots                         placed by the fence map
``u_filter0``,              fakeram_256x128     Filter cache, eight 1 KB      Slots 0 to 3 in bank 0, slots 4 to 7 in
``u_filter1``                                   slots                         bank 1, 64 words each
``u_ikey0`` to ``u_ikey3``  fakeram_256x128     Index keys, eight blocks of   Slots 2k and 2k+1 in bank k
                                                128
``u_iptr0`` to ``u_iptr3``  fakeram7_256x32     Pointers                      Same address as ``u_ikey`` k, read with
                                                                              every index key read
=========================== =================== ============================= ========================================

Every macro is single-ported. A search read has priority over a refill write
to the same bank, and a write that has waited four cycles takes the next bank
cycle. The read data is valid only in the cycle after the read, and each
pipeline captures what it needs in that cycle.

The kit's Verilog models of both macros OR each write into the old word, and
no refill survives that. The project simulates the macros with models
in ``sim/``, which replace the word on a write and return X when no read was
made, and names them as the macro models for sign-off.

Fence map
~~~~~~~~~

The fence search reads fence 32 first, then one of 16 and 48, and so on down
to an odd fence in the sixth step. The fence map (``ipe_fence_map``) assigns
each fence a bank and a 5-bit word, so that every six-step search reads
each fence bank exactly three times. The macro address is the run slot
followed by that word, so each run slot owns 32 words of each bank.

======= ==================================== ====== ===========
Step    Fences                               Bank   Words
======= ==================================== ====== ===========
1       32                                   0      31
2       16, 48                               1      29, 30
3       8, 24, 40, 56                        0      27 to 30
4       4, 12, 20 up to 60                   1      21 to 28
5       2, 6, 10, 14, 18                     0      22 to 26
5       22, 26, 30 up to 62                  1      10 to 20
6       odd fences 1 to 19                   1      0 to 9
6       odd fences 21 to 63                  0      0 to 21
none    0                                    1      31
======= ==================================== ====== ===========

Words are assigned in fence order within each row. Steps 1 to 4 alternate
between the banks. The fences of steps 5 and 6 of one search lie in the same
group of four (fence 4k+2, then 4k+1 or 4k+3), and the split at fence 20 puts
the two steps in opposite banks. Fence 0 is stored but never read, because a
key below fence 1 ends the search with the lower bound at 0 in either case.

Pipeline
--------

A search step takes four cycles from bank grant to the same context's next
request, with no contention.

====== ======================================================================
Stage  Work
====== ======================================================================
G      The bank arbiter grants one context. Its key, address and context
       number are registered beside the macro.
A      The address is presented to the macro. Residency tags are compared
       for the candidate slots that the step carries.
R      The macro reads. The key is compared with the read word in eight
       16-bit chunks and the chunk flags are registered. A filter probe
       registers the AND of its four bits instead.
U      The chunk flags are merged, the chosen slot is rechecked against the
       current tag and state, and the context updates its bounds and
       registers its next request.
====== ======================================================================

The 128-bit compare is split between R and U, and no stage carries both the
macro read and a full magnitude compare. The four-cycle step also holds
across the change from fences to filter and from filter to index. At the
sixth fence step the address narrows ``p`` to two candidates, whose filter
tags are looked up during A and R, and U picks one. A filter probe looks up
the index tag of its partition in the same way.

Throughput and latency
----------------------

With all partitions and blocks resident and each key found in the third run,
one lookup uses these bank reads:

============== ====================== ===================================
Banks          Reads per lookup       Reads per bank per lookup
============== ====================== ===================================
Fence, two     18                     9
Filter, two    3                      1.5 on average
Index, four    7, all in one bank     1.75 on average
============== ====================== ===================================

The fence banks bound the rate at 9 cycles per lookup. A cycle model of the
arbitration with oldest-first grants gives 9.8 cycles per lookup at 16
contexts, 11.7 at 12 and 9.1 at 24. The bar is 10 cycles per lookup, so the
margin at 16 contexts is small. No stage may add a cycle to the step loop,
and the fence map must keep the two fence banks balanced.

The uncontended latency of such a lookup is about 118 cycles. Of these, 112
are the 28 search steps (three fence searches, three filter probes and seven
index steps) and the rest are intake, hash and result. A context is held
only from its allocation until its result is taken, which on the workload
run at 8 contexts is 112.2 to 113.6 cycles on average over seeds 1 to 4
(run r27). With ``CONTEXTS`` keys in flight the rate cannot be better than
the cycles that a context is held divided by ``CONTEXTS``: about 112 /
``CONTEXTS`` cycles per lookup, which is 14.0 at 8 contexts, 9.3 at 12 and
7.0 at 16. Below about 12 contexts the rate is therefore bound by latency
rather than by the banks.

The testbench's workload run measures the rate for a sustained stream of
third-run hits after the caches are warm and prints it as ``FIGURE
cycles_per_lookup``.

Clocks and modes
----------------

=============== ================== ================== ==================
Clock           Pin                ``func`` period    ``shift`` period
=============== ================== ================== ==================
``core_clk``    South-west corner  1.111 ns           10 ns
``ring_clk``    South edge         10 ns              10 ns
=============== ================== ================== ==================

The two clocks are asynchronous to each other. The AXI port and all lookup
logic run on ``core_clk``. Only the ring node, its staging and status
registers and one side of each crossing run on ``ring_clk``. In ``shift``
mode ``scan_en`` is 1 by case analysis. Clock uncertainty is 35 ps for setup
and 10 ps for hold on both clocks in both modes.

The crossings are the apply toggle and its acknowledge, the status events
from the core, and the reset state of each domain. Release 1.1 adds the
install toggle from the core to the ring. Each passes a ``sync_2ff``
in the receiving domain. The staged descriptor and order list are held
stable by the ring node from the toggle to the acknowledge and are copied by
the core in the cycle it sees the toggle.

Resets
------

Each domain has an active-low reset pin, ``core_rst_n`` and
``ring_rst_n``. The pin is taken as asynchronous and passes a ``reset_sync``
in that domain, after which all registers reset synchronously. The clock
gate wrapper forces the clock on while its domain's synchronized reset is
asserted, which lets gated registers reset too. Each domain's reset state is also
synchronized into the other domain.

No port accepts a transfer while the logic behind it is in reset.
``req_ready``, ``res_valid``, ``axi_arvalid`` and ``axi_rready`` are low in
core reset, and the ring node forwards nothing in ring reset. The two
synchronizer stages and the synchronous reset of the port registers take
three edges, so the ports are quiet from the fourth rising edge of the
domain's clock after the pin falls. The core can accept a request again from
the fourth edge after the pin rises. The exact
cycles are given in the interface chapter under Resets.

======================= ======================================================
Reset                   Effect
======================= ======================================================
Core reset alone        Lookups in flight are dropped without a result. The
                        run table is emptied and both caches are invalidated.
                        Outstanding AXI reads are forgotten, so the
                        interconnect port must be held in reset from the
                        cycle the ports go quiet until the core reset ends.
                        The ring side sees CORE_RESET, refuses APPLY and
                        cancels an apply that the core has not copied.
Ring reset alone        The staging and status registers reset and the node
                        forwards nothing. The core keeps its run table and
                        caches and lookups go on. An apply that the core has
                        already copied completes, and one not yet copied is
                        dropped.
Both                    Each domain behaves as it does alone.
======================= ======================================================

Each pin must be held low for at least five ``ring_clk`` periods (50 ns) in
functional mode with both clocks running. The synchronized reset of a domain
ends three cycles after its pin rises, so the pin must stay low until the
other domain has seen the reset state and cleared its side of the apply
handshake. A core reset is the longer case.

=================================================== ============
Core reset, step                                    Time
=================================================== ============
Pin to synchronized core reset, at most three       3.3 ns
``core_clk`` periods
Reset state into the ring domain, at most three     30 ns
``ring_clk`` periods
Ring side clears its half of the handshake, one     10 ns
``ring_clk`` cycle
Total                                               43.3 ns
=================================================== ============

Each synchronizer has two flop stages, and the bound of three periods allows
one more for a first sample that comes late or resolves late.

A ring reset needs three ``ring_clk`` cycles to its synchronized reset, then
about four ``core_clk`` cycles into and through the core side, about 34.4 ns
in all. Five ``ring_clk`` periods (50 ns) cover both cases with 6.7 ns of
margin.

Apply
-----

Firmware writes the staging registers over the ring and then writes APPLY.
A toggle carries the apply to the core, which copies the staged bits in the
cycle it sees the toggle and only then returns the acknowledge. The ring node
refuses staging writes from the toggle to the acknowledge. The core samples a
new toggle only when the previous apply is installed, so a second apply stays
pending, and its staging stays protected, until then.

After copying, the core stops intake, waits until no lookup and no fill is in
flight, and invalidates every cache slot of the named run slot whether or not
its values changed, because firmware may reuse a DRAM region. It then fetches
that slot's fences, installs the order list and resumes. Lookups accepted
before the apply see the old runs and later ones the new runs.

If the fence fetch fails, FENCE_FAIL is set and the run slot is marked
failed. The slot stays in the order list, and every lookup that reaches it
ends with ``res_error`` until a later apply loads that slot without error.

Refills
-------

A miss allocates a fetch entry and a cache slot. Each of the eight fetch
entries has a fixed AXI ID, and beats are steered by ``axi_rid``.

=================== ======= ================================================
Fetch               Beats   Bank writes
=================== ======= ================================================
Filter partition    32      64 words into one filter bank
Index block, keys   64      128 words into one index key bank
Index block,        16      128 pointers into the matching pointer bank
pointers
Fences              32      64 words through the fence map
=================== ======= ================================================

A fill is complete one cycle after its last write is taken, when the word is
in the macro, and only then does the slot become VALID. Parked keys wake by
level on the slot state, so a key that joins in the cycle a fill completes is
not lost. An error response marks the fetch failed, its later beats are
dropped, and at the ``rlast`` of its last burst the entry is freed and the
slot becomes FAILED. Keys parked on a FAILED slot end with ``res_error``.
``axi_rready`` is registered and falls while fewer than two of the four
buffer entries are free, counting the input register.

Scan and clock gating
---------------------

The design has full scan in 16 chains. Chains 0 to 14 hold the core domain
and are balanced by length. Chain 15 holds the ring domain, and no chain
crosses a clock. About 10,000 core flip-flops give core chains of about 670
flops (estimated from the flip-flop count below). The scan shift simulation
reports each chain's length. Shift runs at 100 MHz on both clocks.

The chains are stitched by location after the first placement and stitched
again after the clock tree is built, leaf net by leaf net, so that shift
neighbours share a leaf wherever the chains' length balance allows. A shift
path between neighbours on one leaf needs no hold buffer. Where one is still
short of hold, the hold cell goes in front of the capturing flop's scan
input alone, never on the launching flop's output, which also drives logic.

Every register sits behind exactly one ``clock_gate``, including registers
that load every cycle, whose gate has its enable tied high. Gated and free
branches of the clock tree therefore have the same depth. ``scan_en`` drives
the test enable of each gate, and the domain's synchronized reset forces the
gate on. The SRAM wrappers block all macro accesses while ``scan_en`` is high.

Clock tree
----------

``core_clk`` enters at the south-west corner, and all macros and most flops
lie north and east of it. A root buffer beside the pin drives a trunk on M6
and M7, at double spacing, to the top of an H-tree at the centre of the clock
gates. From there the H-tree reaches 32 taps on the same layers. The taps
stand at the centroids of a recursive median split of the gates, and each
gate is driven by the nearest tap that has room for it. Every gated net is
then handed to the tree builder, with clock wires estimated on M5, and each
macro clock pin gets a leaf of its own on the register tree. Remaining skew
is removed after the tree by buffers inserted on chosen leaf nets.
``ring_clk`` has a separate small tree at the south edge.

Every net of the clock network must keep its slew at SS within the 60 ps
that the kit allows at register clock pins. The trunk aims at 45 ps at each
repeater input, which leaves 15 ps for the difference between the estimate
and extraction. With the RC table's mean of M6 and M7 (12.18 ohm/um,
0.231 fF/um) and the Liberty tables of ``BUFx16f`` at SS, a segment reaches
that slew at 99 um, so trunk repeaters stand at most 99 um apart
(``scripts/clock_repeater.py`` derives the distance). The trunk is 186 um
long and takes one repeater.

A level of the H-tree is left as a wire junction, without buffers, only
where every net through it stays within three quarters of the repeater
distance from its driver and within one and a half times that distance of
wire in all. A net of the full distance with two loads behind a junction
would reach about 65 ps. Only the level above the taps qualifies. The root,
the trunk repeater, the H-tree and the root buffer of each gated net use
``BUFx16f``, which at these loads is faster than ``BUFx24`` (29.5 ps against
32.9 ps into 25 fF at SS) for the same input capacitance. The taps, which
drive up to 16 gates each, use ``BUFx24``. A tap that drove 25 gates broke
the 60 ps limit, and a limit of 13 or 14 gates sent gates to taps far away
and broke it too.

Synthesis gives one gate to each enable, however far apart its registers
lie. The gates of the bank pipelines and of the contexts clock 140 to 260
registers each, some of them spread over most of the core, and their leaf
trees were three and four levels deep. Before the H-tree is built, the core
is therefore divided into a 6 x 6 grid, and a gate is copied into every
grid cell that holds at least eight of its registers, with the same clock,
enable and test enable. Registers in cells with fewer stay with the nearest
kept cell. Each register still sits behind exactly one gate level. The
sign-off equivalence check proves the tree-stage netlist and the final
netlist equal to the RTL. The gates are ``ICGx4``. The tree builder starts
every gated net with a root buffer, which stays, because a gate that drove
two or three leaf buffers itself made edges of up to 83 ps. Its leaf
clusters span up to 100 um, which keeps the root nets of thinly spread
gates within the limit (at 60 um two reached 62 ps).

The tree is built from SLVT cells. The same tree in LVT misses the
insertion target by 40.6 ps and two tap nets' slew by up to 3.7 ps, so SLVT
is chosen although its clock cells leak about 0.27 mW more at SS.

=================== ============ ========== ============== ============
Tree, run           Insertion    Skew       Worst clock    Clock cell
                    at SS        at SS      net slew       leakage at SS
=================== ============ ========== ============== ============
SLVT, r08           343.2 ps     57.3 ps    55.5 ps        469 uW
LVT, r08-lvt-tree   390.6 ps     56.3 ps    63.7 ps        195 uW
=================== ============ ========== ============== ============

Insertion is the latest clock arrival at a register or macro clock pin at
SS with the 5% late derate, on the extracted layout. It is counted in three
stages: from the clock pin to the tap output, from there to the gate's
clock pin, and from there through the gate and its leaf tree to the
register. The earlier budget of 170 ps for the trunk and H-tree assumed
about 0.5 ps/um of buffered wire, but at SS each of the seven buffer stages
up to the tap costs about 29 ps, however short its wire, and the gate with
two levels of the tree builder below it takes about 110 ps. The budget is
therefore derived again from the stages, and it leaves only 2 ps in
reserve.

=============================== ========== ========== ============ ============
Insertion delay at SS           Earlier    Budget     Latest sink, Largest,
                                budget                r08          r08
=============================== ========== ========== ============ ============
Pin to tap output               170 ps     228 ps     225.5 ps     234.1 ps
Tap to gate clock pin                      10 ps      8.1 ps       13.8 ps
Gate to register clock pin      150 ps     110 ps     109.6 ps     109.6 ps
Reserve                         30 ps      2 ps
Total (the target)              350 ps     350 ps     343.2 ps
=============================== ========== ========== ============ ============

The pin-to-tap budget takes seven stages of 29 ps and 25 ps of wire along
the 186 um trunk and the 210 um H-tree path to the farthest tap. The gate
takes about 27 ps, the root buffer 26 ps and a leaf buffer 32 ps, with
25 ps of wire and derate. The largest figures of the stages fall on
different sinks, so the latest sink is the one that counts against the
target. The margin left is 6.8 ps, which is thin: a tree with one
stage fewer needs a gate strong enough to drive its leaf buffers, and the
strong gates (``ICGx8DC``) load the taps past the slew limit. The skew
target is 80 ps at every corner.

Power grid and IR drop
----------------------

Signals use M1 to M7, and M8 and M9 carry power. The grid has followpin
rails on M1 and M2, straps on M5 and M6 (also over the macros, to reach their
M4 supply pins), straps on M7, and a mesh on M8 and M9. The M9 straps are the
block's supply pins. M6 and M8 are both horizontal, so the M7 straps are what
carries current from M8 down to M6.

=================== ======= =========== ============
Macro               Count   Power each  Total
=================== ======= =========== ============
fakeram_256x128     8       2.5 mW      20 mW
fakeram7_256x32     4       1.0 mW      4 mW
=================== ======= =========== ============

These figures are estimates for an access every cycle, since the macro models
are abstract. The IR analysis applies them to all twelve macros, which bounds the
macro current from above, and adds the standard-cell power of the workload
run. The static drop must stay within 2% of the supply on each rail, measured
from the M9 pins. The sign-off IR check measures it.

Floorplan
---------

The core is sized at RTL freeze for 54% utilization, counting standard cells,
taps and macros, from a netlist that already holds the scan flops and from
the trial run's buffer count.

======================================= ==================
Item                                    Area
======================================= ==================
Standard cells (estimate)               7,800 um2
8 x fakeram_256x128, 16.72 x 84.0 um    11,236 um2
4 x fakeram7_256x32, 8.36 x 42.0 um     1,404 um2
Total                                   20,440 um2
Core at 54%                             37,850 um2
======================================= ==================

At an aspect ratio of 1.6:1, long east-west, the core is about 246 um wide
(the square root of 1.6 x 37,850 um2) and 154 um high.

The outline was fixed at RTL freeze from the scan netlist of the frozen RTL
and the buffers measured on the routed run r06, and the floorplan takes it
from the settings from then on.

======================================= ==================
Item                                    Area
======================================= ==================
Standard cells, flip-flops as scan      7,017 um2
flip-flops (47,025 cells)
Repair buffers measured in r06          429 um2
Clock tree buffers measured in r06      479 um2
Hold buffers measured in r06            1,011 um2
Resizing measured in r06                24 um2
Taps (about 6,580)                      192 um2
Macros                                  12,640 um2
Total                                   21,795 um2
Core at 54%                             40,360 um2
Core, on the site and row grid          254.124 x 159.030 um
======================================= ==================

The aspect ratio is 1.60. The measured allowance of 1,945 um2 replaces the
930 um2 taken from the trial run through the clock tree, which had neither
routing nor the final hold repair. The placed instance count of the routed
block is 56,425 in r08, not the 50,000 planned, because 13 contexts are the
fewest that meet the throughput bar. Once the chains were stitched again
after the clock tree, hold repair took 2,063 cells (about 210 um2) in r08
instead of about 9,000, so the block ends at 52.0% utilization in the
outline that was frozen with the larger allowance.

The eight 256x128 macros stand in one row along the north edge of the core,
as four facing pairs with a 15 um channel between the two macros of a pair.
The macro pins are all on one edge (M4). The west macro of each pair is
therefore mirrored (MY), and both pin edges face the channel. From west to east the pairs
are the filters, the fences, index keys 0 and 1, and index keys 2 and 3. Each
pair takes 2 x 16.72 + 15 = 48.4 um, so the row is about 194 um wide and
leaves about 58 um of the core width free. The row ends at least 15 um short
of the east core edge, which leaves room for the AXI pins and the R channel
registers. The floorplan script fails if the row and its margins do not fit
the core.

Each pointer macro stands directly south of its index key macro, in the same
orientation and flush with the same channel, so the index pipeline drives
both from one address register. The key and pointer columns are then 126 um
high, leaving about 33 um of the core below them (frozen outline).

Each bank pipeline sits in its channel, with the chunk comparators along the
macro edge beside the read data pins. The band south of the row holds the
logic in the order of the data flow, from west to east:

* Request intake, hash and result at the west edge beside their pins.
* The context table and arbiters in the middle, under the fence pair and
  west of the pointer macros, so that the key reaches every channel (about
  100 um away at most) in one cycle.
* The residency tags and refill tracker in the east, between the AXI pins and
  the index and pointer banks.
* The ring node and crossings at the south edge beside the ring pins.

=========================== ======== =============================================
Interface                   Edge     Pins
=========================== ======== =============================================
Request and result          West     198
AXI read                    East     322
Ring                        South    18
Clocks and resets           South    4, ``core_clk`` at the south-west corner
Scan                        South    33
=========================== ======== =============================================

The west edge gives about 0.8 um per pin and the east edge about 0.5 um, both
many times the 48 nm track pitch of M4.

Timing budget
-------------

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.
The macros have typical views only and are derated by a further 10%, which
takes the macro clock-to-output from 218 ps to 240 ps. The period less the
setup uncertainty leaves 1,076 ps per stage. The largest stage costs are
estimated as follows.

====== ==================================================== ==========
Stage  Path                                                 Estimate
====== ==================================================== ==========
G      Age arbiter, 16:1 key select, about 100 um to the    400 ps
       channel
R      Macro clock-to-output (240 ps derated), 16-bit       400 ps
       compare
U      Flag merge, about 100 um back to the table, bounds   420 ps
       and midpoint, fence map
====== ==================================================== ==========

A path that exceeds 1.05 times the period at placement is fixed in the RTL,
not by the flow. Flip-flops are RVT, logic is RVT and LVT, and synthesis
takes LVT or SLVT only where a path needs it. The clock tree is SLVT (see
Clock tree).

The plan had LVT flip-flops. Both were built from the same netlist and
tree. LVT flip-flops gave 7.5 ps more setup slack by the flow's own
extraction, which the block does not need (sign-off setup slack of r08 is
+54.4 ps), and took three and a half times the hold cells and six times the
flip-flop leakage:

=========================== ============= ============== ============= ==============
Flip-flops, run             Setup slack   Hold slack     Hold cells    Flip-flop
                            at SS (own)   at FF (own)                  leakage at SS
=========================== ============= ============== ============= ==============
RVT, r08                    +32.5 ps      +13.4 ps       2,063         45 uW
LVT, r08-lvt-flops          +40.0 ps      +15.0 ps       7,312         278 uW
=========================== ============= ============== ============= ==============

The faster clock-to-output of an LVT flip-flop shortens every shift path
too, which then needs hold cells. The setting ``FLOP_VT`` gives the slowest
threshold voltage a flip-flop may take, and synthesis keeps its faster
choices.

Port delays are counted from the mean clock arrival at the registers. Every
input, the clock ports included, is driven by ``BUFx4_ASAP7_75t_R``, and every
output drives 5 fF.

============ =================== ================== ===========================
Interface    Input delay         Output delay       Left inside the block, less
                                                    the setup uncertainty
============ =================== ================== ===========================
Request      500 ps              450 ps             576 ps in, 626 ps out
and result
AXI          610 ps              610 ps             466 ps
Ring         4 ns of 10 ns       4 ns of 10 ns      5.97 ns
============ =================== ================== ===========================

Outputs come straight from flip-flops, and data and valid inputs go straight
into a flip-flop (a two-entry skid buffer on the request and R channels). The
ready inputs ``res_ready`` and ``axi_arready`` drive the load enable of their
channel's output register in the same cycle, one mux level after the pin,
because a registered ready would repeat or drop a transfer. No combinational
path runs from an input to an output. ``axi_arsize`` and ``axi_arburst`` are
constant.

Cell estimate and context count
-------------------------------

================================== =========== ================
Unit                               Flip-flops  Placed instances
================================== =========== ================
Context table with key select      4,300       17,000
Bank pipelines and arbiters        2,300       11,500
Request and hash                   500         3,500
Residency and refill               1,900       8,500
Runs, result, ring and crossings   1,400       5,000
Clock tree, hold and repair                    8,000
buffers
Total at 16 contexts               10,400      54,000
================================== =========== ================

The buffer allowance is dominated by hold repair. The macro inputs need about
50 ps of hold at all corners, and shift paths need more. The hold cell is
``HB4xp67``, about 50 ps at FF, so about one cell per macro input is
expected. The allowance is taken from the trial run through the clock tree
and hold repair at both corners, not from this table.

``CONTEXTS`` can be set from 8 to 24. It is chosen, after the trial run, as
the count whose placed instance count is nearest 50,000 among the counts that
meet the throughput bar. At 12 contexts the cycle model misses the bar, so 16
is expected. If the chosen count still misses 50,000 instances, the planned
size is corrected, and no logic is added or removed to reach it.

Targets
-------

The timing targets apply at the corners given under Timing budget.

================================================ =========================================
Target                                           The specification's limit
================================================ =========================================
Core clock                                       900 MHz (1.111 ns)
Clock uncertainty                                35 ps setup, 10 ps hold
Port delays                                      As in the timing budget above
Clock skew                                       At most 80 ps
Clock insertion delay                            At most 350 ps
SLVT cells                                       At most 35% of instances, LVT and RVT free
Static IR drop                                   At most 2% per rail
Delay correlation, 1,000 worst setup paths       Estimate after global routing within 5% of
                                                 extracted delay at the median and within
                                                 10% at the 95th percentile
Clock-tree-stage margin                          No endpoint that meets it fails after
                                                 extraction
Throughput                                       At most 10 cycles per lookup
Outline                                          About 1.6:1, long east-west, from 54%
                                                 starting utilization
Pins and layers                                  Edges as in the floorplan, signals on M1
                                                 to M7, power on M8 and M9
================================================ =========================================

The sign-off command measures timing, skew, insertion delay and IR drop. The
project's scripts measure the SLVT share, the two correlation figures, the
skew split by gated, free and macro sinks, and the floorplan and scan targets.
The testbench's workload run measures the throughput.

Decisions from the second review
--------------------------------

The second review's findings changed the design as follows.

* A second apply cannot overwrite one that has been acknowledged but not
  finished. The core leaves a new toggle pending while an apply is in
  progress, so the ring keeps refusing staging writes.
* A slot found by the early tag lookup in A and R can be replaced before it
  is referenced. The chosen slot is therefore rechecked against the current
  tag and state in U, and the reference is taken there. Victim choice
  excludes slots referenced in the same cycle, and a miss is allocated only
  when the candidate is needed.
* A failed fence fetch leaves the run slot in the order list, marked failed,
  and lookups that reach it end with ``res_error`` until a later successful
  apply of that slot. The plan had left the slot out of the order list, so
  keys that the new run held fell through to older runs and returned stale
  pointers.
* Slots become FAILED at the final ``rlast`` and parked keys wake by level, so
  a key that joins a fetch after it failed ends with ``res_error`` rather than
  waiting forever.
* The index block layout is fixed so that no burst crosses 4 KB. Keys lie at
  the index base + 2,048p and pointers at the index base + 131,072 + 512p.

The residency lookup now decides in one cycle at a miss port, and parked keys
wake by level. This replaces the plan's two-cycle lookup with bypasses from
the completing fill and the previous allocation, which is no longer needed.

Release 1.1: the install bit
----------------------------

Release 1.0 gives firmware no sign that an apply has been installed.
APPLY_BUSY clears when the core copies the staging registers, but the drain,
the cache drop and the fence fetch come later, so FENCE_FAIL is never known
to be final. Release 1.1 adds STATUS bit 5, INSTALL_BUSY, as the Interface
chapter gives it under Ring registers. It is made as a functional ECO on the
routed database of release 1.0, whose RTL, testbench and flow stay as they
are.

Logic
~~~~~

The core side (``ipe_cdc``) gains one register, ``install_seen``. It follows
``apply_seen`` in a cycle where the run table is idle, no FENCE_FAIL event is
pending and no event toggle is being held, and it resets with the core and
while the ring is in reset, as ``apply_seen`` does. A new apply starts only
when ``install_seen`` equals ``apply_seen``, so every apply's install is
reported before the next one is copied. ``install_seen`` passes a
``sync_2ff`` (``u_sync_install``) into the ring domain as
``install_acknowledge``.

The ring side (``ipe_ring``) gains a two-stage delay of the acknowledge,
``acknowledge_delay``. INSTALL_BUSY is clear when the request, the
acknowledge, the delayed acknowledge and the install acknowledge all agree,
and reads 0 while the core is in reset.

=================== ============================== =========================================
Crossing            Scheme                         Reason
=================== ============================== =========================================
Install toggle      Two-flop synchronizer in the   A single level that changes once for each
(``install_seen``)  ring domain, like the apply    install and then holds, because the next
                    acknowledge                    apply is copied only once it has followed
                                                   ``apply_seen``. A change at a reset is
                                                   covered by the ring's own reset or by
                                                   CORE_RESET, which masks the bit
=================== ============================== =========================================

The core's reset state and the install toggle reach the ring by separate
synchronizers. At a core reset, ``install_seen`` clears one core cycle after
the reset state falls, and the bit must not read clear before CORE_RESET is
set. Release 1.1 therefore bounds every first stage of a core-to-ring
synchronizer to 500 ps in place of one core period. The reset state then
arrives at least 1.111 - 0.5 ns, less the clock skew, ahead of the toggle, so
no ring edge can take the toggle first. Only sign-off's timing of the 500 ps
bounds shows this order. No gate-level simulation with delays shows it, and
the testbench runs at zero delay.

The ECO
~~~~~~~

Release 1.1 leaves ``rtl/``, ``tb/``, ``constraints/`` and the base flow as
they are. The RTL change, its constraint change and the testbench change are
patches in ``eco/``, which ``make eco-src`` applies to a copy under
``build/eco/src``, described by ``signoff/ipe_eco.toml``. The copy's design
description is the base's, with every file under ``rtl/``, ``tb/``,
``constraints/`` and ``sim/`` named in the copy. Writing it fails on a key of
the base description that cannot be carried over and on a named file that the
copy lacks. The ECO stage (``make function-eco``, ``flow/function_eco.tcl``)
synthesizes the patched RTL and compares its registers with the routed
database by name. Registers whose fan-in cone changed, and new registers,
take their cone from the new netlist. Every other cell and net is left where
it is and locked. The new cells are placed legally in the free sites near
their loads, and only their nets are routed again. The database is then filled
and written to GDS. The RTL of release 1.0 is frozen as it stands since
commit c963a3f, and the outline is fixed at 254.124 x 159.030 um. After
commit a22228f the documents, the run records and ``make views``, which
builds the views of both releases, changed, and no input of either layout
did.

The change is found by endpoint, where an endpoint is a flip-flop's data
input, a clock gate's enable or a macro input. Synthesis maps unchanged logic
differently from run to run, so each endpoint's function of the flip-flop
outputs, macro outputs and ports is compared by simulating both synthesized
netlists on the same 4,096 random values. An endpoint whose function differs
or that reads a new register takes its cone from the new netlist, and so does
every endpoint of a new register. Random values can only show a difference,
so sign-off's equivalence check proves the final layout against the patched
RTL's netlist afterwards.

The five new flip-flops are scan flip-flops. ``install_seen`` runs on the
core clock and is stitched into a core chain beside ``apply_seen``, the
register it follows. The two synchronizer stages and the two delay stages run
on the ring clock and are stitched into chain 15 beside other ring registers
on the same clock leaf.

=================================== ============ ================================================
Figure                              Estimate     Basis
=================================== ============ ================================================
Cells added                         At most 300  Five flip-flops, the cones of the changed
                                                 registers (``apply_seen``, the run table's
                                                 state bit 0, the copy clock gate's enable
                                                 and the ring's read data bit 5), about 150
                                                 cells, and repair buffers
Cells removed                       At most 60   The old cones of the changed registers, where
                                                 synthesis maps them differently
Cells moved                         0            Every existing cell is locked
Nets rerouted                       At most 500  The nets of the new and removed cells and the
                                                 nets whose pins changed, about three per cell
Setup and hold slack                Within 5 ps  The new logic sits in slow-changing control
                                    of 1.0       paths with over 100 ps of slack
=================================== ============ ================================================

Results
~~~~~~~

Run r10 built releases 1.0 and 1.1 from commit a22228f with the release
bars. The figures below are those of release 1.1 from that run unless the
table says otherwise, and release 1.0 gave the same figures in the same run
except where the record gives both. The ECO limits are the estimates above.

========================================== ================= ================================== ===== =======
Target                                     Limit             Measured                           Run   Commit
========================================== ================= ================================== ===== =======
Core clock at SS, 0.63 V, 100 C, 5% OCV    1.111 ns          setup slack +54.9 ps (sign-off)    r10   a22228f
Hold at FF                                 0 ps slack        +13.5 ps (sign-off)                r10   a22228f
Setup and hold uncertainty                 35 ps, 10 ps      in the SDC, sign-off sdc passes    r10   a22228f
Port budgets (request, result, AXI, ring)  500/450/610/4000  sign-off sdc and clocks pass       r10   a22228f
Clock skew                                 80 ps             56.1 ps (own, SS, extracted)       r10   a22228f
Insertion delay                            350 ps            333.7 ps (own, SS, extracted)      r10   a22228f
Slew of every clock net                    60 ps             54.6 ps (own, SS, extracted)       r10   a22228f
SLVT share of instances                    35 %              3.6 %                              r10   a22228f
Static IR drop per rail                    2 %               0.91 % (sign-off)                  r10   a22228f
GR against extracted delay, 1,000 paths    5 % / 10 %        0.75 % / 6.10 % (median / 95th)    r10   a22228f
Endpoints passing at the stage margins     none fail later   met at 900 MHz (Release 1.6)       r28   b537c85
Liberty views against flat timing          1 ps (own)        0.46 ps at SS, 0.46 ps at FF       r10   a22228f
Throughput, third-run hits, warm caches    10 cycles/lookup  9.73 (bench workload)              r10   a22228f
Die area                                   42,300 um2        42,217 um2 (sign-off)              r10   a22228f
Placed instances                           about 50,000      56,586 without taps and fill       r10   a22228f
Starting utilization                       54 %              53.9 % (frozen outline)            r07   d3468da
ECO cells added, removed, moved            300, 60, 0        175, 14, 0 (sign-off goals)        r10   a22228f
ECO nets rerouted                          500               338 (sign-off goals)               r10   a22228f
========================================== ================= ================================== ===== =======

The placed count exceeds the planned 50,000 because 13 contexts are the
fewest that meet the throughput bar (run r02, and Floorplan above). The
stage margins of release 1.1 are not checked, because the functional ECO
has no tree-stage or global-route database of its own. The acknowledge
delay's reset value (mutant ``ack_delay_reset_high``) is proved equivalent
rather than caught, by a proof on the ring node alone.

Release 1.2: the 1,000 MHz grade
--------------------------------

The next NAND generation runs its interface at 4,000 MT/s, and the
controller clocks its flash-side logic at a quarter of that rate. Release
1.2 is the function of release 1.1 implemented again with ``core_clk`` at
1.0 ns. It is a drop-in for release 1.1 in the chip floorplan, and releases
1.0 and 1.1 stay as released.

What stays and what may change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ==================================================================
Item                             Release 1.2
================================ ==================================================================
Function and cycle behaviour     Release 1.1's RTL and testbench, unchanged at every port. At most
                                 10.0 cycles per lookup, which is at least 100 M lookups/s
Outline                          254.124 x 159.030 um core, as releases 1.0 and 1.1
Pins                             Every signal pin at release 1.1's position, layer and size, in
                                 the same order, with ``core_clk`` at the south-west corner
Layers                           Signals on M1 to M7, supply on M8 and M9
Supply pins                      The M9 straps, 1.6 um wide at a 21.6 um pitch, offset 4.0 um
May change                       Macro placement, the grid below M9, the placement, the tree and
                                 the flow settings, where a path report argues for it
================================ ==================================================================

The grade's sources are release 1.1's patched copy with one more constraint
patch (``grade/constraints.patch``). It sets the core period to 1,000 ps and
keeps each core-clock port budget's share of the period. The bounds of one
core period on the reset pins and the synchronizer first stages become
1,000 ps. The 500 ps bound on the first stages into the ring stays, since
it is now exactly half a core period and the argument of release 1.1 holds
with 0.5 ns in place of 0.611 ns.

============ ============================ ============================ ==========================
Interface    Input delay                  Output delay                 Share of the period
============ ============================ ============================ ==========================
Request      450 ps                       405 ps                       45.0 % in, 40.5 % out
AXI          549 ps                       549 ps                       54.9 %
Scan, func   405 ps                       405 ps                       The result port's
Ring         4 ns of 10 ns                4 ns of 10 ns                Unchanged
============ ============================ ============================ ==========================

Port budgets
~~~~~~~~~~~~

The grade's limits keep each core-clock port budget's share of the period.
The requirements give the outside delays in picoseconds: 500 ps for the
request inputs, 450 ps for the result outputs and 610 ps for AXI. If the
logic outside the block keeps those delays at 1,000 MHz, the block has 50,
45 and 61 ps less than the table above gives it, and the limits understate
what the block must meet. This item is pending: the sign-off command holds
the SDC to the limits, which the constraints above meet, and no release
meets the requirements' figures at 1.0 ns yet.

Run r15 timed the grade at 500, 450 and 610 ps (the constraint patch with
the budgets of release 1.1, and the scan ports at the result port's 450 ps).
The flow repaired to -0.0 ps at global route, and sign-off gave +6.3 ps of
setup slack at SS on ``axi_rdata[218]`` to ``u_refill.in_data[218]`` and
+9.0 ps of hold at FF. It failed the clocks check: seven register clock pins
reached 69 to 110 ps of slew at TT, against 60 ps, on leaf nets whose sinks
lie on both sides of the ``u_ikey1`` and ``u_ikey2`` macro pair, which the
router passes round through the middle of the core. The worst AXI input path
carries two hold cells (HB4xp67, about 100 ps each at SS) while it has 58 ps
of hold slack at FF: the second was added at global route after a leaf
balancing buffer delayed the capture clock, by the last hold pass, which may
spend setup slack down to zero. Release 1.2 therefore stays on the limits'
budgets. The next attempt is to keep a tree leaf to one side of a macro and
to let the last hold pass keep the stage's setup margin.

Chain 15's scan ports run on ``ring_clk``, but in ``func`` they take the
scan budget of the core ports, 405 ps, where release 1.1 gave them 450 ps.
On a 10 ns clock the difference cannot decide a path; the item stands as
found.

The release 1.0 flow places the pins after global placement, so a second
implementation would move them. The grade's floorplan therefore places
every signal pin from a table written from release 1.1's routed DEF
(``make grade-pins``), with each pin's layer, centre and size. The supply pins
are left to the power grid. The table is not written when a pin cannot be
read or has more than one shape, or when the DEF has no signal pins. The first
run at 1.0 ns, r12, left the pins to the placer and moved 570 of them.

Where the slack went
~~~~~~~~~~~~~~~~~~~~

Run r11 traces the 40.7 ps of setup slack that release 1.0 lost between its
runs r07 and r08, at global route and over three placement densities. The
tree is not the cause: its clock term changed by about 2 ps over the 100
worst paths. Reserving the clock cells for the tree changed the netlist that
synthesis, the timing-driven placement and the repairs produce, and r07's
don't-use list alone brings the slack back (+45.3 ps against +1.2 ps, means
of three densities). The worst paths are then set in the hold rounds at
global route, after which no setup repair runs. Release 1.0's worst pair,
``u_context.older[35]`` to ``u_refill.rready``, lost 65 ps there to one hold
cell.

The grade starts from this as follows. The clock cells stay reserved,
because the technology set-up reserves them for every block and a block
may not change its don't-use list, and the grade meets 1.0 ns without them.
The hold margins are not raised, since more hold cells at global route cost
setup slack where nothing repairs it (run r14 below). Single builds spread
by about 40 ps at global route, so the grade is judged on sign-off's figures
of the whole flow and not on one stage.

The slack needed
~~~~~~~~~~~~~~~~

Run r12 took release 1.1's sources at 1.0 ns through the present flow,
unchanged, with the pins left to the placer. Its placement, timed with
ideal clocks, the scan flip-flops and clock gates in, 5 % OCV and 35 ps of
uncertainty, had 97 failing endpoints in three classes (``make
grade-path-classes``). Every other class had at least 7.8 ps.

======================================== ========= ======== =========== =================================
Class at placement, r12                  Paths     Failing  Worst       Worst path
                                         within             slack
                                         50 ps
======================================== ========= ======== =========== =================================
Register, context table to residency     109       94       -106.6 ps   ``g_context[12].f_ref`` to
                                                                        ``g_port[0].pointer[2]``
Register, context table to key pipeline  2         2        -51.6 ps    ``older[40]`` to
                                                                        ``u_pipe_ikey3.a_data[104]``
Register, context table to fence         1         1        -35.2 ps    ``older[69]`` to
pipeline                                                                ``u_pipe_fence1.a_data[28]``
Macro access, ports, clock gate enables  0         0        Over 50 ps
======================================== ========= ======== =========== =================================

The worst path spends 403 ps in the three cells after its flip-flop.
``f_ref`` of one context drives six loads through an ``INVxp67`` into
9.6 fF at a 221 ps slew, and then a second ``INVxp67`` into 10.7 fF. This is
a placement-stage netlist, before the tree-stage timing repair, and such
long nets are what that repair buffers and sizes. The other 17 cells of the
path take 552 ps. No class needs a change of the RTL, since none is long in
logic.

With release 1.1's pins (run r13, commit 53e7c8a) the placement had no
failing path, and one path within 50 ps (+43.3 ps, a fence compare into
the residency pointer). The placement follows the pins, and r12's
placement was not studied further.

========================================= ============== ============== ============
Stage, run                                r12 (free      r13 (release   Limit or
                                          pins)          1.1's pins)    target
========================================= ============== ============== ============
Worst slack at placement, ideal clocks    -106.6 ps      +43.3 ps
Worst slack after the tree stage          +58.6 ps       +10.9 ps
Worst slack at global route               +33.8 ps       +41.7 ps       +20 ps (the
                                                                        stage margin)
SLVT share at global route                6.1 %          7.9 %          35 %
Sign-off setup slack, SS                  +53.0 ps                      0
Sign-off hold slack, FF                   +12.1 ps                      0
========================================= ============== ============== ============

The fix for each class
~~~~~~~~~~~~~~~~~~~~~~

Each class is fixed at its cause as follows.

* Context table to residency and to the bank pipelines: the fanout of the
  context registers across the core. The tree-stage repair buffers and
  sizes these nets, with SLVT cells where they are needed, within the 35 %
  share. At global route the classes keep +40.7 ps and more in r13, so no
  placement or synthesis change is made for them.
* Port paths: the worst input path, ``axi_rdata`` into the refill tracker's
  input register, keeps +58.0 ps at global route in r13. Outputs come
  straight from flip-flops. Release 1.0's worst path, from ``older[35]``
  to ``u_refill.rready``, ends at a port register. It is not fixed by
  useful skew, which would move that register out of the 50 ps window
  around the mean clock arrival that sign-off allows port registers, and
  the flow inserts no useful skew.
* Macro access: no path within 50 ps at placement. The macro inputs keep
  their hold buffers as in release 1.0.
* Clock: the tree, its sizes and its SLVT cells are release 1.0's. Its
  insertion of about 340 ps carries 5 % of late derate, and a shorter tree
  would gain at most about 17 ps, which the grade does not need.

The RTL is not changed, so the review table has no row for an RTL patch.

Estimates
~~~~~~~~~

The estimates below were derived from release 1.1's figures before the
grade's flow was changed. The requirements' macro powers are for an access
every cycle at 900 MHz, so at 1,000 MHz the same access rate takes 2.78 mW
per 256x128 macro and 1.11 mW per 256x32 macro. Sign-off's power and IR
analysis take these figures.

================================ ================== ======================================= ========== ==========
Figure                           Release 1.1 (r10)  Estimate at 1,000 MHz and its basis     r12        r13
================================ ================== ======================================= ========== ==========
Placed instances                 56,586             About 58,000: more repair buffers       57,975     59,222
                                                    for a 10 % shorter period
SLVT share                       3.6 %              At most 10 %, from the repair's swaps   6.1 % at   7.9 % at
                                                                                            global     global
                                                                                            route      route
Power on the bench workload      68.2 mW            76 mW: logic and clock power scaled by  75.3 mW    76.6 mW
                                                    1.11, the macros at 26.7 mW
Static IR drop                   0.91 %             1.0 %, in proportion to the current     1.11 %     1.175 %
================================ ================== ======================================= ========== ==========

The power estimate's split was wrong, though its total held: in run r13
sign-off gives the twelve macros 60.7 mW of the 76.6 mW and the cells about
15.9 mW, so the macros' access power, not the logic, carries the grade's
power and IR drop. The IR drop rose by 29 % against 12 % more power; the
cause was not traced.

Margins
~~~~~~~

The setup margins were judged on the grade's final database by the own
stage-margin check, after the ECO round had repaired it, where a miss cannot
show (Release 1.6, Stage margins); the global-route correlation is judged by
the own checks. The
hold margins at the tree stage and at global route were measured again by
``make grade-hold-margins`` (run r13-margins, the grade's flow with hold left
unrepaired before routing, timed on the matched extraction). Endpoints with
up to 20.8 ps at the tree stage and 17.2 ps at global route failed after
extraction, which with the 7 ps allowance asks for 28 and 25 ps against the
generated 14 and 18 ps.

The technology chapter lets a block raise its own stage margins, never lower
them, in a file named by ``BLOCK_MARGINS``, and ``scripts/check_block_margins.py``
fails a file that lowers one. Run r14 built the grade with the measured
margins. It added 6,300 hold cells at the scan inputs, its global-route slack
fell from +41.7 to -5.4 ps, its setup slack after the ECO round from +55.7 to
+37.0 ps (the flow's own figures), and its hold slack before that round was
4.0 ps against 10.5 ps. The ECO round repairs the endpoints that the stage
margins leave, with sign-off's parasitics where it has them, and sign-off
hold at FF passes with the generated margins. Release 1.2 therefore keeps
the generated margins, and the measured ones stand here. Releases 1.0 and
1.1 keep theirs.

Hand-off views
~~~~~~~~~~~~~~

The grade's views are extracted with sign-off's extractor on the final DEF
(``VIEW_EXTRACTION=matched``), which gives sign-off's parasitics, and its SDC
picks the reference registers after the parasitics are loaded. The
integration notes give the cause of release 1.1's 8.2 % capacitance gap. An
own check (``make view-period``) holds the slow view's minimum period of
``core_clk`` to the period, 1,000 ps, and flat timing with the hand-off SPEF
to no negative setup slack.

Release run
~~~~~~~~~~~

Release 1.2 (commit fec2224) was signed off by the command against its own
limits at that commit, in run r16, with ``check-liberty`` missing its 1 ps
tolerance by 0.25 ps at ``scan_out[12]``. Its port budgets are scaled to the
period (450, 405 and 549 ps), which the present limits no longer accept, so
it is superseded by release 1.3 and is not a hand-off. It stays in the
README's release table as signed off against its own limits at its commit
(design review G9 and G13). Its figures at its own budgets are given in the
record of run r16.


Release 1.3: the grade at the requirements' port delays
-------------------------------------------------------

Release 1.2 meets 1.0 ns only with the core-clock port budgets scaled to the
period. The logic outside the block does not get faster because the block's
clock does, so release 1.3 implements release 1.1's function at 1,000 MHz
again with the outside delays of the requirements. It keeps the outline, the
pins, their order and the M9 straps of releases 1.1 and 1.2, and it replaces
release 1.2 as the grade's hand-off. The RTL and the testbench are release
1.1's, and releases 1.0 and 1.1 stay as they are.

Sources and flow
~~~~~~~~~~~~~~~~

The grade (release 1.3, as release 1.2 before it) leaves release 1.1's files
as they are. ``make grade-src`` copies release 1.1's patched sources to
``build/grade/src`` and applies ``grade/constraints.patch`` (the 1.0 ns
period and the bounds of one period), described by
``signoff/ipe_1ghz.toml``. The grade's flow runs the block's flow targets in
``build/flow_1ghz`` with the pins of ``grade/pins.tcl`` and the tree and hold
settings of ``flow/grade.mk``. Each of these settings defaults to off in the
block's flow, so releases 1.0 and 1.1 rebuild to their databases. The
``[frozen]`` table of the grade's sign-off configuration holds release 1.1's
ports, pins, pin order, outline and M9 straps. The commits from bd3a4e1 up
to run r22's record change the documents and the run records only.

Port budgets
~~~~~~~~~~~~

The grade's limits give the core-clock budgets in nanoseconds, and the
constraint patch keeps release 1.1's budgets. It changes only the core
period and the bounds of one core period.

============ ============ ============ ===============================================
Interface    Input delay  Output delay Note
============ ============ ============ ===============================================
Request      500 ps       450 ps       ``req_*`` and ``res_ready`` in, the rest out
AXI          610 ps       610 ps
Scan, func   450 ps       450 ps       The result port's budget, chains 0 to 15
Ring         4 ns         4 ns         Against ``ring_clk`` (10 ns)
============ ============ ============ ===============================================

In ``func`` mode a scan port carries functional data, and the limits give it
no budget of its own. Every scan port, chain 15 on ``ring_clk`` included,
takes the result port's 450 ps, as in release 1.1. The logic outside that
drives and reads a scan port is the same whichever clock the chain runs on,
so chain 15 has no reason for a figure of its own. The ``shift`` mode shares
these budgets, since its constraints are common.

Where the paths stand
~~~~~~~~~~~~~~~~~~~~~

Run r17 took the present grade flow (commit ae7589d, release 1.2's flow and
settings) at the new budgets to placement and global route. The table gives
the worst path of each class (``make grade-path-classes`` with a 200 ps
limit). At placement the clocks are ideal. At global route the tree is built
and the hold cells are in. The classes are register to register by the pair
of units, macro read and write, input and output ports by interface, and
clock gate enables, each with its paths, its failing paths and its worst
slack. A stage with no path within the limit is reported as such, and a table
with a wrong header or a line that cannot be read fails the target.

=============================== ====================== ================================= =====================================
Class                           Placement, paths       Global route, paths within 200 ps Worst path at global route
                                within 200 ps, worst   (failing), worst
=============================== ====================== ================================= =====================================
AXI input                       17, +137.8 ps          286 (31), -4.8 ps                 ``axi_rdata[190]`` to
                                                                                         ``u_refill.in_data[190]``
Request input                   2, +152.6 ps           297, +25.0 ps                     ``req_valid`` to
                                                                                         ``u_request.write_ptr``
Result output                   none                   none                              Outputs come from flip-flops
AXI output                      40, +133.4 ps          53, +40.0 ps                      ``u_refill.ar_addr[12]`` to
                                                                                         ``axi_araddr[12]``
Register, context to residency  166, +55.6 ps          206, +37.2 ps
Register, residency to context  95, +119.7 ps          383, +28.2 ps
Register, context to bank       47 to 70, +75.2 ps     154, +13.2 ps                     ``g_context[5].req_bank[0]`` to
pipelines                                                                                ``u_pipe_fence0.a_data[100]``
Macro access                    none                   7, +128.6 ps                      ``u_ikey1`` read into its pipeline
Clock gate enables              none                   4, +54.3 ps                       ``older[45]`` to ``u_gate_fill``
=============================== ====================== ================================= =====================================

Every class other than the AXI inputs keeps more than the 20 ps stage margin
at global route. The clock class is judged by sign-off's clocks check, which
run r15 failed on seven register clock pins at 69 to 110 ps of slew at TT
(design review G10).

``make grade-stage-report`` gives the path classes of one stage with the hold
cells and capture clocks of the worst core-clock input paths, and the clock
figures against their targets. A missed target is reported and does not fail
the report. A table that is missing, empty where it must have rows, or has a
line that cannot be read does fail it.

For the 100 worst paths of each input class at global route, r17 gives the
following. Delays are per hold cell (HB4xp67). The capture clock is the
arrival at the capture register's clock pin at SS, less the arrival at the
reference register that the SDC takes for the mean.

============== =========== ========== ========== ================ ======================
Input class    Hold cells  Delay, SS  Delay, FF  Least hold slack Capture clock against
                                                 at FF            the reference, SS
============== =========== ========== ========== ================ ======================
AXI            129         103.0 ps   38.3 ps    28.1 ps          Up to +7.5 ps
Request        199         108.2 ps   35.1 ps    59.0 ps          Up to +7.2 ps
============== =========== ========== ========== ================ ======================

The 31 failing AXI paths carry two hold cells each and keep about 60 ps of
hold slack at FF, where one cell leaves about 33 ps. The first cell comes
from the tree stage. The second comes at global route, after the leaf
balancing there has put a buffer on the capture register's leaf. A hold cell
costs about 2.7 ps at SS for each ps it gives at FF, so a delay on an input
port register's clock that hold repair answers with hold cells costs more
setup slack at SS than the delay gave.

The fix for each class
~~~~~~~~~~~~~~~~~~~~~~

* AXI and request inputs: leaf balancing leaves the registers that capture
  from a core-clock input port on their own leaf, as long as they lie within
  45 ps of the mean arrival, 5 ps inside the 50 ps window that sign-off
  allows port registers (``CLOCK_INPUT_PORTS``, ``CLOCK_PORT_WINDOW``). The
  last hold pass of each stage keeps the stage's setup margin
  (``HOLD_KEEPS_SETUP_MARGIN``), where it could spend setup slack down to
  zero. What that pass leaves below the hold margin is repaired by the ECO
  round on the routed database, which keeps setup too.
* Clock: a net of the tree builder whose driver and a sink lie on opposite
  sides of a macro, both within its span, is split at the macro edges found
  in the database. The sinks beyond the macro move to a copy of the driving
  buffer on their side, fed from the same parent net, so the tree gets no
  new level and the insertion delay stays within 350 ps
  (``CLOCK_LEAF_MACRO_SPLIT``).
* Register to register and macro access: no change. Each class keeps more
  than the stage margin at global route, and the repair's SLVT swaps stay
  within the 35 % share.
* Hold cells: the technology set-up's hold cell stays. With the capture
  clocks undelayed, one cell per input path is left, which the paths can
  carry.

No path report shows a path that cannot meet 1.0 ns at these budgets, so
the RTL is not changed, and the review table has no row for an RTL patch.
Each setting above defaults to off, so releases 1.0 and 1.1 rebuild to
their databases, and the grade sets them in ``flow/grade.mk``.

Estimates
~~~~~~~~~

The estimates below come from release 1.2's run r16 and run r15, and were
written before release 1.3's first routed run.

================================ ================== ======================================================= ==========
Figure                           Release 1.2 (r16)  Estimate for release 1.3 and its basis                  r21
================================ ================== ======================================================= ==========
Placed instances                 59,222             About 59,500: up to 80 split leaf buffers, fewer hold   58,560
                                                    cells on the input paths
SLVT share                       7.9 %              At most 13 %, from the repair's swaps at global route   8.0 %
Power on the bench workload      76.6 mW            77 mW: the macros' 60.7 mW are unchanged and the cells  76.0 mW
                                                    take a few more buffers
Static IR drop                   1.17 %             About 1.2 %, set by where the taps stand against the    1.20 %
                                                    rows' last via stacks (below)
Insertion, latest sink           341.7 ps           At most 345 ps: the split buffers hang from the same    345.9 ps
                                                    parent, which takes one more load
================================ ================== ======================================================= ==========

The insertion estimate missed by 0.9 ps. The split alone took the latest
sink to 358.1 ps (run r19b), and two more changes to the tree were needed
(Results, below).

IR drop
~~~~~~~

``make ir-map`` maps sign-off's static drop by rail and by bin of the core,
with the current of each bin by kind of instance. It was run on release
1.1's sign-off output (68.09 mW, 0.91 %) and on that of run r15 (76.89 mW,
1.20 %), which has release 1.2's flow at the requirements' budgets. In both
the worst node is a strong clock buffer at the end of a cell row in a 15 um
channel between two macros, 3.5 to 4.4 um past the row's last via stack
down from M5. Release 1.1's worst is on VSS at ``clock_tap_30``
(179.3, 146.9 um): 2.5 mV at the via stack and 3.9 mV along the rail. The
grade's worst is on VDD at ``clock_tap_10`` (69.2, 147.7 um), in the channel
between ``u_fence0`` and ``u_fence1``: 3.2 mV at the via stack and 5.2 mV
along the rail. Release 1.1 has no tap there, and its drop at that spot is
1.8 mV.

The drop therefore follows the current of one cell beyond the last via
stack, not the total. The macros draw about 80 % of the current, spread over
their own grid, and their share of the drop at the via stacks rose with the
power (2.5 to 3.2 mV). The clock current rose by 24 % (9.1 to 11.2 mA)
against 11 % for the macros, and the bins where the drop grew most are those
where taps and balancing buffers were added beside the channels. The grid
keeps its M9 straps and is not changed, since the drop stays well below the
2 % limit. The taps stand where the H-tree's median split of the clock gates
puts them, so the worst drop follows one tap's place and not the total
power.

Results
~~~~~~~

Runs r17 to r21 took the grade from release 1.2's flow to release 1.3. The
gain of each change is read at global route, except where it acts on the
routed clock tree.

============================================== ==================================== ================================
Change                                         Run and trial                        Gain
============================================== ==================================== ================================
Last hold pass keeps the stage's setup margin  r18, t3 against r17                  -0.0 to +27.0 ps at global
                                                                                    route, hold 16.3 to 5.5 ps
Input port registers off the balancing         r18, t4 against r17, t2 against t3   Nothing alone. With the above,
                                                                                    27.0 to 18.1 ps of setup and 5.5
                                                                                    to 12.1 ps of hold, and one hold
                                                                                    cell on the AXI paths for two
Tree nets split at the macros                  r19b against r19 and t2              Register clock slew within 60 ps
                                                                                    (78 ps at TT in r19, 102 ps at
                                                                                    SS in t2 without the split)
Tree buffers centred on their loads            r20, t5 against t1                   Latest sink 358.1 to 350.8 ps
BUFx24 roots on the gated trees                r20, t7 against t5                   Latest sink 350.8 to 345.9 ps
Each output's checked load in its tables       r21 against r19b                     Liberty views 1.01 to 0.04 ps
                                                                                    from flat timing
============================================== ==================================== ================================

At sign-off (run r21) release 1.3 has +55.9 ps of setup slack at SS and
+12.5 ps of hold at FF, against +61.3 and +12.2 ps for release 1.2 at its
own budgets. The worst path of each class on the final database is:

=============================== =========== ================================================================
Class                           Worst       Path
=============================== =========== ================================================================
Register, context to residency  +55.8 ps    ``g_context[12].f_slot[2]`` to ``g_port[0].g_slot[5].slot_tag[6]``
AXI input                       +56.6 ps    ``axi_rvalid`` to ``u_refill.in_valid``
AXI output                      +58.6 ps    ``u_refill.ar_addr[9]`` to ``axi_araddr[9]``
Register, context to refill     +85.6 ps    ``older[75]`` to ``u_refill.rready``
Request input                   +97.8 ps    ``req_key[115]`` to ``u_request.entry1[115]``
Result output, macro access     over 200 ps
=============================== =========== ================================================================

The 100 worst input paths carry 71 hold cells on 75 AXI paths and 48 on 25
request paths (104 and 108 ps each at SS, 42 and 35 ps at FF), against 129
and 199 at run r17's global route. The port registers lie within 26.4 ps of
the mean arrival (sign-off ``clocks``), inside the 50 ps window. The same
check gives a worst clock-pin slew of 27.2 ps at TT against 60 ps. The cell
area is 8,293.8 um2, and sign-off's ``frozen`` check passes against release
1.1's ports, pins, pin order, outline and M9 straps.

The tree meets its targets with little to spare. The latest sink arrives at
345.9 ps against 350 ps, and the slowest clock net, the tap net
``clock_tap_10_out``, reaches 59.1 ps against 60 ps at SS, since the BUFx24
roots of the gated trees load the taps more. The estimate of insertion at
global route reads about 80 ps above the extracted figure, so a tree trial
is judged on the routed database (design review G11).

Run r22 built releases 1.0, 1.1 and 1.3 with ``make signoff`` from a clean
checkout of commit bd3a4e1 with the release bars
(``SIGNOFF_ARGS="-j 8 --release"``). The sign-off command gave ``SIGNOFF PASS`` for ``ipe``,
``ipe_eco`` and ``ipe_1ghz``, the independent checks passed, the own checks
passed on all three databases, and ``make signoff`` exited 0. Release 1.3
gave the figures of run r21 again. No sign-off item was open at that run,
so the project had no ``signoff/pending`` file, and ``tb/pending`` was not
used.

Release 1.3's hand-off figures, from the development run r21 (commit
fbf418c, whose flow inputs release 1.3's commit keeps), until release 1.5
replaced it as the 1,000 MHz hand-off:

======================================== ===================== ======================
Target                                   Limit                 Release 1.3 (r21)
======================================== ===================== ======================
Setup at SS, 0.63 V, 100 C, 5 % OCV      1.000 ns              +55.9 ps slack
Hold at FF                               0 ps slack            +12.5 ps slack
Port budgets, request/result/AXI/ring    500/450/610/4,000 ps  sign-off sdc passes
Clock skew                               80 ps                 56.5 ps
Insertion delay, latest sink             350 ps                345.9 ps
Slew of every clock net                  60 ps                 59.1 ps, a tap net
SLVT share of instances                  35 %                  8.0 %
Static IR drop per rail                  2 %                   1.20 %
Power on the bench workload              none                  76.0 mW
Throughput on the bench workload         10 cycles/lookup      9.36
Die area                                 42,300 um2            42,217 um2
Placed instances                         100,000 (plan 50,000) 58,560
Slow Liberty view's period (own)         1,000 ps              944.18 ps, +55.72 ps
Hand-off SPEF against sign-off's (own)   10 %, 20 ps           0.00 %, 0.00 ps
Liberty views against flat timing (own)  1 ps                  0.04 ps SS, 0.03 ps FF
Frozen ports, pins, order, outline, M9   release 1.1's         sign-off frozen passes
======================================== ===================== ======================

Release 1.4: macro clocks gated by their access
-----------------------------------------------

Release 1.1 spends most of its power in the twelve macros, and most of that
in their clock pins. The abstract macro model charges 1.345 pJ at each clock
edge whether the macro is accessed or not, and each wrapper's clock gate has
its enable tied high, so every macro clock runs free. Release 1.4 gives each
wrapper's gate the macro's access (``ce & ~scan_en``, the net that drives
``ce_in``) as its enable. A macro then sees a clock edge only after a cycle
with an access. A cycle without one leaves the array and ``rd_out`` as they
were, and no unit reads ``rd_out`` after a cycle without a read. In ``shift``
the gate's scan enable keeps the clock running, as before.

Release 1.4 is made as a metal-only change on release 1.1's routed
database, and it replaces release 1.1 as the 900 MHz hand-off. Release 1.1
keeps rebuilding to its database, and release 1.3 keeps free-running macro
clocks. The RTL change is ``eco/macro_clock_gate.patch``, which ``make
power-src`` applies to a copy of release 1.1's patched sources under
``build/power/src``. ``signoff/ipe_power.toml`` described release 1.4 at
its commit, with the block's limits at 900 MHz and a power goal of 56.0 mW
on the bench workload; it describes release 1.6 now (Release 1.6).

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

Run r23 took sign-off's power and IR checks on release 1.1's routed database
(``signoff run signoff/ipe_eco.toml --only power,ir``), and ``make
power-kinds`` sorted its instance power by kind. The macro's fixed figure is
the requirements' 2.5 mW (``fakeram_256x128``) or 1.0 mW
(``fakeram7_256x32``) for an access every cycle, which sign-off adds to each
instance. A macro that the workload never accesses (``u_ikey1`` to
``u_ikey3``, ``u_iptr1`` to ``u_iptr3``) shows its clock pin alone, 2.419 mW
at 900 MHz, which is 2.69 pJ a cycle.

==================== ========= ==========================================================
Kind                 Power     Note
==================== ========= ==========================================================
Macro fixed figure   24.00 mW  Eight 2.5 mW and four 1.0 mW macros
Macro clock pins     29.03 mW  Twelve free-running clock pins at 2.419 mW
Macro data pins      0.12 mW   Address, data and enable pins
Macro leakage        1.55 mW
Register clock tree  5.69 mW   Clock buffers, taps, leaf and skew buffers (sign-off's
                               clock network without the gates)
Clock gates          0.67 mW   401 gates, the twelve macro gates among them
Registers            4.45 mW
Hold cells           0.15 mW
Logic                2.43 mW
Total                68.09 mW  Sign-off's ``power_mw``
==================== ========= ==========================================================

Access shares and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench workload (third-run hits, 9.73 cycles a lookup) reads about 18
fence words, 3 filter words, 7 index keys and 7 pointers a lookup. The two
fence banks are therefore accessed in about 92 % of cycles and the filter
banks in about 15 %. The workload's two index blocks take slots 0 and 1, the
lowest invalid slots after a core reset, which both map to bank 0, so
``u_ikey0`` and ``u_iptr0`` are accessed in about 72 % of cycles and the other
six index macros almost never.

============================== ============ ================== ====================
Macros                         Share (plan) Clock pins, 1.1    Clock pins, 1.4
                                                               (estimate)
============================== ============ ================== ====================
``u_fence0``, ``u_fence1``     92 %         4.84 mW            4.45 mW
``u_filter0``, ``u_filter1``   15 %         4.84 mW            0.73 mW
``u_ikey0``, ``u_iptr0``       72 %         4.84 mW            3.48 mW
Other six index macros         0 %          14.51 mW           0.00 mW
Total                                       29.03 mW           8.66 mW
============================== ============ ================== ====================

The estimate saves 20.4 mW, so release 1.4 should give about 47.7 mW against
the limit of 56.0 mW. The gated clock also stops the macro clock buffers
below each gate (a BUFx12f, and a BUFx16f for three macros) in idle cycles,
which saves a little more. Every figure rests on the abstract macro model
and is an estimate. The release record checks each macro's power against
its share (design review M1).

The IR drop still takes the fixed figure of every macro, an access every
cycle, since sign-off adds it whatever the activity. With less clock power
at the macros, release 1.4's drop should stay at or below release 1.1's
0.91 % (run r23).

The gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-eco-plan`` (``flow/metal_eco.tcl`` with ``PLAN_ONLY=1``) finds
each gate by query on release 1.1's database, from the macro's clock pin
back through the macro clock buffer and the skew buffer, checks that the
gate's enable is the only load of a tie-high cell, and takes the driver of
``ce_in``. Where repair split the access net, that driver is the buffered
copy (a rebuffer inverter or a hold buffer). The new wire runs from the
gate's enable to the nearest pin of that net. With the connection made and
every net estimated from placement, the gating checks stand as follows
(run r23), beside the slack of the macro's own ``ce_in``:

================ ============================ ============== ========== ============ ===========
Macro            Access driver                New wire (um)  Gating     Gating hold  ``ce_in``
                                                             setup, SS  at FF        setup, SS
================ ============================ ============== ========== ============ ===========
``u_fence0``     ``rebuffer6787`` (INVx1)     2.5            +479.0 ps  +189.5 ps    +536.9 ps
``u_fence1``     ``rebuffer6789`` (INVx1)     3.2            +495.9 ps  +174.1 ps    +553.2 ps
``u_filter0``    ``rebuffer6835`` (INVx1)     2.7            +463.0 ps  +199.0 ps    +513.0 ps
``u_filter1``    ``rebuffer6785`` (INVxp67)   3.3            +392.3 ps  +226.1 ps    +444.8 ps
``u_ikey0``      ``rebuffer6791`` (INVx2)     3.1            +540.7 ps  +172.1 ps    +584.4 ps
``u_ikey1``      ``rebuffer2531`` (INVx1)     2.8            +445.8 ps  +177.8 ps    +496.6 ps
``u_ikey2``      ``rebuffer2528`` (INVx1)     3.8            +483.4 ps  +165.9 ps    +526.4 ps
``u_ikey3``      ``rebuffer2527`` (INVx1)     2.2            +424.2 ps  +189.8 ps    +473.7 ps
``u_iptr0``      ``hold_macro10414`` (HB4)    0.6            +504.1 ps  +167.8 ps    +565.0 ps
``u_iptr1``      ``hold10603`` (HB4)          1.4            +493.0 ps  +173.0 ps    +537.7 ps
``u_iptr2``      ``hold10474`` (HB4)          3.1            +473.9 ps  +160.1 ps    +522.9 ps
``u_iptr3``      ``rebuffer1929`` (INVxp67)   1.2            +534.7 ps  +147.9 ps    +579.7 ps
================ ============================ ============== ========== ============ ===========

The new wire is the distance from the enable to the nearest pin of the
access net, since the macros' ``ce_in`` pins lie within a few microns of
their gates. The gate's clock pin is a tap output, earlier than the macro's
clock pin by the macro clock buffer and, for three macros, the skew buffer,
so the gating setup check has less slack than ``ce_in`` but still most of
the cycle. Hold at the earlier gate clock is easier than at ``ce_in``.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

``make metal-eco`` runs ``flow/metal_eco.tcl`` on release 1.1's routed
database in ``metal_eco``, a work folder of its own, and saves its database,
DEF, netlist and extraction there. For each macro it disconnects the gate's
enable from its tie-high cell and connects it to the access net. Only the
24 changed nets lose their wires, and the router routes them again
incrementally. No cell is added, removed, moved or resized, every tie-high
cell stays in place unloaded, and the fill and the M8 and M9 grid are not
touched. The stage stops if any cell changed. Release 1.1's functional ECO
stage is not used, because it sweeps a cell whose only load goes (the
tie-high cells), builds new cells for a changed cone, and removes and places
the fill again.

Only wires and vias on M1 to M7 may change. The M8 and M9 grid, the supply
wiring below it, the pins and every cell are held. ``scripts/route_changes.py``
compares the routed DEF with release 1.1's and fails on a changed cell, pin,
die area or supply wire, a changed net on M8 or M9, a signal wire above M7,
or more rerouted nets than the estimate below. If an enable missed its gating
check, no cell could be added to mend it, so the enable could take only
another existing net that carries the same access (the other copy of a split
access net). Otherwise the miss would be listed.

================================ ============== ==================================================
Figure                           Estimate       Basis
================================ ============== ==================================================
Cells added, removed, moved,     0              The change is in wires and vias only
resized
Nets rerouted                    At most 60     The twelve access nets and the twelve tie-high
                                                nets, and neighbours that the router moves to
                                                clear its markers, up to about one for each
                                                changed net
Setup and hold slack             Within 5 ps    The access nets gain a few microns of wire and
                                 of release 1.1 one pin each
================================ ============== ==================================================

Reset and power-up
~~~~~~~~~~~~~~~~~~

The macro gates have no reset input, unlike the other gates, which the
synchronized reset holds open. During a core reset the access registers
clear, so the macro clocks stop, which is harmless because a macro has no
reset. Before the synchronous reset has acted, the access is unknown and
the macro clock with it for the first three ``core_clk`` edges. Both macro
models ignore such an edge, and every cache is invalid after reset.

Verification
~~~~~~~~~~~~

The locked testbench runs unchanged on the patched RTL and, in sign-off's
gate-level check, on the netlist of the metal-only change. Sign-off's
equivalence check compares that netlist with the synthesized patch (``make
power-synth``), and its ``frozen`` check compares the layout with release
1.1's routed DEF. A gate whose enable is tied high again is equivalent in
function, so neither the testbench nor the equivalence check can see it.

The own gating check (``make check-gating``) shows the gating instead. It
runs the bench workload twice on the netlist, in a gate-level simulation at
zero delay from X, with cell models made from Liberty and a latch model of
the clock gate. In each run a monitor, a second top beside the bench,
watches every macro's ``clk`` and ``ce_in`` pins through hierarchical
references into the netlist.

In the workload run the monitor arms once the core reset pin has been low
for three rising ``core_clk`` edges, when the synchronizer has passed the
reset and the registers have taken it. From then on, through any later core
reset, it judges every rising ``core_clk`` edge. Each macro's clock pin must
rise exactly once, at the time of that edge, when the macro's ``ce_in`` was
high at the falling edge before, and must not rise when it was low. The
falling edge is the sampling point because the gate's latch takes the enable
while the clock is low. Moves of ``ce_in`` while ``core_clk`` is low are
counted for information, since only without them is the value at the falling
edge the one that the latch holds at the rising edge.

In the stretch run the monitor forces the netlist's ``scan_en`` port high a
quarter period after the falling edge that follows the second rising
``core_clk`` edge. It holds it for 10 rising edges and releases it a quarter
period after the next falling edge, at 13.6 ns at 900 MHz. This lies inside
the bench's first reset, which holds both reset pins low for 65 ns and turns
the bench's checks on at 45 ns. At each of the 10 edges every macro's clock
pin must rise exactly once, at the time of the edge, because the gate's scan
enable opens it, and ``ce_in`` must stay low, because the wrapper blocks
every access during shift. Both resets must then act again before the
bench's checks begin. The core reset pin must be low at every shift edge and
for at least three further rising ``core_clk`` edges, and the ring reset pin
for at least three rising ``ring_clk`` edges, both before 45 ns. A stretch
of 16 edges ended at 20.3 ns and the ring reset acted again only at 48.4 ns,
so the stretch has 10 edges. The workload run is the same as without the
stretch, so its edge counts are unchanged.

Every fault below fails the check, with a line of its own:

============== ==================================================================
Run            Fault
============== ==================================================================
Both           A missing or extra rise, or one off the ``core_clk`` edge
Both           A macro with no judged edge
Both           A bench run that does not end in ``BENCH PASS``, a simulator that
               crashes or runs out of time, or no report from the monitor
Workload       An unknown ``clk`` or ``ce_in`` after arming. A cycle whose
               ``ce_in`` was unknown counts as unknown, not as a wrong edge
Stretch        An unknown ``clk``, or ``ce_in`` not low
Stretch        A reset that has not acted again before the bench's checks begin
Before either  A missing file or macro
============== ==================================================================

The check prints one line per macro for each run (``GATING`` and
``STRETCH``) with its counts, a ``FAIL`` line for each fault, and a last
line that is ``PASS gating`` or ``FAIL gating`` for both runs together. It
exits with 0 only on a pass. It must fail on release 1.1's netlist in the
workload run alone, on a netlist whose gates take each other's access, and
on a netlist whose gates have their scan enable tied low, where every macro
misses all 10 shift edges while the workload run passes (``make
check-gating-case``). ``make check-gating-unjudged`` shows a missing
netlist, a crash, a time-out, a reset never seen and a stretch without
edges failing.

Results
~~~~~~~

Run r23 made the change (``make metal-eco``) and signed it off
(``signoff run signoff/ipe_power.toml -j 8 --record``), which ended in
``SIGNOFF PASS ipe_power: 30 passed``. The release run r24 rebuilt it from a clean
checkout of commit 90d4717 and gave ``SIGNOFF PASS`` with the same figures
under the release bars. The stage rerouted 31 nets: the
twelve access nets with their new wires, the twelve tie-high nets, which lost
theirs, and seven neighbours, with no router marker. Signal wire fell by
134.2 um in all, on M2 to M7 only.

====================================== ============== ============== ==============
Figure                                 Release 1.1    Release 1.4    Limit
====================================== ============== ============== ==============
Power on the bench workload            68.09 mW       45.72 mW       56.0 mW
Macro clock pins                       29.03 mW       6.90 mW
Register clock tree and gates          6.36 mW        6.18 mW
Setup slack at SS                      +54.9 ps       +54.9 ps       0 ps
Hold slack at FF                       +13.4 ps       +13.4 ps       0 ps
Gating setup at SS, worst              (no gating)    +371.2 ps      0 ps
Gating hold at FF, worst               (no gating)    +152.2 ps      0 ps
Static IR drop, worse rail             0.91 %         0.90 %         2 %
Cells added, removed, moved, resized   175, 14, 0, 0  0, 0, 0, 0     0 each (1.4)
Nets rerouted                          338            31             60 (1.4)
====================================== ============== ============== ==============

Release 1.1's power and IR drop are those of run r23's sign-off power and IR
checks on its database, and its slack and ECO figures those of run r10. The gating
slacks are the metal-only stage's timing after its own extraction. Sign-off
times the gating checks with the rest and passes them.

Each macro's clock-pin power, as ``make power-kinds`` derives it from
sign-off's instance power, and the share of workload cycles that clocked it
in the gating check (``make check-gating``, 21,128 cycles after reset):

=============================== ============ ============== ================= ===================
Macro                           Plan's share Gating check   Clock pin, 1.4    Share from power
=============================== ============ ============== ================= ===================
``u_fence0``, ``u_fence1``      92 %         78.2 % each    1.90 mW each      78.5 % each
``u_filter0``                   15 %         18.5 %         0.57 mW           23.6 %
``u_filter1``                   15 %         9.2 %          0.09 mW           3.9 %
``u_ikey0``, ``u_iptr0``        72 %         53.4 % each    1.22 mW each      50.4 % each
Other six index macros          0 %          0 %            0.00 mW           0 %
=============================== ============ ============== ================= ===================

The plan's shares hold for the steady stream of lookups. The workload also
spends its first 3,500 cycles or so on reset, the run install over the ring
and the first refills, with few accesses, so every share over the whole run
is lower (design review M9), and the saving of 22.4 mW is larger than the
estimate of 20.4 mW. The workload's filter reads fall unevenly on the two
filter banks, twice as often on ``u_filter0`` in the gating check. The shares
derived from power differ from the gating check's by up to 5 points on the
filters and 3 points on ``u_ikey0``, while their sum agrees. The cause was
traced for release 1.5 (Release 1.5, Access shares and estimate): the two
runs are two draws of the bench's random keys, one in each simulator, and
the draw decides the filter slots of the hot partitions. Sign-off's draw
counts 5,046 and 842 filter cycles, exactly the shares from power. No macro is
clocked in a cycle without an access, and the six unused index macros draw
no clock power at all (design review M1).

``make power-checks`` passed every own check on release 1.4's database:
skew 55.7 ps, insertion 335.4 ps and the worst clock net at 54.2 ps at SS,
an SLVT share of 3.6 %, the Liberty views within 0.35 ps at SS and 0.37 ps
at FF, the hand-off SPEF equal to sign-off's, and a slow view period of
1,056.17 ps against 1,111 ps. The stage margins do not apply, because the
change has no tree-stage or global-route database of its own. The views
take sign-off's extraction, so the insertion reads 335.4 ps against 333.7 ps
for release 1.1 with the router's extraction.

Weaknesses of release 1.4:

* The twelve tie-high cells stay in the layout with nothing to drive,
  against the requirement that every cell serves the function, because a
  metal-only change keeps the base layers (design review M10).
* The gating check runs the workload at zero delay only and samples
  ``ce_in`` at the falling edge (design review M8). It holds ``scan_en``
  high only for 10 edges inside the first reset, so neither a whole scan
  load nor a capture cycle is simulated on the gates.
* Every power figure rests on the abstract macro model, and the IR drop
  still takes each macro's fixed figure for an access every cycle.

Release 1.5: the 1,000 MHz grade with gated macro clocks
--------------------------------------------------------

Release 1.3, the 1,000 MHz hand-off, still runs all twelve macro clocks
free. Release 1.5 makes release 1.4's change on it: each macro clock gate
takes the macro's access as its enable, as a metal-only change on release
1.3's routed database. Release 1.5 replaces release 1.3 as the 1,000 MHz
hand-off. Release 1.3 keeps rebuilding to its database, and release 1.4
stays the 900 MHz hand-off.

The RTL change is release 1.4's ``eco/macro_clock_gate.patch``, unchanged.
``make power-1ghz-src`` applies it to a copy of release 1.3's sources
(release 1.1's patched copy with ``grade/constraints.patch``) under
``build/power_1ghz/src``, and ``make power-1ghz-synth`` synthesizes that copy
at 1.0 ns. ``signoff/ipe_1ghz_power.toml`` described release 1.5 at its
commit, and describes release 1.7 now, with the grade's limits (1.0 ns and the requirements' port budgets) and a power goal
of 56.0 mW on the bench workload. Its ``[power]`` table is release 1.3's,
2.78 mW for each ``fakeram_256x128`` and 1.11 mW for each
``fakeram7_256x32``, 26.68 mW in all (design review P5). The patched copy's
RTL, testbench and memory models are those of release 1.4's copy; only the
constraints differ. Release 1.4's review rows M4 to M10 therefore stand for
release 1.5, and release 1.4's read capture check covers its RTL.

One stage for two releases
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/metal_eco.tcl`` and ``flow/power_eco.mk`` serve both releases. The
start database, the source copy, the SDC, the work and reports folders, the
GDS merge's settings (those of the work folder's flow), the scan chain
report, the sign-off folder, the committed views and the rerouted-net bound
are variables with release 1.4's values as defaults. The ``power-1ghz-*``,
``metal-eco-1ghz-plan`` and ``metal-eco-1ghz`` targets run the same rules in
the grade's work folder with release 1.3's database, the grade's 1.0 ns SDC
and ``build/power_1ghz`` (design review P2). The gating check takes its
source copy, netlists and work folder from variables in the same way
(``make check-gating-1ghz``).

The stage differs between the releases in one setting. Release 1.4 routes
each access net anew as a whole. Release 1.5 keeps the access net's wire and
has the router add the enable's connection to it (``KEEP_ACCESS_WIRES=1``),
for the reason given under Results. Release 1.4 keeps its own setting, so
that it rebuilds to its routed DEF.

Power of release 1.3
~~~~~~~~~~~~~~~~~~~~

``make power-kinds`` on release 1.3's sign-off power (run r21's database,
sign-off folder of run r25's build) sorts its 76.04 mW as follows. A
free-running macro clock pin costs 2.690 mW at 1,000 MHz, 32.28 mW for the
twelve.

==================== ========= ==========================================================
Kind                 Power     Note
==================== ========= ==========================================================
Macro fixed figure   26.68 mW  Eight 2.78 mW and four 1.11 mW macros
Macro clock pins     32.28 mW  Twelve free-running clock pins at 2.690 mW
Macro data pins      0.20 mW
Macro leakage        1.55 mW
Register clock tree  6.56 mW
Clock gates          0.73 mW
Registers            4.95 mW
Hold cells           0.11 mW
Logic                2.99 mW
Total                76.04 mW  Sign-off's ``power_mw``
==================== ========= ==========================================================

Access shares and estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro's share of cycles with ``ce_in`` high is read from the activity
of release 1.3's sign-off power run (``scripts/activity_shares.py``): the
bench workload, 1,856 lookups in 20,948 cycles at 1.0 ns, reset, install and
warm-up included. The estimate for release 1.5 is each macro's clock-pin
power scaled by its share.

=============================== ============ =================== ====================
Macros                          Share (1.3)  Clock pins, 1.3     Clock pins, 1.5
                                                                 (estimate)
=============================== ============ =================== ====================
``u_fence0``, ``u_fence1``      80.2 % each  5.38 mW             4.32 mW
``u_filter0``                   26.2 %       2.69 mW             0.71 mW
``u_filter1``                   1.9 %        2.69 mW             0.05 mW
``u_ikey0``, ``u_iptr0``        51.3 % each  5.38 mW             2.76 mW
Other six index macros          0 %          16.14 mW            0.00 mW
Total                                        32.28 mW            7.83 mW
=============================== ============ =================== ====================

The estimate saves 24.4 mW, so release 1.5 should give about 51.6 mW against
the goal of 56.0 mW. The gated clocks also stop the macro clock buffers
below each gate, which saves a little more. Every figure rests on the
abstract macro model and is an estimate. The IR drop still takes each
macro's fixed figure, so it should stay at or below release 1.3's.

The filter split differs from release 1.4's gating check (18.5 and 9.2 %)
because the bench draws its keys from ``$urandom`` with its own seed, and the
simulator that sign-off's power uses and the one that the gating check uses
give different streams from the same seed. The draw decides which filter
slots the workload's hot partitions take (slots 0 to 3 in ``u_filter0``, 4
to 7 in ``u_filter1``). A sweep of the bench seed from 2 to 6 moved the split
between 28.0/0.0 and 14.5/13.4 % with the sum near 28 %. The start state of
the simulation does not move it (four start seeds gave the same counts).
The power goal is measured on the bench workload in the draw of sign-off's
simulator.

The gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-eco-1ghz-plan`` finds each gate by query on release 1.3's
database. From the macro's clock pin it passes single-input buffers up to
the first cell with an enable, at most six (design review P4), checks that
the gate's enable is the only load of a tie-high cell, and takes the driver
of ``ce_in``. Release 1.3's macro clock path is that of release 1.1: tap,
gate, the macro clock buffer (BUFx12f), and for three macros a skew buffer
(BUFx16f) that leaf balancing added. Each gate is ``u_<macro>.u_gate.u_icg``.
With the connection made and every net estimated from placement, timed at
1.0 ns with the grade's SDC (run r25):

================ ================= ========================= =========== =========== ===========
Macro            Buffers passed    Access driver (tie-high)  New wire    Gating      Gating
                                                             (um)        setup, SS   hold, FF
================ ================= ========================= =========== =========== ===========
``u_fence0``     skew, macro       ``rebuffer2399``          2.1         +450.0 ps   +176.4 ps
                                   (``u_icg_8911``)
``u_fence1``     skew, macro       ``rebuffer8493``          2.8         +431.5 ps   +170.0 ps
                                   (``u_icg_8910``)
``u_filter0``    macro             ``rebuffer8491``          2.7         +416.1 ps   +186.9 ps
                                   (``u_icg_8913``)
``u_filter1``    macro             ``rebuffer8192``          2.9         +306.2 ps   +224.6 ps
                                   (``u_icg_8912``)
``u_ikey0``      macro             ``rebuffer8562``          3.2         +371.9 ps   +174.7 ps
                                   (``u_icg_8906``)
``u_ikey1``      macro             ``rebuffer3040``          3.7         +459.7 ps   +158.8 ps
                                   (``u_icg_8905``)
``u_ikey2``      macro             ``rebuffer3038``          3.4         +509.6 ps   +153.2 ps
                                   (``u_icg_8900``)
``u_ikey3``      macro             ``rebuffer3035``          2.0         +473.8 ps   +169.8 ps
                                   (``u_icg_8901``)
``u_iptr0``      macro             ``hold11983``             1.9         +310.1 ps   +169.2 ps
                                   (``u_icg_8893``)
``u_iptr1``      skew, macro       ``hold_macro11894``       0.8         +425.7 ps   +165.0 ps
                                   (``u_icg_8891``)
``u_iptr2``      macro             ``hold_macro11907``       2.3         +419.9 ps   +157.8 ps
                                   (``u_icg_8885``)
``u_iptr3``      macro             ``rebuffer2398``          1.5         +533.6 ps   +123.9 ps
                                   (``u_icg_8887``)
================ ================= ========================= =========== =========== ===========

The new wire is the distance from the enable to the nearer of the access
driver and the macro's ``ce_in`` pin. The worst gating setup, +306.2 ps, is
about 65 ps below release 1.4's +371.2 ps, about what the 111 ps shorter
period takes less release 1.3's different placement. Gating hold does not
depend on the period.

Clock nets near the new wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-neighbours-1ghz`` (``scripts/clock_neighbours.py``) lists the
clock nets with wire within 0.5 um of the box from each enable to the nearer
end of its access net, with the slew from release 1.3's own checks.
``clock_tap_10_out`` (59.1 ps against 60 ps) lies near the new wires of both
fences and both filters (design review P1). Release 1.3's latest sink is
``u_pipe_ikey3.a_data[20]`` at 345.9 ps.

============== ============================================================ ====================
Macro          Clock nets within 0.5 um (slew at SS)                        Of them, taps
============== ============================================================ ====================
``u_fence0``   3 (8.5 to 59.1 ps)                                           ``clock_tap_10_out``
``u_fence1``   4 (8.5 to 59.1 ps)                                           ``clock_tap_10_out``
``u_filter0``  2 (25.1, 59.1 ps)                                            ``clock_tap_10_out``
``u_filter1``  2 (24.9, 59.1 ps)                                            ``clock_tap_10_out``
``u_ikey0``    3 (21.4 to 36.5 ps)                                          ``clock_tap_14_out``
``u_ikey1``    2 (24.9, 36.5 ps)                                            ``clock_tap_14_out``
``u_ikey2``    4 (11.0 to 40.9 ps)                                          ``clock_tap_26_out``
``u_ikey3``    2 (24.9, 31.9 ps)                                            ``clock_tap_26_out``
``u_iptr0``    10 (11.9 to 51.0 ps)                                         ``clock_tap_12_out``
``u_iptr1``    2 (8.5, 21.3 ps)
``u_iptr2``    7 (10.6 to 39.1 ps)                                          ``clock_tap_19_out``
``u_iptr3``    3 (16.1 to 39.1 ps)                                          ``clock_tap_19_out``
============== ============================================================ ====================

.. image:: images/ipe_1ghz_power_fences.png
   :alt: the fence channel's top after the change, with the new enable wires and clock_tap_10_out

The picture is the top of the fence channel between ``u_fence0`` and
``u_fence1`` in release 1.5's routed layout of run r25, 28 um wide and 9 um
high, with the signal, clock and supply wires hidden. The new enable wires
of the two fence gates are drawn in yellow and the wire of
``clock_tap_10_out`` in cyan; the tap net runs along the row of the two
gates to both ends, a few tracks from each new wire, and kept its wire
(``make power-1ghz-picture``).

What changes and what is held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only signal wires and vias on M1 to M7 may change. Every cell (the tie-high
cells too, which stay in place unloaded), the fill, the pins, the supply
wiring and the M8 and M9 grid are held, and so is every clock net's wire:
the stage marks the clock nets dont-touch for the route and clears the mark
afterwards. ``scripts/route_changes.py`` compares the routed DEF with release
1.3's and fails on a changed cell, pin, die area or supply wire, a changed
net on M8 or M9, a signal wire above M7, any changed clock net, or more
rerouted nets than the bound. If an enable missed its gating check, or could
be routed only by moving a clock wire, it would take the access net at the
``ce_in`` side or the other copy of a split access net and be routed again;
otherwise the miss would be listed.

================================ ============== ==================================================
Figure                           Estimate       Basis
================================ ============== ==================================================
Cells added, removed, moved,     0              The change is in wires and vias only
resized
Nets rerouted                    At most 60     As release 1.4: the twelve access nets, the
                                                twelve tie-high nets and up to about one
                                                neighbour for each changed net
Clock nets changed               0              Held out of the route
Setup and hold slack             Within 5 ps    The access nets gain a few microns of wire and
                                 of release 1.3 one pin each
================================ ============== ==================================================

Results
~~~~~~~

Run r25 built release 1.5 on the working tree, and the release run r26
rebuilt it from a clean checkout of commit 8814df6 to the same routed DEF
and figures, with ``SIGNOFF PASS`` under the release bars
(record "Runs r25 and r26: release 1.5"). The first call of the stage
routed each access net anew as release 1.4 does, and rerouted 94 nets
against the bound of 60, with no clock net changed and no router marker
left. 67 of the 70 neighbours lay along the access net of ``u_ikey2``,
which runs 74.9 um from its driver ``rebuffer3038`` in the middle of the
core up to the macro row, so that routing it anew as a whole moved the nets
across its whole length. The enable needs only a few microns at the
``ce_in`` end. With ``KEEP_ACCESS_WIRES=1`` the access nets keep their
wires and gain 0.6 to 3.4 um each, the tie-high nets lose theirs, and one
neighbour moves (``_040523_``, within 0.03 um of its length). The router
ended without markers and the stage with no cell changed:

====================================== ============== ============== ==============
Figure                                 Release 1.3    Release 1.5    Limit
====================================== ============== ============== ==============
Power on the bench workload            76.04 mW       51.32 mW       56.0 mW
Macro clock pins                       32.28 mW       7.83 mW
Register clock tree and gates          7.29 mW        7.09 mW
Setup slack at SS                      +55.9 ps       +55.9 ps       0 ps
Hold slack at FF                       +12.5 ps       +12.3 ps       0 ps
Gating setup at SS, worst              (no gating)    +291.2 ps      0 ps
Gating hold at FF, worst               (no gating)    +124.2 ps      0 ps
Static IR drop, worse rail             1.20 %         1.19 %         2 %
Clock skew at SS (sign-off)            52.5 ps        52.5 ps
Latest sink at SS (own)                345.9 ps       345.9 ps       350 ps
Worst clock-net slew at SS (own)       59.1 ps        59.1 ps        60 ps
Cells added, removed, moved, resized   (new layout)   0, 0, 0, 0     0 each
Nets rerouted                          (new layout)   25             60
Clock nets changed                     (new layout)   0              0
====================================== ============== ============== ==============

Release 1.3's figures are those of its sign-off on the same database in the
development build (power, IR drop, skew) and of run r21 (slack), and its
own clock figures those of its own checks. Release 1.5's are run r25's:
sign-off (``signoff run signoff/ipe_1ghz_power.toml -j 8 --record``), which
passed every check but ``lock``, since ``tb/README.rst`` had been edited in
the working tree; the lock passed on its own once it was restored. The
gating slacks are the stage's timing after its own extraction, and sign-off
times the gating checks with the rest. Sign-off's ``bench`` check ran the
locked testbench on the patched RTL and its ``gatesim`` check on the ECO
netlist, and its ``equiv`` check compared that netlist with the resynthesized
copy; all passed. ``make clock-neighbours-1ghz`` gives
the slew of every clock net near a new wire unchanged within 0.1 ps, and
``make power-1ghz-kinds`` the fixed figure of 26.68 mW on both releases
(design review P5).

Each macro's clock-pin power against its share of cycles:

=============================== ============== ============== ============== ==============
Macro                           Share, 1.3     Clock pin,     Share from     Gating check
                                activity       1.5            power          (21,395 cycles)
=============================== ============== ============== ============== ==============
``u_fence0``, ``u_fence1``      80.2 % each    2.16 mW each   80.2 % each    77.2 % each
``u_filter0``                   26.2 %         0.71 mW        26.2 %         18.3 %
``u_filter1``                   1.9 %          0.05 mW        1.9 %          9.1 %
``u_ikey0``, ``u_iptr0``        51.3 % each    1.39 mW each   51.3 % each    52.8 % each
Other six index macros          0 %            0.00 mW        0 %            0 %
=============================== ============== ============== ============== ==============

The saving of 24.7 mW is the estimate's 24.4 mW and a little more from the
macro clock buffers. The shares from power match the estimate's exactly,
since both come from the same draw of sign-off's simulator. The gating
check's simulator draws the same workload at 1.0 and 1.111 ns (its counts
equal release 1.4's), while sign-off's simulator gives another split at
1.0 ns (26.2 and 1.9 %) than at 1.111 ns (23.6 and 3.9 %): its draw also
depends on the period.

``make power-1ghz-checks`` passed every own check of release 1.3 on release
1.5's database: skew 56.5 ps against 80 ps, the latest sink at 345.9 ps
against 350 ps, every clock net within 59.1 ps against 60 ps, an SLVT share
of 8.0 %, the Liberty views within 0.01 ps of flat timing at SS and FF, the
hand-off SPEF equal to sign-off's, and a slow view period of 944.18 ps
against 1,000 ps. The stage margins do not apply, as for release 1.4. ``make
check-gating-1ghz`` passed with the shift stretch, and ``make
check-gating-1ghz-case`` saw release 1.3's netlist, the swapped enables and
the tied-low scan enables fail.

Weaknesses of release 1.5:

* Release 1.3's small clock margins stand unchanged: the latest sink is
  4.1 ps inside 350 ps and ``clock_tap_10_out`` 0.9 ps inside 60 ps. The
  change holds them only because no clock wire moved.
* Hold at FF fell by 0.1 ps to +12.3 ps; the path was not traced.
* The twelve tie-high cells stay unloaded, as in release 1.4.
* The gating check runs at zero delay, and its shift stretch covers 10
  edges in the first reset only.
* Every power figure rests on the abstract macro model, and the IR drop
  still takes each macro's fixed figure for an access every cycle.

Release 1.6: APPLY_BUSY at the start of a core reset
----------------------------------------------------

In releases 1.0 to 1.5, STATUS bit 0 (APPLY_BUSY) can read 1 for one
``ring_clk`` cycle at the start of a core reset, and a staging write in that
cycle is refused. The interface chapter (Ring registers, Resets) allows
neither: with no apply waiting, APPLY_BUSY reads 0 throughout a core reset
and staging writes are accepted. Releases 1.6 and 1.7 mend it on the two
hand-offs, as a functional ECO on the routed database of each: release 1.6
on release 1.4 at 900 MHz, release 1.7 on release 1.5 at 1,000 MHz. They
replace releases 1.4 and 1.5 as the hand-offs. Releases 1.4 and 1.5 keep
rebuilding to their databases, on which the two are made. Releases 1.0, 1.1
and 1.3 stay frozen and keep the fault; a chip that uses release 1.0 must
not rely on a staging write or on APPLY_BUSY in the first ring cycles of a
core reset.

The fault and the mend
~~~~~~~~~~~~~~~~~~~~~~

The ring node computes ``apply_busy = apply_request ^ apply_acknowledge``.
After an odd number of accepted APPLY writes since the last core reset,
both toggles stand at 1 once the apply is copied. At a core reset the core
clears ``apply_seen`` one ``core_clk`` cycle after its synchronized reset
falls. Both cross to the ring in the same two-flop synchronizer and mostly
arrive on the same ``ring_clk`` edge, so ``apply_acknowledge`` falls in the
cycle in which ``core_in_reset`` rises, while the node clears
``apply_request`` only at the next edge. For that cycle the exclusive OR is
1: a STATUS read shows 8'h03 where 8'h02 is due, and a staging write whose
byte 3 passes then is answered 8'h03, is not written and sets REFUSED.

The mend is ``eco/core_reset_busy.patch``: ``apply_busy`` is masked by the
reset state, ``(apply_request ^ apply_acknowledge) && !core_in_reset``. The
refusal of APPLY itself is unchanged, since APPLY is refused during a core
reset anyway. The same cause was looked for in every bit that one domain
derives from a toggle of the other:

* INSTALL_BUSY in the ring node is already masked by ``core_in_reset``.
* FENCE_FAIL and STRAY_BEAT are set from their toggles only while
  ``core_in_reset`` is low, and the core clears those toggles a cycle after
  its reset state, so they reach the ring with it or after it.
* In the core, the apply copy is gated by ``ring_alive``, which falls a
  whole ``ring_clk`` period before the ring's reset clears
  ``apply_request``, and ``install_seen`` is cleared while ``ring_alive`` is
  low.

No other bit has the fault, so the patch changes ``ipe_ring`` alone.

The bench case
~~~~~~~~~~~~~~

``eco/core_reset_busy_tb.patch`` adds a case to the ``core_reset`` run of the
patched testbench, after its resets around request and AR transfers. With
the apply of the last reload installed (one apply since the core reset, an
odd count) it sends a write to ORDER_COUNT, whose byte 3 passes the node,
or a read of STATUS, whose byte 2 passes it, about 0 to 9 ``ring_clk``
cycles after ``core_rst_n`` falls, and requires the answer 8'h01, APPLY_BUSY
0 and REFUSED clear. Four rounds move the fall by 0.23 ``ring_clk`` cycles
each, so that the reset state and the cleared acknowledge meet the ring's
edges at four phases; at 1,000 MHz the two clocks keep one phase, and a
single round at one offset missed the fault there. ``make fix-bench-case``
and ``make fix-1ghz-bench-case`` run the case on the patched bench with the
RTL of releases 1.4 and 1.5 and must see it fail: it reported 10 and
9 errors at seed 1 (run r28). Sign-off's ``bench`` check runs it on
the mended RTL with the other eleven runs.

The ECO
~~~~~~~

``make fix-src`` applies the two patches to a copy of release 1.4's sources
under ``build/fix/src``, and ``make fix-1ghz-src`` to a copy of release 1.5's
under ``build/fix_1ghz/src``; ``signoff/ipe_power.toml`` and
``signoff/ipe_1ghz_power.toml`` now describe releases 1.6 and 1.7. The stage
is release 1.1's (``flow/function_eco.tcl``, Release 1.1, The ECO), on the
routed database of release 1.4 or 1.5, with the new cells and nets named
``fix_`` so that they do not meet those of release 1.1 (``eco_``).

The staging clock gates' enables change only when a write frame's byte 3 to
their own address meets the reset state and an odd apply count, about one
value in 16,000. One round of 4,096 random values found 4 of the changed
endpoints, so ``scripts/eco_patch.py`` takes 64 rounds, each from its own
seed. They find 26 in both releases: the 23 staging clock gates' enables,
REFUSED, and bits 0 and 1 of the ring's output register (the STATUS bit and
the response byte's 8'h03). The analysis of the RTL gives the same 26, and
sign-off's equivalence check proves the final netlist against the mended
RTL's. Release 1.1's data from the script are unchanged with one round.

=================================== ============ ================================================
Figure                              Estimate     Basis
=================================== ============ ================================================
Cells added                         250          The new cones (158 and 159 cells) and repair
Cells removed                       200          The old cones of the 26 endpoints
Cells moved or resized              0            Every start cell is locked
Nets rerouted                       500          The cones' nets and their leaves
Setup and hold slack                5 ps below   The ring domain runs at 10 ns; the cones are
                                    the start's  off every core path
=================================== ============ ================================================

Results
~~~~~~~

Run r28 built both releases on the working tree, whose build inputs commit
b537c85 holds, and signed each off (``signoff run signoff/ipe_power.toml -j 8
--record`` and the same on ``signoff/ipe_1ghz_power.toml``): ``SIGNOFF
PASS`` on both, with sign-off's ``bench`` check on the mended RTL, its
``gatesim`` check on the ECO netlist, its ``equiv`` check of that netlist
against the mended RTL's and its ``frozen`` check against the start's
ports, pins, pin order, outline, placement and clock tree, all passing. The
router ended without markers in both stages. The release run r29 rebuilt
both from a clean checkout of commit b537c85 to the same routed DEFs and
sign-off figures, with ``SIGNOFF PASS`` under the release bars (record "Runs
r28 and r29: releases 1.6 and 1.7").

====================================== ============== ============== ============== ============== ==============
Figure                                 Release 1.4    Release 1.6    Release 1.5    Release 1.7    Limit
====================================== ============== ============== ============== ============== ==============
Setup slack at SS (sign-off)           +54.9 ps       +54.9 ps       +55.9 ps       +55.9 ps       0 ps
Hold slack at FF (sign-off)            +13.4 ps       +13.4 ps       +12.3 ps       +12.3 ps       0 ps
Power on the bench workload            45.7 mW        45.7 mW        51.32 mW       51.32 mW       56.0 mW
Static IR drop, worse rail             0.90 %         0.90 %         1.19 %         1.19 %         2 %
Clock skew at SS (own)                 55.7 ps        55.7 ps        56.5 ps        56.5 ps        80 ps
Latest sink at SS (own)                335.4 ps       335.4 ps       345.9 ps       345.9 ps       350 ps
Worst clock-net slew at SS (own)       54.2 ps        54.3 ps        59.1 ps        59.1 ps        60 ps
GR correlation, median / 95th pct      (not read)     2.36 / 8.55 %  (not read)     1.92 / 8.38 %  5 / 10 %
Cells added, removed                   0, 0           158, 82        0, 0           159, 78        250, 200
Cells moved, resized                   0, 0           0, 0           0, 0           0, 0           0
Nets rerouted (sign-off)               31             359            25             371            500
====================================== ============== ============== ============== ============== ==============

Releases 1.4's and 1.5's figures are those of runs r24 and r26. The skew,
latest sink, slew and correlation come from ``make fix-checks`` and ``make
fix-1ghz-checks``, which passed every own check of releases 1.4 and 1.5 on
the new databases: SLVT shares of 3.6 and 8.0 %, the Liberty views within
0.37 and 0.04 ps of flat timing, the hand-off SPEF equal to sign-off's, and
slow view periods of 1,056.17 and 944.18 ps. ``make check-gating`` and
``make check-gating-1ghz`` passed on the two netlists, with the shift
stretch. Setup and hold slack are the starts' to within 0.1 ps; the new
cones sit in the ring domain, whose paths run at 10 ns.

Stage margins
~~~~~~~~~~~~~

The hand-offs' stage databases are those of the flows that laid out their
starts: the 900 MHz flow of release 1.0 and the grade's flow of release
1.3. Run r28 ran ``make stage-margins`` and ``make grade-stage-margins`` on
them (technology chapter, Stage margins), at 4 threads each:

=============================================== ================ ================
Figure                                          900 MHz flow     1,000 MHz flow
=============================================== ================ ================
Endpoints timed at the tree stage and extracted 23,224           23,239
Setup: met 45 ps at the tree stage, then fail   0                0
Setup: met 20 ps at global route, then fail     0                0
Hold: met 14 ps at the tree stage, then fail    0 of 21,986      1 of 22,052
Hold: met 18 ps at global route, then fail      0 of 21,813      0 of 21,964
Hold margin measured at the tree stage          16 ps            22 ps
Hold margin measured at global route            23 ps            14 ps
Setup margins measured (both stages)            7 ps             7 ps
=============================================== ================ ================

The measured margin is the largest stage slack of an endpoint that fails
after extraction, rounded up, plus the 7 ps allowance; with no such
endpoint it is the allowance alone. At 1,000 MHz the scan input of
``u_runs.order[21]`` had +14.5 ps of hold at the tree stage and -6.3 ps
after extraction, so the requirement that no endpoint which meets its
clock-tree-stage margin fails after extraction is missed there. At 900 MHz
the requirement holds, but the measured hold margins (16 and 23 ps) exceed
the 14 and 18 ps in use. The setup margins in use hold with room at both
grades. Both runs fail, and both stand in ``signoff/pending``. Run
r13-margins had measured 28 and 25 ps on the grade's flow of that time;
raising the grade's margins cost setup slack and 6,300 hold cells (Release
1.2, Margins), and raising either flow's would change the frozen releases
1.0, 1.1 and 1.3 on which the hand-offs are made.

Weaknesses of releases 1.6 and 1.7:

* The stage-margin misses above; the hand-offs meet sign-off hold only
  through the ECO round of their starts.
* The 64 rounds of random values can still miss an endpoint whose change
  needs more specific values; sign-off's equivalence check is the guard,
  and it passed.
* The bench case runs at seed 1 in ``make fix-bench-case``, and in the
  sign-off's bench at the seeds that the command chooses; its four phases
  are a sample of the crossing's, not all of them.
* The weaknesses of releases 1.4 and 1.5 stand: release 1.3's small clock
  margins in release 1.7, the unloaded tie-high cells, and a gating check at
  zero delay.
