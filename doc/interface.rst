Interface
=========

``ipe`` looks up 16-byte keys in up to eight sorted runs held in DRAM and
returns each key's 32-bit flash page pointer. Requests arrive on a
valid/ready stream, results leave on another, cache fills come over an AXI4
read master, and run descriptors are written over an 8-bit register ring.
This chapter gives everything that can be seen at the ports and in the ring
registers, in enough detail to verify the block from it.

Ports
-----

All ports except the ring and ``ring_rst_n`` are on ``core_clk``. Every
output comes from a flip-flop, except the constants ``axi_arsize`` and
``axi_arburst`` and, before the chains are stitched, ``scan_out``. A
transfer on a valid/ready pair happens on a rising edge where both are high.

======================= ===== ======= ==================================================
Port                    Dir   Width   Function
======================= ===== ======= ==================================================
``core_clk``            in    1       Core clock, 900 MHz
``core_rst_n``          in    1       Core reset, active low, asynchronous at the pin
``ring_clk``            in    1       Ring clock, 100 MHz, asynchronous to ``core_clk``
``ring_rst_n``          in    1       Ring reset, active low, asynchronous at the pin
``req_valid``           in    1       Request valid
``req_ready``           out   1       Request ready
``req_key``             in    128     Key, an unsigned number
``req_tag``             in    16      Tag, returned with the result
``res_valid``           out   1       Result valid
``res_ready``           in    1       Result ready
``res_tag``             out   16      Tag of the request
``res_found``           out   1       The key was found
``res_error``           out   1       The lookup met a failed fill or a failed run slot
``res_ptr``             out   32      Pointer when found, otherwise 0
``axi_arvalid``         out   1       AXI read address channel
``axi_arready``         in    1
``axi_arid``            out   3       Fetch entry number
``axi_araddr``          out   40      Byte address
``axi_arlen``           out   8       Beats minus one
``axi_arsize``          out   3       Always 3'b101 (32-byte beats)
``axi_arburst``         out   2       Always 2'b01 (INCR)
``axi_rvalid``          in    1       AXI read data channel
``axi_rready``          out   1
``axi_rid``             in    3
``axi_rdata``           in    256
``axi_rresp``           in    2       2'b00 OKAY; any other value fails the fetch
``axi_rlast``           in    1
``ring_in_valid``       in    1       Ring input, on ``ring_clk``
``ring_in_data``        in    8
``ring_out_valid``      out   1       Ring output, on ``ring_clk``
``ring_out_data``       out   8
``scan_en``             in    1       Scan shift enable, low in functional mode
``scan_in``             in    16      Scan chain inputs
``scan_out``            out   16      Scan chain outputs
======================= ===== ======= ==================================================

Requests and results
--------------------

A request is accepted when ``req_valid`` and ``req_ready`` are both high.
``req_valid`` may fall again before the request is accepted.
``req_ready`` is low in core reset and while an apply is in progress, and
otherwise high while the two-entry request buffer has room. Every accepted
request produces exactly one result with its tag. Results leave in
completion order, which is free. Two requests with the same key, or the same
tag, are two independent lookups, and each gets its own result. Tags are not
interpreted.

The result of a lookup is decided by the runs in the installed order list,
newest first:

1. The fence search picks partition ``p``, the index of the largest of the
   run's 64 fences that is not above the key (0 when the key is below fence
   0), clamped to the run's fence count minus one.
2. The filter word ``h[5:0]`` of partition ``p`` is read, and bits
   ``h[12:6]``, ``h[19:13]``, ``h[26:20]`` and ``h[33:27]`` are tested. If
   any is 0, the next run is tried.
3. Index block ``p`` of the run is searched. If a key in it equals the
   request's key, the result is found with that key's pointer. If several
   entries are equal, any of them may supply the pointer. Otherwise the next
   run is tried.
4. After the last run in the order list the result is not-found
   (``res_found`` 0, ``res_error`` 0, ``res_ptr`` 0).

A lookup ends with ``res_error`` high, ``res_found`` low and ``res_ptr`` 0
when a fill that it needs returns any response other than OKAY, or when it
reaches a run slot whose last fence fetch failed. A lookup that found its
key in a newer run never touches an older one.

The hash ``h`` is the 34-bit H3 hash of the key: bit ``i`` is the parity of
``req_key & ROW[i]`` with the rows listed in the integration notes.

Result port
~~~~~~~~~~~

``res_valid`` and the result fields come from the output register. The
register loads a new result when it is empty or when ``res_ready`` is high
in the same cycle, so a result held with ``res_ready`` high transfers once
per cycle and is never repeated. ``res_valid`` is low in core reset.

AXI read master
---------------

Each of the eight fetch entries uses its own ID. The bursts are:

============================ ========== ===================================== ========
Fetch                        Beats      Address                               ID
============================ ========== ===================================== ========
Filter partition p           32         ``filter_base + 1024 * p``            entry
Index block p, keys          64         ``index_base + 2048 * p``             entry
Index block p, pointers      16         ``index_base + 131072 + 512 * p``     entry
Fences of a run slot         32         ``fence_base``                        entry
============================ ========== ===================================== ========

No burst crosses a 4 KB boundary, because every base is 4 KB aligned. The
key burst of an index block is issued before its pointer burst, on the same
ID. Data beats of one ID must return in order, and beats of different IDs
may interleave. ``axi_arvalid`` stays high with stable fields until
``axi_arready``. ``axi_rready`` may be low for any number of cycles.

The engine counts the beats of each burst and does not use ``axi_rlast``,
so the interconnect must return exactly ``axi_arlen + 1`` beats for every
address. A beat with ``axi_rresp`` other than OKAY marks its fetch failed. The
remaining beats of that fetch are accepted and dropped. The entry and its ID
are reused only after the last beat of the fetch's last burst. A beat
whose ID has no burst outstanding is accepted, dropped, and sets the
STRAY_BEAT status bit. This includes a beat that arrives on the ID of an
index fetch after its key burst and before its pointer address is accepted.

``axi_arvalid`` and ``axi_rready`` are low in core reset. Outstanding reads
are not tracked across a core reset, so the interconnect port must be held
in reset from the cycle these ports go quiet (see Resets) until the core
reset ends.

DRAM layout
-----------

Bytes are little-endian: bit ``i`` of a 256-bit beat is bit ``i mod 8`` of
byte ``i / 8``, and the beat at byte address ``a`` holds bytes ``a`` to
``a + 31``.

* Fences: fence ``i`` (0 to 63) is the 16-byte key at ``fence_base + 16 i``.
  The 64 fences are sorted ascending. A run with fewer than 64 fences
  repeats its last fence up to fence 63, and its descriptor carries the true
  count.
* Filter partition ``p``: 64 words of 16 bytes at ``filter_base + 1024 p``.
  Word ``w`` is at ``filter_base + 1024 p + 16 w``, and its bit ``b`` is bit
  ``b`` of that 128-bit little-endian value.
* Index block ``p``: 128 keys at ``index_base + 2048 p + 16 e``, sorted
  ascending, and their pointers at ``index_base + 131072 + 512 p + 4 e``. A
  block with fewer than 128 keys repeats its last key and pointer.

Ring
----

The ring carries frames of four bytes, sent on consecutive ``ring_clk``
cycles with ``ring_in_valid`` high. A cycle with ``ring_in_valid`` low ends
any partial frame, and the next valid byte starts a new frame. A write takes
effect with byte 3, so a write frame that ends earlier changes nothing. The
node forwards every byte one ``ring_clk`` cycle later on ``ring_out_valid``
and ``ring_out_data``.

====== =================================================================
Byte   Content
====== =================================================================
0      Node address. The node answers frames whose address equals its
       ``RING_NODE`` parameter (8'h01 by default) and forwards all others
       unchanged.
1      Bit 7 set for a write, bits 6:0 the register address
2      Write data. In an answered read the node replaces it with the
       register value, which is 8'h00 for APPLY, STATUS_CLEAR and an
       unknown address.
3      Response. In an answered frame the node replaces it with 8'h01 for
       an accepted access, 8'h03 for a refused write, and 8'h05 for an
       unknown address.
====== =================================================================

The node forwards nothing while ring reset is in effect.

Ring registers
~~~~~~~~~~~~~~

All registers are eight bits. Staging registers read back what was written to
their fields, and every bit outside a field reads as 0.

=========== ================== ===================================================================
Address     Name               Function
=========== ================== ===================================================================
0x00-0x07   ORDER0-ORDER7      Bits 2:0, run slot at order position n, newest first
0x08        ORDER_COUNT        Bits 3:0, number of valid order positions, 0 to 8
0x09        DESC_SLOT          Bits 2:0 run slot of the descriptor, bit 7 DESC_VALID: the apply
                               carries a descriptor
0x0A        FENCE_COUNT        Bits 6:0, the run's fence count, 1 to 64
0x10-0x13   FENCE_BASE         Address bits 19:12, 27:20, 35:28, 39:36 (bits 3:0 of 0x13)
0x14-0x17   FILTER_BASE        The same layout
0x18-0x1B   INDEX_BASE         The same layout
0x20        APPLY              Any write starts an apply
0x21        STATUS             Read only: bit 0 APPLY_BUSY, bit 1 CORE_RESET, bit 2 REFUSED,
                               bit 3 FENCE_FAIL, bit 4 STRAY_BEAT, bit 5 INSTALL_BUSY
                               (release 1.1). A write is refused.
0x22        STATUS_CLEAR       A write of 1 clears the matching sticky bit 2, 3 or 4
=========== ================== ===================================================================

APPLY_BUSY is set from the APPLY write until the core has copied the
staging registers. When INSTALL_BUSY is clear at the APPLY write,
APPLY_BUSY reads clear within six ``ring_clk`` cycles after byte 3 of the
APPLY frame. While it is set, writes to the staging registers and to
APPLY are refused: they do not change anything, the response byte is
8'h03, and the sticky REFUSED bit is set. APPLY is also refused while
CORE_RESET is set. CORE_RESET follows the core domain's reset state.
FENCE_FAIL is set when the fence fetch of an apply fails, and STRAY_BEAT
when a stray AXI beat is dropped. STRAY_BEAT is set within 160 ``core_clk``
cycles and four ``ring_clk`` cycles after the stray beat is accepted. A core
reset may lose a FENCE_FAIL or STRAY_BEAT event of the last 160 ``core_clk``
cycles and two ``ring_clk`` cycles before ``core_rst_n`` falls, and a stray
beat accepted on the first three edges after it.

INSTALL_BUSY (release 1.1) is set by an accepted APPLY write and clears when
the core has installed that apply: the order list is in force and, for an
apply with a descriptor, its fence fetch has ended. A STATUS read that shows
INSTALL_BUSY clear after an apply therefore shows FENCE_FAIL final for that
apply. After a back-to-back apply the bit clears only once the last accepted
apply is installed. APPLY_BUSY can already read clear in the first STATUS
frame after an APPLY write, since the acknowledge may return within two
``ring_clk`` cycles, but INSTALL_BUSY is then still set.

The install crosses to the ring as a toggle of its own (see Install
latency). The ring node shows INSTALL_BUSY clear only when the install
toggle equals an acknowledge that has itself been stable for two ``ring_clk``
cycles. An install toggle that is still crossing behind a newer acknowledge
is therefore never taken as the install of the newer apply. While CORE_RESET
is set, INSTALL_BUSY reads 0.

Install latency
~~~~~~~~~~~~~~~

The core raises its install toggle one ``core_clk`` cycle after the install,
but never while a FENCE_FAIL or STRAY_BEAT event toggle is being held for the
ring (32 ``core_clk`` cycles from each event) or a FENCE_FAIL event waits to
be sent. The FENCE_FAIL toggle of a failed fence fetch is raised in the cycle
of the install, or when the hold of an earlier event ends, and the install
toggle follows it by at least 32 cycles (35.6 ns), more than three
``ring_clk`` periods. FENCE_FAIL is therefore set in the ring at least one
``ring_clk`` cycle before INSTALL_BUSY can read clear.

=============================================== ============================
Install of the apply                            INSTALL_BUSY reads clear
=============================================== ============================
No FENCE_FAIL or STRAY_BEAT event in the 32     Within three ``ring_clk``
``core_clk`` cycles up to and including the     cycles and two ``core_clk``
install                                         cycles of the install
Any other install                               Within 11 ``ring_clk``
                                                cycles of the install (up
                                                to 64 ``core_clk`` cycles of
                                                event hold, then the
                                                synchronizer)
Install within two ``ring_clk`` cycles of the   Not before the acknowledge
copy                                            has been stable for two
                                                ``ring_clk`` cycles
=============================================== ============================

A frame's STATUS value is taken when its byte 2 passes the node, so a read
shows the bit as it stood at that edge. The bounds count from the core's
clock edge of the install to the ring edge that takes the value, and
include the wire of the crossing, which the constraints bound to 500 ps.

After a ring reset, FENCE_FAIL can report the fence fetch of an apply that
the core copied before the reset and installs after it. Firmware that needs
FENCE_FAIL for its own apply first applies an order list alone after the
ring reset, waits for INSTALL_BUSY to clear and clears FENCE_FAIL. The
earlier apply's FENCE_FAIL is set by then, because the core copies the
order list only after that install.

Apply
~~~~~

An apply installs the staged order list and, when DESC_VALID is set, the
staged descriptor in run slot DESC_SLOT. The core copies the staging
registers in the cycle it sees the apply and then clears APPLY_BUSY. It
copies a new apply only after the previous one has been installed, so two
applies sent back to back take effect in order.

After copying, the core stops accepting requests, lets every lookup in
flight finish against the old runs, and waits for every fill to end. If the
apply carries a descriptor it then drops every cached filter partition and
index block of that run slot, whether or not the descriptor changed, and
fetches the slot's fences. It then installs the order list and resumes.
Every request accepted before the apply sees the old runs and every request
accepted after it sees the new runs.

If the fence fetch fails, FENCE_FAIL is set and the run slot is marked
failed. It stays in the order list, and every lookup that reaches it ends
with ``res_error`` until a later apply loads that slot without error.

Resets
------

Each reset pin is synchronized in its own domain, and every register then
resets synchronously.

============================ ==================================================
Event                        Effect
============================ ==================================================
``core_rst_n`` falls         From the fourth rising edge of ``core_clk`` after
                             the fall, ``req_ready``, ``res_valid``,
                             ``axi_arvalid`` and ``axi_rready`` are low. A
                             transfer may still complete on the first three
                             edges. Every lookup in flight is dropped without
                             a result, the run table is emptied (order count
                             0, every descriptor at base 0 with one fence) and
                             both caches are invalidated. CORE_RESET is
                             set in the ring status, APPLY is refused, and an
                             apply not yet copied by the core is cancelled.
                             An apply already copied is abandoned without its
                             install. INSTALL_BUSY reads 0 from the cycle
                             CORE_RESET is set, and stays 0 after the reset
                             until the next accepted APPLY, whether or not the
                             last apply had been copied.
``core_rst_n`` rises         ``req_ready`` and ``axi_rready`` are first high
                             at the fourth rising edge of ``core_clk`` after
                             the rise, where the core can accept a request
                             again. With an empty order list every lookup is
                             not-found. A slot named in an order list before
                             a descriptor is applied to it searches partition
                             0 and index block 0 at address 0, so it finds
                             only keys stored there.
``ring_rst_n`` falls         From the fourth rising edge of ``ring_clk`` after
                             the fall the node forwards nothing. The staging
                             registers and the sticky status bits reset to
                             0. The core keeps its run table and caches,
                             lookups go on, and an apply already copied by
                             the core completes. An apply not yet copied is
                             dropped. INSTALL_BUSY resets to 0
                             in every phase of an install. The core clears its
                             apply and install toggles while it sees the ring
                             reset, so an install that completes later leaves
                             them unchanged and can neither set nor clear
                             INSTALL_BUSY. An APPLY accepted after the reset
                             is copied once that install is done, and
                             INSTALL_BUSY then clears at its own install.
``ring_rst_n`` rises         From the third rising edge of ``ring_clk`` after
                             the rise the node forwards frames again. The
                             first valid byte taken on or after that edge
                             starts a frame.
============================ ==================================================

Each reset pin must be held low for at least five ``ring_clk`` periods
(50 ns) with both clocks running. This covers the two-flop synchronizer of
the pin's own domain, the synchronizer of the reset state in the other
domain, and the cycle in which that domain clears its side of the apply
handshake.

Scan
----

``scan_en`` high shifts the sixteen chains, ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 14 hold the core domain and chain 15 the ring
domain. In functional mode ``scan_en`` must be low, and ``scan_out`` shows
the last flip-flop of each chain, which has no functional meaning. In the
RTL, before the chains are stitched, ``scan_out`` is low.

Order and collisions
--------------------

=============================================== =====================================================
Case                                            Outcome
=============================================== =====================================================
Same key requested twice, both in flight         Two lookups, two results with their own tags, in
                                                 either order
Two keys miss on the same filter partition or    One fetch, one cache slot; the second key waits for
index block                                      the first key's fill
A key misses on a fetch that has already failed  It ends with ``res_error`` when the fetch ends
Apply during traffic                             Requests accepted before the apply use the old runs,
                                                 later ones the new runs
Refill write and search read on one bank         The read goes first; a write that has waited four
                                                 cycles takes the next bank cycle
Ring write to staging during an apply            Refused, REFUSED set, nothing changes
Two applies back to back                         Installed in order. INSTALL_BUSY stays set until
                                                 the second is installed
APPLY refused (APPLY_BUSY or CORE_RESET set)     INSTALL_BUSY unchanged
STATUS read in the frame right after an APPLY    INSTALL_BUSY set when at most one idle cycle
write                                            separates the frames. A read can't pass the node in
                                                 the cycle of the APPLY write, because frames pass
                                                 one at a time. APPLY_BUSY may already be clear
Core reset with an apply copied, or not yet      INSTALL_BUSY 0 from the cycle CORE_RESET is set
copied                                           and after the reset, and the apply is not installed
Ring reset in any phase of an install            INSTALL_BUSY 0 after the reset, the copied apply
                                                 still completes, and its late install changes
                                                 nothing in the ring
=============================================== =====================================================
