Microarchitecture
=================

This chapter fixes the units of ``ipe`` and the signals between them. The
port-level behaviour is in the interface chapter, and the sizes and margins
are derived in the specification.

Conventions
-----------

* Every register is clocked by ``core_clk`` or ``ring_clk`` through exactly
  one ``clock_gate``. A unit instantiates its own gates. Registers that load
  every cycle sit behind a gate whose enable is tied high.
* Every register resets synchronously on the active-low ``rst_n`` of its
  domain, which comes from that domain's ``reset_sync``. A gate's enable is
  ORed with ``~rst_n`` inside ``clock_gate`` so that gated registers reset.
* ``CONTEXTS`` (default 16, range 8 to 24) sets the context count.
  ``CW = $clog2(CONTEXTS)``. Context vectors are ``[CONTEXTS-1:0]`` and
  per-context fields are packed, context ``i`` in bits ``[i*W +: W]``.
* Banks are numbered 0 ``u_fence0``, 1 ``u_fence1``, 2 ``u_filter0``,
  3 ``u_filter1``, 4 to 7 ``u_ikey0`` to ``u_ikey3``. Pointer bank
  ``u_iptr`` k shares address and timing with ``u_ikey`` k.
* A cache tag is ``{run_slot[2:0], partition[5:0]}``, nine bits.
* Slot states are 2'd0 ``INVALID``, 2'd1 ``PENDING`` (fill in progress),
  2'd2 ``VALID``, 2'd3 ``FAILED`` (the fill ended with an error response).

Search step
-----------

A search step is four cycles from grant to the same context's next grant.

====== ==========================================================================
Stage  Work
====== ==========================================================================
G      ``ipe_arbiter`` grants one requesting context per bank, oldest first.
       ``ipe_bank_pipe`` registers the context number, address and the
       granted context's fields (key, bit positions, tags to look up) through
       a one-hot AND-OR select. A refill write that has waited four cycles
       blocks the grant and takes the slot instead.
A      The address (or the refill write) is presented to the macro.
       Fence and filter pipes compare the lookup tags with the residency tags.
R      The macro read word is valid. Fence and index pipes compare the key
       with it in eight 16-bit chunks and register ``less`` and ``equal`` per
       chunk. Filter pipes register the AND of the four selected bits. Index
       pipes also register the pointer word.
U      The pipe merges the chunk flags and rechecks the lookup slot against
       the current residency state. The context selects its result, updates
       its bounds and phase, and registers its next request.
====== ==========================================================================

Context phases
--------------

========== ====================================================================
Phase      Meaning
========== ====================================================================
FREE       Not allocated.
FENCE      Six-step search of the current run's fences, ``lo`` and ``hi`` over
           0 to 64, ``mid = (lo + hi) / 2``. ``key >= fence[mid]`` sets
           ``lo = mid``, otherwise ``hi = mid``.
MISS_F     Waiting for the filter miss port.
WAIT_F     Parked on a pending filter slot. Holds a reference.
FILTER     Filter probe of one word. Holds a reference on the filter slot.
MISS_I     Waiting for the index miss port.
WAIT_I     Parked on a pending index slot. Holds a reference.
INDEX      Search of 128 keys, ``lo`` and ``hi`` over 0 to 128, seven steps and
           an eighth read of entry 0 when ``lo`` is still 0. Equality ends
           the search with the pointer read beside the key. Holds a reference
           on the index slot.
DONE       Result held until ``ipe_result`` takes it.
========== ====================================================================

A context starts at run position 0. Moving to the next run position
compares it with the order count. At the end of the list the result is
not-found. A run slot marked failed ends the lookup with ``res_error``.

The last fence step carries the two clamped partition candidates
``min(lo, count-1)`` and ``min(lo+1, count-1)``. The fence pipe looks both
up in the filter tags during A and R and picks one in U from the compare. A
filter probe carries the index tag of the same partition, and the filter pipe
looks it up in the index tags during A and R.

Residency actions in U
----------------------

In U a fence pipe (last step) or a filter pipe (positive probe) rechecks the
chosen slot against the current tag and state and reports one of:

========= ========================================================================
Outcome   Condition and effect
========= ========================================================================
hit       Slot is VALID with the tag. The context takes a reference and issues
          its next request in the same U.
join      Slot is PENDING with the tag. The context takes a reference and parks.
miss      Anything else, or a FAILED slot. The context goes to the miss port.
========= ========================================================================

A reference is held in the context itself (``filter_ref``, ``index_ref`` and
their slot numbers), so no count is shared between writers. A slot is
referenced when any context holds a reference on it or a pipe reports a hit
or join on it in the current cycle. Only unreferenced slots that are not
PENDING can be chosen as victims.

A parked context watches its slot's state every cycle. VALID wakes it, and it
issues its request. FAILED ends it with ``res_error``. Waking is by level,
so a context that joins in the cycle a fill completes is not lost.

Miss ports
----------

``ipe_residency`` has one miss port for the filter tags and one for the index
tags. Each serves one context a cycle, oldest first, and decides in one cycle
from the current state:

* a VALID slot with the tag: hit, the context takes a reference;
* a PENDING slot with the tag: join;
* otherwise, if a victim slot and a fetch entry are free: the slot becomes
  PENDING with the tag, the refill tracker starts the fetch, and the context
  joins;
* otherwise retry: the context asks again.

The answer is registered and reaches the context in the next cycle. The tags
and states are written at the end of the same cycle, so no later request can
see an old copy.

Fills
-----

``ipe_refill`` keeps eight fetch entries, entry n using AXI ID n. The bursts
are: filter partition 32 beats, index keys 64 beats then pointers 16 beats on
the same ID, fences 32 beats. Beats pass an input register and a four-entry
buffer. ``axi_rready`` is registered and falls while fewer than two entries
are free, counting the input register. The write engine takes the head beat
and writes its words one a cycle into the target bank: two 128-bit words for
filter, key and fence beats, eight 32-bit pointers for a pointer beat. A
write request waits while searches hold the bank, and after four cycles of
waiting it takes the next bank cycle.

A fill is complete one cycle after its last write is taken, when the word
is in the macro. Then the slot becomes VALID. An error response marks the
entry failed, and its later beats are dropped. At the ``rlast`` of its last
burst the entry is freed and the slot becomes FAILED. A beat whose ID has no
entry is accepted and dropped, and raises the stray-beat event.

Apply
-----

``ipe_cdc`` samples the apply toggle only while ``ipe_runs`` is idle. In the
cycle it sees a new toggle it copies the staged fields into ``ipe_runs`` and
then returns the acknowledge toggle. ``ipe_runs`` then:

1. stops request intake (``accept_en`` low);
2. waits until every context is FREE and no fetch entry is busy;
3. if the apply carries a descriptor, invalidates every filter and index slot
   of that run slot, fetches its 64 fences and writes them through the fence
   map, and stores the descriptor;
4. installs the order list and count, marks the run slot failed if its fence
   fetch failed (a later successful apply clears the mark), and resumes.

Unit ports
----------

The lists give direction, width and meaning. Packed per-context fields use
the layout above.

``ipe_request``

============================================================ ===== ======================================
Signal                                                       Dir   Meaning
============================================================ ===== ======================================
``req_valid``, ``req_key``, ``req_tag``                      in    Request port
``req_ready``                                                out   Registered, low in reset
``accept_en``                                                in    From ``ipe_runs``, low during an apply
``ctx_free [C]``                                             in    From ``ipe_context``
``alloc_valid``                                              out   Write the context below this cycle
``alloc_ctx [CW]``                                           out   Lowest free context
``alloc_key [128]``, ``alloc_tag [16]``, ``alloc_hash [34]`` out   Fields of the new context
============================================================ ===== ======================================

``ipe_context`` holds the table, the age matrix and the U-stage update.
Outputs: ``bank_request [8*C]`` (context i requesting bank b in bit
``b*C+i``), ``ctx_req_addr [C*8]``, ``ctx_key [C*128]``, ``ctx_bits [C*28]``
(four 7-bit filter bit positions), ``ctx_tag0 [C*9]`` and ``ctx_tag1 [C*9]``
(the two filter candidates on the last fence step, or the index tag on a
filter probe), ``ctx_lookup [C]`` (the request carries a tag lookup),
``refd_f [8]`` and ``refd_i [8]`` (slots referenced now, by held references,
U-stage hits and joins, and miss answers), ``miss_f_req [C]``,
``miss_i_req [C]``, ``miss_tag [C*9]``, ``age [C*C]`` (bit ``i*C+j`` set when
j is older than i), ``ctx_free [C]``, ``busy``, ``ctx_done [C]``,
``ctx_found [C]``, ``ctx_error [C]``, ``ctx_ptr [C*32]`` and
``ctx_rtag [C*16]``. The references themselves stay inside the context.
Inputs: the allocation, ``grant [8*C]``, the eight U-stage results below,
``slot_state_f [16]``, ``slot_state_i [16]``, the miss answers, ``taken
[C]`` from ``ipe_result``, and from ``ipe_runs`` ``order [24]``,
``order_count [4]``, ``fence_count [8*7]`` (count minus one per run slot)
and ``run_failed [8]``. ``ipe_request`` also reports ``idle``, and
``ipe_result`` takes ``age`` to return the oldest finished context first.

``ipe_arbiter`` (eight instances)

================= ===== ===============================================
Signal            Dir   Meaning
================= ===== ===============================================
``request [C]``    in   Contexts requesting this bank
``age [C*C]``      in   Shared age matrix
``block``          in   A refill write takes this cycle
``grant [C]``      out  One-hot, zero when blocked or idle
================= ===== ===============================================

``ipe_bank_pipe`` has a ``KIND`` parameter (0 fence, 1 filter, 2 index).
Inputs: ``grant [C]``, the context fields above, ``tags [8*9]`` and
``states [16]`` of the cache it looks up (filter tags for a fence pipe, index
tags for a filter pipe), ``fill_valid``, ``fill_addr [8]``,
``fill_data [128]``, ``fill_ptr`` (write the pointer bank instead),
``fill_ptr_data [32]``, and ``scan_en``. Outputs: ``block`` to its arbiter,
``fill_taken`` (the write goes to the macro next cycle), the U-stage result
``u_valid``, ``u_ctx [C]`` (one-hot), ``u_less``, ``u_equal``,
``u_positive``, ``u_ptr [32]``, ``u_lookup`` (the step carried a lookup),
``u_outcome [2]`` (0 miss, 1 hit, 2 join), ``u_slot [3]``, ``u_pick`` (which
fence candidate, fence pipes), and the macro pins through its SRAM wrapper.

``ipe_residency``

=================================== ===== ==============================================
Signal                              Dir   Meaning
=================================== ===== ==============================================
``tags_f [72], states_f [16]``       out  Filter slot tags and states
``tags_i [72], states_i [16]``       out  Index slot tags and states
``refd_f [8], refd_i [8]``           in   Referenced now (contexts and U actions)
``miss_f_req [C], miss_i_req [C]``   in   Miss requests, with ``miss_tag`` and ``age``
``miss_f_ans, miss_i_ans``           out  Registered: valid, ``ctx [C]`` one-hot,
                                          outcome (hit, join, retry), slot
``fetch_start`` and fields           out  Kind, slot, tag to ``ipe_refill``
``fetch_free``                       in   A fetch entry is free
``fill_done_f, fill_done_i``         in   Slot, ok or failed, from ``ipe_refill``
``invalidate, invalidate_run [3]``   in   From ``ipe_runs``
=================================== ===== ==============================================

``ipe_refill``: the AXI read master, the fetch starts from
``ipe_residency`` and ``ipe_runs``, descriptor bases from ``ipe_runs``, the
``fill_*`` and ``fill_taken`` signals of all eight bank pipes, the fill done
reports, ``idle``, ``fence_done``, ``fence_failed`` and the stray-beat
event.

``ipe_runs``: the run table, the order list, the apply sequence,
``accept_en``, ``invalidate``, the fence fetch start, and ``apply_idle`` to
``ipe_cdc``.

``ipe_result``: ``ctx_done`` and the result fields in, ``taken [C]`` out,
and the result port.

``ipe_ring`` and ``ipe_cdc``: the ring node and staging registers on
``ring_clk``, the apply toggle and acknowledge, the reset-state
synchronizers, and the core events into the status register.
