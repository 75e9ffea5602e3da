Design review
=============

Rows R1 to R21 are the faults found in review of the plan of ``ipe`` before
design work, and rows S1 to S5 those found in the second review. Rows C1 to
C9, in their own table below, come from the review of the clock tree as
built, rows E1 to E6 from the review of release 1.1, rows G1 onward from
the reviews of the 1,000 MHz grade (releases 1.2 and 1.3), rows M and P from
those of releases 1.4 and 1.5, and rows Q from releases 1.6 and 1.7. Every row
gives the failing case, its severity, the fix, and the test or run that
covers it. Bench runs are runs of the testbench ``ipe_tb`` selected with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Serious
     - ``res_ready`` and ``axi_arready`` were registered and seen a cycle
       late. With ready held high a result was sent twice and an AR issued
       twice, and the second burst landed in a reused entry's slot or pushed
       key beats into the pointer burst.
     - The ready inputs drive the load enable of their output register in
       the same cycle. Data and valid inputs stay registered behind skid
       buffers.
     - Bench run ``backpressure``, with ``res_ready`` and ``axi_arready``
       held high, held low and random. The AXI protocol checker and the
       scoreboard, which match each result tag and each AR once, run in all
       bench runs.
   * - R2
     - Serious
     - A SLVERR on key beat 5 of an index fetch freed entry 4 and its ID while
       74 beats were still owed. A new fetch on ID 4 took the old beats,
       marked its slot valid at the old ``rlast``, and stored keys read back
       as not-found.
     - A failed fetch drops its later beats and frees its entry, ID and slot
       only at the ``rlast`` of its last burst.
     - Bench run ``axi_errors``, with SLVERR on beat 5 of a key burst and beat
       0 of a pointer burst while all eight entries are busy. STRAY_BEAT must
       stay clear. Bench run ``directed``, with a stray beat on the ID of an
       index fetch between its key burst and its pointer address.
   * - R3
     - Serious
     - The core read the staging registers only after draining. With results
       held back for 20 us, a ring reset cleared the staging mid-apply and
       the core installed empty descriptors or partly new fences.
     - The core copies the staged bits in the cycle it sees the toggle and
       only then acknowledges. The ring refuses staging writes until the
       acknowledge. An apply carries one descriptor and the order list.
     - Bench run ``ring_reset``, with a ring reset of minimum length 0 to 15
       ``ring_clk`` cycles after the APPLY write and staging writes in that
       window. Every later lookup must match the old or the new run set in
       full.
   * - R4
     - Serious
     - Run slot 3 was reloaded with a new run at the same DRAM addresses.
       The descriptor was unchanged, so cached partitions and fences were
       kept, and keys of the new run came back not-found or with a deleted
       key's pointer.
     - An apply invalidates all cache slots of the named run slot and
       refetches its fences, whether or not the descriptor changed.
     - Bench run ``apply``, in which slot 3 is warmed, its DRAM region
       rewritten at the same bases and the slot applied again with an
       identical descriptor. Every later lookup is checked against the new
       run.
   * - R5
     - Serious
     - A context read the tags in cycle 99, saw the slot pending, and joined
       in cycle 100, the cycle in which the fill woke its waiters. It was
       never woken, and the next apply waited for it forever.
     - The plan bypassed the second cycle of the residency lookup. This is
       replaced by a miss port that decides in one cycle from the current
       state, and by waking parked keys by level, which needs no bypass.
     - Murphi pipeline model ``model/murphi/refill_pipeline.m`` in ``make
       model``, with its counterexample as a test case. Bench
       run ``miss_race``, in which a second key misses on a held filter or
       pointer fill, or on a filter fill that fails, and the release of the
       fill is swept over a range of cycles after the second key is
       accepted.
   * - R6
     - Serious
     - A seven-step search over 128 entries never compares entry 0, so a key
       equal to a block's first key returned not-found or an older version.
     - A search that ends with its lower bound at 0 reads entry 0 in an
       eighth step.
     - Bench run ``refill``, which looks up the first and last key of every
       block of two runs against the reference model.
   * - R7
     - Serious
     - In a run of 40 fences padded with its last fence, every key at or
       above fence 39 went to partition 63, outside the run.
     - The partition number is clamped to the fence count minus one.
     - Bench run ``refill`` with a run of 40 fences. Fence 39 and the run's
       largest key are looked up, and the fetch of partition 39 and the
       pointer are checked. Bench run ``directed``, with fences past the
       count that are not repeated and a key to every context, so that every
       clamp of the last fence step is used.
   * - R8
     - Serious
     - The kit's fakeram models OR each write into the old word, so a slot
       refilled from block A to block B held A OR B, and keys of B were lost.
     - The project's macro models replace the word on a write and return
       X when idle. They are named as the macro models for sign-off.
     - Bench run ``refill``, whose nine-block working sets evict filter and
       index slots, and bench run ``apply``, which rewrites the fences of
       slot 3. Both check all lookups against the reference model.
   * - R9
     - Serious
     - Only parked keys held references, so slot 5 could be refilled with
       another block between two reads of a key that was searching it. The
       key returned not-found or another key's pointer.
     - A key that hits a slot holds a reference until its last read of that
       slot.
     - Bench run ``refill``, with nine-block working sets, 16 keys in flight
       and a DRAM latency of a few cycles, against the reference model.
       Murphi message model ``model/murphi/refill_messages.m`` in ``make
       model``.
   * - R10
     - Serious
     - The plan allowed 4,000 buffers, but macro input hold (1,272 inputs at
       50 ps), scan hold and the clock tree need about 8,000. At 16 contexts
       the block then places about 54,000 instances, and 12 contexts, which
       would place about 50,000, misses the throughput bar at 11.7 cycles.
     - ``HB4xp67`` is the hold cell. The buffer allowance comes from the
       trial run, and the context count is the one nearest 50,000 instances
       among the counts that meet the bar. Otherwise the planned size is
       corrected.
     - ``make synth`` counts cells by role (``scripts/cell_counts.py``), and
       ``make grt`` counts clock, hold and repair buffers after the clock
       tree and hold repair at both corners (run r04: 1,300 clock, 8,819
       hold and 4,465 repair buffers). The workload run at each context
       count chose 13 (run r02).
   * - R11
     - Serious
     - With one central clock tap, sinks lay 220 um away, and at 0.5 ps/um of
       buffered wire the insertion delay came to about 380 ps against 350.
     - A trunk and an H-tree on M6 and M7 reach 32 taps, each gate is
       driven by its nearest tap, and a gate whose registers spread over
       the core is copied into each region that holds eight or more of them.
       The leaves are built below the gates.
     - ``make cts`` on the placed database reports the latency of every sink
       group at SS. ``scripts/check_clock_tree.py`` in ``make checks``
       after extraction. Run r06, 16 taps and no copies: 364.3 ps, over the
       cap. Run r07: largest insertion 325.6 ps.
   * - R12
     - Serious
     - A hand-built trunk with several hundred clock gates leaves the gated
       branches unbalanced. On ASAP7, 72 gates gave 84 ps of skew.
     - One gate level for all registers, all gated nets handed to the
       tree builder, a leaf for each macro clock, and buffers inserted on
       leaf nets after the tree.
     - Skew and insertion delay split into gated, free and macro sinks, by
       ``scripts/check_clock_tree.py`` in ``make checks``. Run r07: 58.4 ps
       over all sinks, 58.4 ps gated, 43.5 ps free, 19.8 ps macro at SS.
   * - R13
     - Serious
     - A register behind a clock gate enabled by its write select got no
       clock edge during reset. From an all-ones start, context 7 stayed
       valid and sent a result that nobody had requested.
     - The clock gate wrapper forces the clock on while its domain's
       synchronized reset is asserted.
     - Four-state simulation ``scripts/reset_x_check.sh``, in which no
       control output may be unknown after reset. Bench runs ``core_reset``,
       ``resets_random`` and ``directed`` (eight run slots named again after a
       core reset, none of the old runs found or fetched). Gate-level
       simulation from all ones in
       sign-off, in which no result, AR or ring output may appear before
       traffic.
   * - R14
     - Minor
     - The ports stay live for about three cycles after ``core_rst_n``
       falls, so a request or AR could be accepted while the interconnect
       was already in reset.
     - The specification states the cycles from the pin to the ports going
       quiet, and the interconnect port is held in reset from that cycle.
     - Bench run ``core_reset``, with the core reset asserted in each cycle
       around a request transfer and an AR handshake, under the protocol
       checker.
   * - R15
     - Minor
     - DECERR on a fence beat during an apply installed a run with wrong
       fences, and its lookups returned not-found without an error.
     - The plan left the run slot out of the order list and set a status
       bit. This is superseded by S3.
     - Bench run ``axi_errors``, as for S3.
   * - R16
     - Minor
     - A registered ``axi_rready`` that fell with one buffer entry free let
       two beats in, and an index fill lost eight pointers.
     - ``axi_rready`` falls while fewer than two entries are free, counting
       the input register.
     - Bench run ``backpressure``, with ``rvalid`` held high through a whole
       index fill and all 128 pointers checked.
   * - R17
     - Minor
     - The residency lookup stretched the change from fences to filter and
       from filter to index to six cycles, against the four-cycle step.
     - Both candidate filter tags are looked up during the sixth fence step,
       and the index tag lookup starts at the filter grant.
     - Bench run ``step_trace``, which checks that every uncontended key
       takes four cycles a step plus one fixed overhead.
   * - R18
     - Minor
     - A woken key read the last filter word while it still sat in the write
       buffer, and gave a false negative.
     - A fill is complete only once its last word is written into the bank.
     - Bench run ``refill``, with fills while other keys keep the same bank
       busy, against the reference model.
   * - R19
     - Minor
     - The first macro row put the pointer macros in a pair of their own
       east of the index keys. In a 244 um core this left 3 um of width for
       five macro junctions.
     - The pointer macros stand south of their index key macros, which frees
       about 45 um, and the floorplan script fails when the row does not fit.
     - ``make floorplan`` on the freeze netlist, and ``make check-floorplan``
       (``scripts/check_floorplan.py``) in CI, which fails when the macros,
       their orientation or the pin sides break the floorplan rules. ``make
       check-floorplan-case`` shows it failing on a bad floorplan.
   * - R20
     - Minor
     - M6 and M8 are both horizontal, so the planned grid fed M6 from M9
       only through narrow M5 stacks.
     - M7 power straps. Where a macro grid strap reaches a core strap, the
       smaller of two M6-M7 vias on one crossing is removed after the grid is
       built, since their cuts broke the V6 spacing rule (run r06).
     - The sign-off grid check (``check_power_grid`` on each supply net), the
       sign-off IR check, fed at the M9 pins, and the sign-off DRC deck. Run
       r06: grid passes and the static drop is 1.62 %, with four V6 markers.
   * - R21
     - Minor
     - Staging all eight descriptors in the ring domain made the ring chain
       about 850 flops long, against about 650 in each core chain.
     - An apply carries one descriptor, which shrinks the ring domain to a
       few hundred flops.
     - ``make place`` reports each chain's length after stitching. The scan
       shift simulation through every chain of the final netlist is
       ``scripts/check_scan_shift.py`` in ``make checks``. Run r04: core
       chains of 699 and 700 flip-flops, ring chain of 159.
   * - S1
     - Serious
     - A second apply overwrote one that had been acknowledged but not yet
       finished.
     - The core leaves a new toggle pending while an apply is in progress,
       so the ring keeps refusing staging writes.
     - Bench run ``apply``, with two applies back to back while results are
       held and staging writes refused in between.
   * - S2
     - Serious
     - A slot found by the early tag lookup was replaced before the context
       took its reference.
     - The chosen slot is rechecked against the current tag and state in U,
       and the reference is taken there. Victim choice excludes slots
       referenced in the same cycle, and a miss is allocated only when its
       candidate is needed.
     - Murphi pipeline model in ``make model``. Bench runs ``refill``,
       ``miss_race`` and ``random`` reach the case only through their
       traffic. No directed bench case exists, because the ports cannot force
       a victim choice in a given cycle.
   * - S3
     - Serious
     - A failed fence fetch left the new run out of the order list, so
       lookups of its keys returned stale pointers from older runs.
     - The run slot stays in the order list marked failed, and lookups that
       reach it end with ``res_error`` until a later successful apply of that
       slot.
     - Bench run ``axi_errors``, with a fence beat error during an apply,
       lookups of the failed slot, and a clean reload of that slot.
   * - S4
     - Serious
     - A key that joined a fetch after the fetch had failed waited forever.
     - Slots become FAILED at the final ``rlast`` and parked keys wake by
       level, so a key that joins a failed fetch ends with ``res_error``.
     - Murphi message model in ``make model``. Bench run ``axi_errors``, in
       which a second key joins a filter fill after its error beat, and bench
       run ``miss_race``.
   * - S5
     - Serious
     - The index block layout was left open, and the packed layout let a
       burst cross a 4 KB boundary.
     - Keys lie at the index base + 2,048p and pointers at the index base +
       131,072 + 512p.
     - The AXI protocol checker, present in all bench runs, fails any AR that
       is unaligned or crosses 4 KB.

Review of the clock tree as built
---------------------------------

The built tree (32 taps, copies of the clock gates on a 6 x 6 grid, each
gate on the nearest tap with room, and the repeated trunk) departs from the
reviewed plan, so it was reviewed again from the requirements and the
specification's Clock tree section alone. Rows C1 to C9 are that review's
cases. Figures of the fixes come from run r08.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Case and finding
     - Fix
     - Covered by
   * - C1
     - None
     - Registers on neighbouring copies of one gate can sit on different
       taps, so their clock paths part near the top of the H-tree. The skew
       between them is bounded by the block's skew, not by one leaf tree. No
       fault.
     - None needed.
     - ``make checks`` (skew of every clock at SS, extracted), and the
       sign-off setup and hold checks at SS and FF, which time every path
       between copies. r08: skew 57.3 ps.
   * - C2
     - None
     - A scan chain that crosses copies and taps needs hold repair on its
       shift paths at FF, since the two clock paths share little. No fault in
       the tree.
     - The chains are stitched again after the tree, leaf by leaf, and scan
       hold is repaired at the capturing SI pin alone.
     - Sign-off hold in the ``shift`` mode at FF, and the scan shift
       simulation through every chain in ``make checks``. r08: 9,948 of
       10,719 neighbour pairs share a leaf, 201 scan hold cells.
   * - C3
     - None
     - The north-east macro's clock pin has no more stages than a register,
       and its leaf buffer drives the 25 fF pin within the slew limit. No
       fault.
     - None needed.
     - ``make checks``: insertion of the macro group and the slew of every
       clock net at SS, extracted.
   * - C4
     - Minor
     - A gate whose registers are spread thinly gets few copies, and its
       registers in sparse grid cells join the nearest copy, whose leaf tree
       then spans far. Such a branch reached 106 ps from gate to register on
       a development run, and its root net 62 ps of slew.
     - The tree builder's leaf clusters may span 100 um, which keeps such
       root nets within the slew limit. Pooling neighbouring sparse cells into
       copies of their own was tried and dropped: the extra copies loaded the
       taps past 60 ps and cost setup slack.
     - ``make checks``: gate to register of every sink, the insertion
       target and the slew of every clock net. r08: 109.6 ps at most.
   * - C5
     - None
     - One enable register drives up to a dozen copies across the core. A
       copy's clock pin comes about 100 ps before its registers' pins, which
       the enable's setup check loses, with ample time left. No fault.
     - None needed.
     - Sign-off setup and hold at SS and FF, which include the clock gating
       checks on every copy's enable.
   * - C6
     - Minor
     - The copies first appear in the tree stage, which CI never built, so a
       register moved onto the wrong copy would pass CI and show only at
       sign-off.
     - CI builds the tree stage and proves its netlist equal to the RTL.
     - ``make equiv-cts`` in CI, which must also refuse the same netlist
       with one register moved onto another unit's gated clock. The
       sign-off equivalence and crossing checks on the final netlist.
   * - C7
     - Serious
     - The re-derived insertion budget summed to exactly 350 ps with no
       reserve, and the stated wire allowance of the pin-to-tap stage was
       smaller than the trunk's own wire delay.
     - The budget is derived again from the stages as built and keeps 2 ps
       in reserve. The chapter states that insertion is counted with the 5%
       late derate. The thin reserve stays a known weakness.
     - ``make checks``: insertion by stage against the budget and the
       350 ps target. r08: 343.2 ps at SS, 6.8 ps left.
   * - C8
     - Serious
     - The junction rule allowed a net 99 um long with 148 um of wire and
       two tap loads, which reaches about 65 ps of slew, over the 60 ps
       limit.
     - A level stays a junction only within three quarters of the
       repeater distance from its driver and one and a half times it of
       wire. The slew check covers every clock net, traced from the
       clock ports.
     - ``make checks`` (slew of every clock net at SS, extracted, and its
       bad case in ``make check-cases``). r08: trunk and H-tree 41.0 ps,
       taps 51.8 ps, all clock nets 55.5 ps at most.
   * - C9
     - Minor
     - Without the tree builder's root buffer, a gate driving two or three
       leaf buffers makes a slow edge. A development run measured up to
       83 ps at those leaf inputs.
     - The root buffers are kept, and they are ``BUFx16f``, which is faster
       than ``BUFx24`` at their loads.
     - ``make checks``: slew of every clock net, gate nets included.

Release 1.1
-----------

Rows E1 to E6 come from the review of release 1.1 (STATUS bit 5,
INSTALL_BUSY) before the patch was final: the requirements, the Interface
chapter and the ECO plan, worked through the cases of the specification, a
reset in each cycle of the new crossing, the scan shift of the new
flip-flops and what the equivalence and frozen checks see. The review ran
its own zero-delay simulations of the patched RTL, and reported no fault in
the back-to-back, refused, read-after-write and scan cases.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - Minor
     - The Install latency table promised a clear read within three ring
       cycles and one core cycle whenever no event toggle was held at the
       install. A stray beat dropped in the install cycle starts a 32-cycle
       hold, and the bit then first read clear 56 to 65 ns after the
       install. The bound also left out the wire of the crossing.
     - The first row now requires no FENCE_FAIL or STRAY_BEAT event in the
       32 core cycles up to the install, with a bound of three ring cycles
       and two core cycles, and names the crossing's wire. Every other
       install falls under the 11-cycle row.
     - Bench run ``apply``: fence fetches released at four ring phases
       with a stray beat holding the event toggles, and the reference
       model's upper bound on every STATUS read.
   * - E2
     - Minor
     - At a core reset, ``install_seen`` clears one core cycle after the
       core's reset state falls, and the two cross to the ring by separate
       synchronizers. With a reset-state path near its one-period bound and
       80 ps of launch skew, a ring edge could take the cleared toggle
       before CORE_RESET and read INSTALL_BUSY clear for one ring cycle,
       for an apply that was never installed. A zero-delay bench cannot
       show it.
     - The patched constraints bound every first stage into the ring to
       500 ps in place of one core period, so the reset state arrives at
       least 0.5 ns, less the skew, ahead of the toggle. The specification
       gives the argument under Release 1.1.
     - Sign-off ``slack`` on ``ipe_eco`` times the 500 ps bounds (run r10).
       No simulation covers the order at gate level.
   * - E3
     - Serious
     - The patched testbench had no case for the new bit. The bench checked
       STATUS bits 0 to 4 only, so it passed with INSTALL_BUSY stuck at
       either value or with the new ``apply_start`` term removed.
     - The reference model tracks every accepted APPLY and checks bit 5 in
       every STATUS read of all twelve runs. Directed cases cover each row
       of the Interface chapter, with the resets at the minimum length.
     - Bench runs ``apply``, ``core_reset`` and ``ring_reset`` (cases in
       ``tb/README.rst`` of the patched copy). ``make eco-mutants``: 21 of
       22 mutants of the new lines caught, one proved equivalent
       (``make eco-mutants-proof``).
   * - E4
     - Serious
     - A frozen list of every replaced or added cell fails the frozen
       check, which counts only removed start cells under placement and
       added flip-flops under the clock tree, and fails an entry that
       matches no change.
     - ``[frozen] except`` in ``signoff/ipe_eco.toml`` lists the 14 removed
       cells of the old cones and the five new flip-flops, with the reason.
     - Sign-off ``frozen`` on ``ipe_eco`` (run r10).
   * - E5
     - Minor
     - An apply copied before a ring reset still installs after it. If its
       fence fetch fails, FENCE_FAIL is set in the fresh ring status before
       the next apply's install, and firmware would blame that apply.
     - The Interface chapter states it and gives the procedure: after a
       ring reset, apply an order list alone, wait for INSTALL_BUSY clear,
       then clear FENCE_FAIL.
     - Bench run ``ring_reset``: the fence-fetch phase, with a new APPLY
       after the reset.
   * - E6
     - Minor
     - Four statements did not match the RTL: the core-reset collision row
       said the bit is 0 during the whole reset, the FENCE_FAIL toggle was
       said to rise in the install cycle even when an event is held, the
       crossing's reason named the copy instead of the install, and the
       plan listed three state bits where only bit 0 changes.
     - The four statements are corrected.
     - Bench run ``core_reset`` reads STATUS in the second ring cycle of
       CORE_RESET and after it. The ECO stage's report lists the changed
       endpoints (``build/eco/eco_patch.rpt``).

Release 1.2
-----------

Rows G1 to G5 come from a review of the grade's job by reading, against the
budgets and the limits, with release 1.1's repository at hand. Rows from G6
onward come from the review of the grade's plan, which worked the budgets
through from the requirements and the specification's section on release
1.2. Rows G6 to G8 are that review's; rows G9 and G10
were found in the grade's own runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - Serious
     - The slow Liberty view of release 1.1 gives ``core_clk`` a minimum
       period of 1,074.2 ps, 18 ps above sign-off's 1,056.1 ps, because the
       hand-off extraction holds 8.2 % more net capacitance. A grade signed
       off at +10 ps would hand over a view of about 1,008 ps, and chip
       timing at 1.0 ns would fail on the block.
     - The router's extraction counts vias and the metal inside cells,
       which sign-off's does not. The grade's views take sign-off's
       extractor on the final DEF (``VIEW_EXTRACTION=matched``), which gives
       sign-off's parasitics, and the grade closes with +61.3 ps.
     - ``make view-period`` in the grade's own checks: the slow view's
       minimum period at most 1,000 ps and no negative setup slack in flat
       timing with the hand-off SPEF. ``make view-period-case`` shows it
       failing on release 1.1's view at 1,000 ps and on four bad tables.
   * - G2
     - Serious
     - The release bar asked the own checks to pass on all three
       configurations, but the stage margins cannot run on the ECO database.
       A bench fault listed in ``tb/pending`` keeps its item failing under
       ``--release``.
     - Own checks as in run r10, with the stage margins not applicable to
       the ECO database. A configuration with pending rows ends in SIGNOFF
       OPEN on exactly those rows, and the README names them.
     - The release record of release 1.2.
   * - G3
     - Serious
     - The worst path of release 1.0 ends at ``u_refill.rready``, a port
       register. Sign-off holds port registers within 5 % of the period
       (50 ps at 1.0 ns) of the mean clock arrival, and the latest register
       already lay about 39 ps after it. Spending the insertion headroom as
       useful skew there fails the clocks check, while skew and insertion
       still pass.
     - No useful skew. The grade's flow balances leaves only towards the
       latest register and meets 1.0 ns on the data paths.
     - Sign-off ``clocks`` on ``ipe_1ghz``. In run r13 the 704 core-clock
       port registers lay within 15.6 ps of the mean arrival at SS.
   * - G4
     - Serious
     - Re-measured hold margins had nowhere to go. The technology chapter
       forbade a block to override the margins file, and a larger margin in
       the generator changes release 1.0's hold repair, so release 1.0 would
       no longer rebuild to its database.
     - The technology chapter lets a block raise, never lower, its own
       stage margins in a file that ``BLOCK_MARGINS`` names, with the
       measuring run. Releases 1.0 and 1.1 keep theirs. The grade measured
       28 and 25 ps, tried them in run r14 and keeps the generated ones.
     - ``make grade-hold-margins`` (in the independent checks of ``make
       signoff``), ``make tech-check``, ``rebuilt`` and ``record`` on
       ``ipe``, and ``scripts/check_block_margins.py`` with its bad case in
       ``make check-cases``.
   * - G5
     - Serious
     - The M9 straps are the block's supply pins, and the frozen check's
       ``pins`` skips supply terminals. A grid change for the grade could
       move them, and the chip's supply would no longer line up, with no
       check failing.
     - The M9 straps (1.6 um wide at a 21.6 um pitch, offset 4.0 um) stay
       as they are, and the grade's ``[frozen]`` table keeps layer M9 as
       well as the ports, pins, pin order and outline. The first grade run
       (r12) moved 570 signal pins, so the grade places every signal pin
       from a table of release 1.1's routed DEF.
     - Sign-off ``frozen`` on ``ipe_1ghz`` (run r13).
   * - G6
     - Serious
     - The limits keep each core-clock port budget's share of the period
       (450, 405 and 549 ps), which assumes that the logic outside the block
       got 10 % faster. The requirements give 500, 450 and 610 ps. At 610 ps
       run r13's worst path, ``axi_rdata[89]`` to ``u_refill.in_data[89]``,
       would have +0.3 ps in place of +61.3 ps, and the AXI inputs carry hold
       cells of about 221 ps at SS.
     - Release 1.2 stays on the limits' budgets. The limits now give 500,
       450 and 610 ps, and release 1.3 meets them (rows G11 to G15). Run r15
       had timed the grade at these figures with release 1.2's flow: setup
       +6.3 ps and hold +9.0 ps at sign-off, and seven register clock pins
       over the 60 ps slew limit (row G10).
     - Sign-off ``sdc``, ``slack`` and ``clocks`` on ``ipe_1ghz`` (runs r21
       and r22, release 1.3).
   * - G7
     - Minor
     - Chain 15's scan ports run on ``ring_clk`` (10 ns) but in ``func``
       take the core ports' scan budget, 405 ps, against 450 ps in release
       1.1, so the share rule was applied to a clock that did not change.
     - Release 1.3 states every scan port's ``func`` budget in ns, 0.45,
       chain 15 included, since the logic outside that drives a scan port
       is the same whichever clock the chain runs on.
     - Sign-off ``sdc`` and ``slack`` on ``ipe_1ghz`` (runs r21 and r22).
   * - G8
     - Minor
     - The specification's power estimate put the macros at 26.7 mW. Sign-off
       gives them 60.7 mW of run r13's 76.6 mW, and its IR drop was 1.175 %
       against the 1.0 % estimated.
     - The Estimates table of the specification gives run r13's figures and
       the split.
     - Sign-off ``power`` and ``ir`` on ``ipe_1ghz`` (run r13).
   * - G9
     - Minor
     - On run r13's database the slow Liberty view differs from flat timing
       by 1.25 ps at ``scan_out[12]``, against the 1 ps tolerance of ``make
       check-liberty``. The timing model interpolates across a wide gap of
       the output's load axis, where a 10.3 fF wire sits. Added load points
       took that port to 0.56 ps but left ``scan_out[7]`` at 1.11 ps, so the
       change was not kept.
     - None in release 1.2: the miss is listed in the specification under
       Release 1.2, and the check stays failing. Release 1.3 adds each
       output's checked load to its tables (row G14).
     - ``make grade-checks`` (``check-liberty``), runs r13 and r16 (release
       1.2 fails), runs r21 and r22 (release 1.3).
   * - G10
     - Serious
     - The tree builder clusters a leaf's sinks by distance alone (up to
       100 um), so one leaf can hold registers on both sides of a macro
       pair, and the router takes its net round the macros. In run r15 seven
       register clock pins reached 69 to 110 ps of slew at TT, against 60 ps.
     - Releases 1.0 to 1.2 pass the clocks check as built. Release 1.3
       splits every net of the tree builder whose driver and a sink lie on
       opposite sides of a macro (``CLOCK_LEAF_MACRO_SPLIT``). Run r19 split
       the leaves only and left one register at 78 ps, on a first-level net
       across ``u_ikey1`` and ``u_ikey2``, so the split takes every level.
     - Sign-off ``clocks`` (run r15 fails, runs r13 and r16 pass, run r19
       fails, runs r19b, r21 and r22 pass).

Release 1.3
-----------

Rows G11 to G15 come from a review of the job that closes the grade at the
requirements' port delays, by reading, against release 1.2's records (runs
r13, r15 and r16) and the limits. No RTL patch was made, so no row starts at
G16.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G11
     - Serious
     - Release 1.2's latest sink arrives at 341.7 ps against the 350 ps
       target, so a tree that splits leaves at the macros, or adds a buffer
       level for them, can spend the 8.3 ps left, and the slew fix then
       fails insertion.
     - The split copies a buffer of the tree builder and feeds it from the
       same parent net, so no level is added. Run r19b met the slew limit
       and missed insertion (358.1 ps). Moving each buffer that drives only
       clock buffers to the centroid of its loads and giving the gated
       trees BUFx24 roots brought the latest sink to 345.9 ps (run r20).
     - ``make grade-stage-report`` at global route and on the final
       database for each tree trial (runs r18 to r21), and the own insertion
       and slew checks in ``make grade-checks`` (runs r21 and r22).
   * - G12
     - Serious
     - Leaf balancing buffers the early leaves towards the latest register,
       input port registers included. With a minimum input delay of 0, each
       ps of capture delay is repaired at FF with hold cells whose delay at
       SS is larger. In run r15 ``skew_buf14088`` delayed the capture clock
       of ``u_refill.in_data[218]``, and the last hold pass added a second
       HB4xp67, which left the path 6.3 ps of setup.
     - Registers that capture from a core-clock input port stay off the
       balancing buffers while they lie within 45 ps of the mean
       (``CLOCK_INPUT_PORTS``, ``CLOCK_PORT_WINDOW``), and the last hold pass
       keeps the stage's setup margin (``HOLD_KEEPS_SETUP_MARGIN``). At
       global route the worst AXI input went from -4.8 ps with two hold
       cells to +65.1 ps, with 0.86 hold cells a path over the 100 worst
       input paths (runs r17 and r21).
     - Hold cells and their SS and FF delays on the 100 worst input paths in
       ``make grade-stage-report`` at global route and on the final
       database, and the port registers' distance from the mean in sign-off
       ``clocks`` (runs r21 and r22).
   * - G13
     - Serious
     - The locked limits now fail release 1.2's constraints (450, 405 and
       549 ps against 500, 450 and 610). A README that keeps calling 1.2 a
       signed-off hand-off is then wrong against the present limits, and
       ``make signoff`` on main fails until 1.3 lands.
     - Release 1.3 replaces 1.2 in the configuration ``ipe_1ghz``. The
       README keeps 1.2 in its release table as signed off against its own
       limits at its commit, superseded and not a hand-off.
     - Sign-off ``sdc`` on ``ipe_1ghz`` (runs r21 and r22), and the README's
       release table.
   * - G14
     - Serious
     - The Liberty miss moves when load points are added, from
       ``scan_out[12]`` to ``scan_out[7]``, because every output shares its
       driver's load axis and each port is checked at its own wire plus the
       SDC's 5 fF, which almost never falls on a point.
     - ``VIEW_CHECKED_LOADS=1`` times every output flat at its checked load
       in the view's own session and adds that load to each of its tables,
       at both corners. The tolerance stays at 1 ps, and a second own check
       fails a view whose output lacks its checked load.
     - ``make check-liberty`` on release 1.3's views at SS and FF, its bad
       case (a fast view with the slow delays) and the load-axis bad cases
       in ``tests/cases/view_load_axis`` (runs r21 and r22).
   * - G15
     - Serious
     - After run r15 a later views step left the routed DEFs of the two
       trial folders byte-identical to the main build's. The trials' settings
       had been given on one command line only. The next call into the
       folder changed the tree stage's stamp back to the grade's settings,
       and the stages were rebuilt without them, so the trials reported the
       main design.
     - A trial (``GRADE_TRIAL``) keeps its settings in its own folder from
       its first call, refuses other settings later, and reads sign-off
       parasitics only from its own sign-off folder.
     - Trial t9 (``CLOCK_LEAF_DIAMETER_UM=50``) routed to DEF checksum
       0b3342ac against the main build's 8299228b, unchanged after a later
       views call without settings; trial t7 with the grade's settings gave
       the main build's checksum (run r21).

Release 1.4
-----------

Rows M1 to M3 come from a review of the plan for release 1.4 by reading,
against the requirements, release 1.1's RTL and routed netlist and its
sign-off timing. Rows M4 to M10 come from a review of the RTL patch by
reading, against the requirements, the specification and the patch, with
RTL simulations of the testbench and of the wrappers on both releases.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - Minor
     - The plan put ten macros under 20 % of cycles. The bench workload's
       two index blocks take slots 0 and 1, both in bank 0, so ``u_ikey0``
       and ``u_iptr0`` are accessed in about 72 % of lookup cycles and the
       other six index macros almost never. A table against the plan's
       shares could not tell a wiring fault from the plan's error.
     - The plan gives each macro's share: fences about 92 %, ``u_ikey0`` and
       ``u_iptr0`` about 72 %, filters about 15 %, the other six near 0.
     - Each macro's power before and after from sign-off's instance power
       (``make power-kinds``), against these shares and against the clock
       edges that the gating check counts (runs r23 and r24).
   * - M2
     - Minor
     - The gating check as first worded (the clock pin toggles in exactly
       the cycles in which the access is high) fails on a correct netlist.
       The gate's latch takes the enable while the clock is low, so a read
       whose ``ce_in`` is high in cycle k clocks the macro at edge k+1, when
       ``ce_in`` is low again. At zero delay ``ce_in`` also changes in the
       time step of the edge, and before reset has acted it is unknown.
     - After reset has acted, at every rising ``core_clk`` edge the macro's
       clock pin rises exactly when its ``ce_in`` was high at the falling
       edge before.
     - ``make check-gating`` on the ECO netlist, and ``make
       check-gating-case`` on release 1.1's netlist and on a netlist with two
       enables swapped (runs r23 and r24).
   * - M3
     - Serious
     - Reusing release 1.1's functional ECO stage breaks the metal-only
       claim. Its sweep removes each tie-high cell, whose only load is the
       changed enable, its cone copy adds cells for ``ce & ~scan_en``, and it
       removes and places the fill again, so sign-off ``frozen`` with
       ``base_layers`` fails.
     - A stage of its own (``flow/metal_eco.tcl``) that adds, removes and
       moves no cell and leaves the fill, with the unloaded tie-high cells
       kept.
     - Sign-off ``frozen`` (base layers, clock tree, ports, pins, outline,
       M8 and M9) and its goals of no cell added, removed, moved or resized
       on ``ipe_power``, and ``scripts/route_changes.py`` with its bad case
       (runs r23 and r24).
   * - M4
     - Minor
     - The macro model gives unknown read data after an edge without a
       read, and the pipelines relied on that to show a read taken late.
       With the gated clock an idle cycle has no edge, so ``rdata`` keeps
       the old word (9,717 of 40,000 random wrapper cycles). A later change
       that took ``rdata`` a cycle late would pass on the old word whenever
       no access came in between.
     - An own check tests the rule itself: every capture of the U stage
       follows a read edge of its macro, and takes known data.
     - ``make check-read-capture`` on every testbench run of releases 1.1
       and 1.4, and ``make check-read-capture-case`` on a copy whose capture
       is a cycle late.
   * - M5
     - Minor
     - The patch's comment said that a cycle without an access changes
       neither the array nor ``rd_out``. An ungated edge without a read
       makes ``rd_out`` unknown in both macro models. What makes the gating
       safe is that ``rdata`` is taken only in the cycle after a read.
     - The comment gives that reason in two short lines.
     - The patch as committed.
   * - M6
     - Note
     - The macro gates have no reset input, unlike every other gate, which
       the synchronized reset forces open. In release 1.4 the macro clocks
       stop during a core reset once the access registers clear. The plan
       does not say so, and the gating check holds only after reset has
       acted.
     - The specification says it (Release 1.4, Reset and power-up).
     - An RTL gate monitor on the ``core_reset`` and ``resets_random`` runs
       at two seeds each found no mismatch. ``make check-gating`` runs the
       workload only.
   * - M7
     - Note
     - Before the synchronous reset has acted, the access is unknown, so in
       release 1.4 the macro clock is unknown for the first three
       ``core_clk`` edges. Both macro models ignore such an edge, and the
       caches are invalid after reset.
     - None needed. The specification says it (Release 1.4, Reset and
       power-up).
     - ``scripts/reset_x_check.sh`` on release 1.4's sources passed with 206
       core and 23 ring samples, as on release 1.1.
   * - M8
     - Note
     - The gating rule samples ``ce_in`` at the falling edge, but the latch
       holds the value present at the rising edge. At SS an enable may
       settle after the falling edge, so the rule as worded would be wrong
       in a simulation with delays.
     - The check runs at zero delay, where both give the same value. Sign-
       off's gating setup check at SS covers the late enable.
     - The gating setup of each enable at SS after the metal-only stage's
       extraction, at least +371.2 ps (run r23), and sign-off ``slack`` on
       ``ipe_power``, which times the gating checks with the rest.
   * - M9
     - Note
     - The plan's shares are per cycle of the steady lookup phase. The
       workload run also spends cycles on applies and refills, and its RTL
       edge counts were about 78 % for the fences, 18 % and 9 % for the two
       filters and 53 % for ``u_ikey0`` and ``u_iptr0``. A check against
       the plan's shares would disagree with a correct netlist.
     - Each macro's share is taken from the run that sign-off's power uses,
       and set beside the plan's.
     - ``make power-kinds`` and the gating check's edge counts (runs r23
       and r24).
   * - M10
     - Note
     - The requirements ask that every cell serves the function. The
       metal-only change leaves twelve tie-high cells unloaded in the
       hand-off netlist and GDS.
     - Kept, because the base layers are frozen in a metal-only change, and
       listed as a weakness of release 1.4 (specification, Release 1.4).
     - None: a consequence of the frozen base layers.

Release 1.5
-----------

Rows P1 to P5 come from a review of the plan for release 1.5 by reading,
against release 1.3's routed database and its sign-off figures and release
1.4's stage, make rules and gating check.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - Serious
     - Release 1.4's incremental route moved seven neighbours. On release
       1.3 a neighbour can be a clock net: ``clock_tap_10_out`` (59.1 ps
       against 60 ps) serves the fence channel beside both fence gates, so
       a new enable wire runs a few tracks from it. Sign-off's frozen
       ``clock_tree`` item compares the tree's cells, places and sinks, not
       its wires, the stage checked cells only, and the routing comparison
       had no rule for clock nets.
     - The stage holds every clock net out of the router's repair, and the
       routing comparison fails on any changed clock net. Insertion, the
       worst clock-net slew and hold are bounded after the change by the
       own checks on sign-off's extraction. An enable that could be routed
       only by moving a clock wire would take the access net at the
       ``ce_in`` side or its other copy, or be listed.
     - ``make route-changes-case`` (a changed clock wire alone fails), the
       routing comparison passing on releases 1.4 and 1.5, ``make
       clock-neighbours-1ghz``, release 1.5's own clock checks and sign-off
       ``clocks`` and ``slack`` on ``ipe_1ghz_power`` (runs r25 and r26).
   * - P2
     - Minor
     - Release 1.4's stage passed its own SDC (1.111 ns), start database,
       reports folder and GDS settings, and the gating check took its source
       copy. Run as written on release 1.3, the gating table and WNS would
       read about 111 ps high and release 1.4's reports would be
       overwritten.
     - The start database, source copy, SDC, work and reports folders, GDS
       merge settings, gating source and net bound are variables; release
       1.5's targets give the grade's values.
     - The plan run's gating table at 1.0 ns (specification, Release 1.5);
       release 1.4's routed DEF rebuilt to sha256 ``fc6ae042`` with its
       reports in their own folder (runs r25 and r26).
   * - P3
     - Minor
     - A shift stretch has no failing case: on release 1.3's netlist and on
       the swapped-enable netlist the gates' scan enable still follows
       ``scan_en``, so both pass it. The functional monitor would also count
       every shift edge as extra, and shifting through the chains after
       reset could keep the bench from BENCH PASS.
     - The stretch has a rule of its own, runs inside the bench's initial
       reset and ends before reset acts again, and must fail on a netlist
       whose macro gates have their scan enable tied low.
     - ``make check-gating-case`` and ``make check-gating-1ghz-case`` with
       the tied-low netlist, and the stretch passing on releases 1.4 and 1.5
       (runs r25 and r26).
   * - P4
     - Note
     - The walk from a macro clock pin to its gate stopped after four
       drivers, so a macro leaf with three skew buffers would stop the stage
       on a correct database.
     - The walk passes single-input buffers up to the first cell with an
       enable, at most six, and the plan lists the cells passed.
     - The plan run on release 1.3 (one or two buffers a macro,
       specification, Release 1.5), and release 1.4's routed DEF unchanged.
   * - P5
     - Note
     - Release 1.4's ``[power]`` table (2.5 and 1.0 mW a macro) would read
       2.68 mW low against release 1.3's (2.78 and 1.11 mW, 26.68 mW), on
       which the estimate rests, and the IR drop with it.
     - ``signoff/ipe_1ghz_power.toml`` takes release 1.3's table.
     - ``make power-1ghz-kinds``, whose macro fixed figure is 26.68 mW on
       both releases (run r25).

Releases 1.6 and 1.7
--------------------

Rows Q1 to Q3 are faults found in releases 1.0 to 1.5 and in the flow's
stage margins, and rows Q4 and Q5 faults met while making releases 1.6 and
1.7 (specification, Release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - Serious
     - After an odd number of applies, APPLY_BUSY read 1 for one
       ``ring_clk`` cycle at the start of a core reset, because the cleared
       acknowledge and the reset state reach the ring on one edge and
       ``apply_request`` clears an edge later. A staging write whose byte 3
       passed in that cycle was answered 8'h03, was not written and set
       REFUSED. Releases 1.0 to 1.5.
     - ``apply_busy`` is masked by ``core_in_reset``. No other bit that one
       domain derives from the other's toggle has the fault.
     - The case in the ``core_reset`` run (``eco/core_reset_busy_tb.patch``),
       which fails on the RTL of releases 1.4 and 1.5 (``make
       fix-bench-case``, ``make fix-1ghz-bench-case``) and passes in
       sign-off's ``bench`` check on releases 1.6 and 1.7, with sign-off's
       ``equiv`` on their ECO netlists (run r28).
   * - Q2
     - Major
     - The stage-margin check read endpoint slacks of the final database,
       after the ECO round had repaired setup and hold on extracted
       parasitics, so it passed whenever final timing passed. The measuring
       run exited 0 whatever it measured and measured hold only.
     - ``make stage-margins`` and ``make grade-stage-margins`` lay out the
       flow without hold repair before routing and without post-route
       repair, and judge every endpoint that met a stage's setup or hold
       margin against sign-off's extraction. The measurement fails where
       the margin it measures exceeds the one in use. Both scripts fail on
       their bad cases, and the misses stand in ``signoff/pending``.
     - ``make check-cases``; run r28: at 900 MHz no endpoint that met a
       margin fails, and the hold margins measured are 16 and 23 ps against
       14 and 18 ps; at 1,000 MHz one endpoint that met 14 ps at the tree
       stage fails hold after extraction.
   * - Q3
     - Major
     - ``tech/margins.tcl`` writes setup margins of 110, 90 and 70 ps for
       synthesis, the floorplan and placement, and no stage applies them.
     - None: applying them would change the builds of the frozen releases
       1.0, 1.1 and 1.3, on which the hand-offs are made. The technology
       chapter says which stage applies which margin, and the miss stands
       in ``signoff/pending``.
     - The technology chapter, Stage margins (the hooks that read the file).
   * - Q4
     - Minor
     - One round of 4,096 random values found 4 of the 26 endpoints that
       the mend changes, because a staging gate's enable changes only for
       one address, one frame byte and the reset state together. The ECO
       would have left 22 endpoints with their old function.
     - ``scripts/eco_patch.py --rounds``; releases 1.6 and 1.7 take 64
       rounds. Release 1.1 keeps one, and its data are unchanged.
     - The 26 endpoints, as the analysis of the RTL gives them, and
       sign-off's ``equiv`` on releases 1.6 and 1.7 (run r28).
   * - Q5
     - Minor
     - The ECO stage named its new cells and nets ``eco_`` after their
       synthesized names, which release 1.1's cells on the same database
       already carry, so the stage stopped on release 1.4's database.
     - The prefix is a setting (``ECO_PREFIX``); releases 1.6 and 1.7 use
       ``fix_`` and release 1.1 keeps ``eco_``.
     - ``make fix-eco`` and ``make fix-eco-1ghz`` (run r28).

Changes from the plan
---------------------

Two findings changed the design away from the fix given in the plan. R15 is
superseded by S3, so a run slot whose fence fetch failed stays in the order
list instead of being left out. R5's two-cycle residency lookup with bypasses
is replaced by a one-cycle miss port and waking by level, which needs no
bypass.
