Refill protocol
===============

The residency tags in ``ipe_residency`` and the fetch entries in
``ipe_refill`` decide which key may read a cache slot and when a slot may be
filled again. A slot is filled only while it is PENDING, and it can become
PENDING only while no context holds a reference on it. A context holds a
reference from the U stage or miss answer that gives it the slot until its
last read of that slot. Fills write through the bank write ports one word a
cycle, and a slot turns VALID or FAILED one cycle after the fill ends.

Signals between the units
-------------------------

All signals are on ``core_clk``. A cycle named below is the cycle in which
the signal is high.

======================== =====================================================================
Signal                   Timing
======================== =====================================================================
``miss_f_req``,          High while the context waits for the miss port. The port leaves out
``miss_i_req``           the context whose answer is returned in the same cycle, so the
                         request may stay high in that cycle.
``miss_*_ans_*``         Registered. A decision in cycle t is seen by the context in t+1.
                         Outcome 0 is retry, 1 hit and 2 join.
``refd_f``, ``refd_i``   References held by contexts in this cycle, ORed with the hits and
                         joins that the pipes report in U in this cycle. The context must
                         record a reference from a miss answer in the cycle the answer
                         arrives, so that it is held from the next cycle.
``fetch_start``          Registered, one a cycle for both caches, with ``fetch_kind``
                         (0 filter, 1 index), ``fetch_slot`` and ``fetch_tag``. The
                         slot is PENDING from the cycle of ``fetch_start``.
``fetch_free``           A fetch entry is left after the start arriving in this cycle.
``fill_done_*``          One cycle, in the cycle after the last write of the fill is taken,
                         or after the final beat of a failed fetch leaves the beat buffer.
                         The slot is VALID or FAILED from the next cycle.
``fill_valid`` and data  Registered, held until ``fill_taken`` is high in the same cycle.
``fence_start``          One cycle, only while ``idle`` is high and no fetch start can
                         arrive. The descriptor of the run slot must already be stored.
``fence_done``           One cycle at the end of the fence fetch. ``fence_failed`` is high
                         with it when any beat had an error response.
``idle``                 No fetch entry busy, no beat buffered and no write or AR held.
``invalidate``           One cycle while ``idle`` is high and every context is FREE.
``stray_beat``           One cycle for each dropped beat whose ID has no fetch outstanding.
======================== =====================================================================

Decisions
---------

The following points are not fixed by the microarchitecture chapter and are
decided here.

1. A miss port answers from a register, so the slot named in a hit or join
   answer is left out of victim choice in the cycle the answer is returned.
   The context holds the reference from the next cycle.
2. A tag matches only a VALID or PENDING slot. A FAILED slot keeps its tag
   after a new fetch of the same tag has taken another slot, and lookups
   must ignore it.
3. The filter and index miss ports share one fetch start a cycle. When both
   need an entry, they take turns and the other one answers retry.
4. Every accepted beat passes the beat buffer in order, including beats that
   are dropped. A failed fetch ends when its final beat leaves the buffer.
   If the last write of another fill is held in the output register at that
   time, the failed fetch waits until that write is taken, so at most one
   done report is made a cycle.
5. A fetch ends after its 32nd beat (filter, fences) or 80th beat (index
   block), counted per entry. ``axi_rlast`` is not used.
6. A failed index fetch still issues its pointer burst, because the entry and
   ID are reused only after the final beat of that burst.
7. A beat is stray when its entry is free or has already received every beat
   of the bursts whose address the interconnect accepted on an earlier edge.
   The beat is classified as it leaves the input register, and the result
   travels with it through the buffer, so a stray beat still waiting there
   is never counted as data of a fetch that reuses its ID later.
8. A fetch entry is busy from the cycle after its start to the cycle of its
   done report.

Models
------

Both models are sized at three contexts, two slots, two fetch entries and two
tags, which is the smallest size at which two misses compete for one slot
and one entry. They are run by ``model/murphi/run.sh`` (``make model``) with
three threads.

================ ==================================================== ========== ==========
Model            Scope                                                States     Time
================ ==================================================== ========== ==========
Messages         Contexts, slots, fetch entries, AXI return order per 1,112,347  92 s
                 ID, error responses, eviction, apply
Pipeline         One cache, cycle by cycle: early tag lookup in A,    496,049    113 s
                 recheck in U, miss port, victim choice, fetch start,
                 write engine, done report, level waking
================ ==================================================== ========== ==========

In the message model every step is atomic. A beat that arrives for a free
entry or for an older fetch, a fill report for a slot that is not PENDING,
and a read of a slot that the key does not own are errors. In the pipeline
model one rule firing is one clock cycle, and its choices are the inputs of
that cycle: a new key, a beat and its response, a bank busy with other
searches, and which requester is oldest.

============ =========================================================================
Property     Check
============ =========================================================================
Ownership    No fill writes a slot that a context is reading. A referenced slot holds
             the context's tag and is VALID.
Data         A read returns the fill of the key's own tag and run version, with every
             word written.
Order        Beats of one ID arrive in order and reach the fetch that issued them. An
             entry is reused only after the final beat of a failed fetch.
Deadlock     From every state the engine can drain with every key finished (both
             models). A parked context leaves WAIT in the cycle its slot is VALID or
             FAILED (pipeline model).
Uniqueness   A tag is VALID or PENDING in one slot at most.
============ =========================================================================

The models leave out the following:

* the second cache and the shared fetch start (the message model has one
  cache whose fetches are two bursts on one ID, as for an index block, and
  the pipeline model one cache with single-burst fills)
* the fence fetch of an apply, the fence map and the FENCE_FAIL mark
* the apply handshake between the ring and the core (the toggle, the
  acknowledge and, from release 1.1, the install toggle behind INSTALL_BUSY).
  The message model's apply is one atomic step on the cache side. No model
  covers the handshake, so ``make model`` was not rerun for release 1.1, and
  the handshake rests on the testbench's directed apply cases
* stray beats, which a correct interconnect never sends
* the beat buffer depth and ``axi_rready`` (the message model has one queue
  per ID and the pipeline model a single beat register)
* the age matrix, which the pipeline model replaces by a free choice of the
  oldest requester
* bursts longer than two beats and fills longer than two words
* core and ring resets

Every seeded fault is caught except pipeline fault 6, the missing exclusion
of the slot named in the miss answer register. At this size no context can
be answered a hit on an unreferenced slot in the cycle before another miss
needs that slot, because the only other slot is then INVALID or holds the
same tag. With eight slots the hazard is real, and bench case 5 covers it.

Bench cases
-----------

Each counterexample below is written as a bench case. Cases 1 to 7 belong to
``+test=miss_race`` and cases 8 and 9 to ``+test=axi_errors``. Case 10 is an
apply case. Every result is checked against the reference model.

1. Join in the done cycle (pipeline fault 5). Key A misses on a filter
   partition and the fill fails with SLVERR on its first beat. Key B misses
   on the same partition so that its miss answer (join) is returned in the
   same cycle as the done report of the failed fill. B must end with
   ``res_error``. Repeat with an OKAY fill, where B must return the
   reference result, and sweep B's miss from three cycles before to three
   cycles after the last beat of the fill.
2. Hit in U against a victim choice (pipeline fault 1). Fill filter slot S
   with partition X and let its keys finish. Keep every other filter slot
   PENDING by holding the R channel of their fetches. Key A reaches the U
   stage of its last fence step with partition X in the same cycle as the
   filter miss port serves key B for a new partition Y. B must not take S.
   A must return its reference result, and B must wait for a free slot.
3. Early lookup replaced before U (pipeline fault 2). Key A's fence pipe
   finds partition X in slot S during A and R. In that or the next cycle S is
   chosen as a victim for partition Y. A must go to the miss port and
   return its reference result.
4. Double service of one context (pipeline fault 3). Two keys miss on
   different index blocks in consecutive cycles while a third key is
   retrying. Every key must produce exactly one result, and the number of AR
   transfers must equal the number of distinct blocks fetched.
5. Hit answered by the miss port (pipeline fault 6). Fill all eight filter
   slots so that none is INVALID and no key holds a reference. Key A waits at
   the filter miss port behind older requesters until the fill of its
   partition completes, so that the port answers it a hit on slot S. In the
   next cycle the port serves key B for a new partition while the rotating
   pointer stands at S. B must take another slot, and A must return its
   reference result.
6. Reference held across reads (message fault 1). Run sixteen keys over a
   working set of nine index blocks of one run, with DRAM answering each AR
   within three cycles, so that a refill can start between two reads of one
   slot by another key.
7. Last word written before wake-up (message fault 3, pipeline fault 4).
   Fill a filter partition while other keys keep that filter bank busy, so
   that the write of the last word waits the full four cycles. A key parked
   on the fill must read the new word.
8. Failed fetch keeps its ID (message fault 2). With all eight fetch entries
   busy, return SLVERR on beat 5 of a key burst and on beat 0 of the pointer
   burst of another block. No AR may reuse either ID before the final beat
   of its pointer burst, STRAY_BEAT must stay clear, and every key waiting on
   either block must end with ``res_error``.
9. Join on a failing fetch (message fault 5, pipeline faults 5 and 7). A
   second key joins a fetch after its error beat has been accepted and
   before its final beat. It must end with ``res_error`` and must not wait
   for another fetch.
10. Identical apply (message fault 4). Warm the caches of run slot 1,
    rewrite its DRAM region, and apply the same descriptor. Every later
    lookup of that run must return the new data.
