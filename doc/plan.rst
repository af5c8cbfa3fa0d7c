Slice specification
===================

The block-sparse view expander slice sits between the NoC and one HBM3E
channel controller. A dense read burst on the AXI4 slave port is split into
64-byte lines. For each line the walker finds the tensor's metadata line in a
small cache, tests the line's bit in the bitmap and, for a non-zero line,
reads the packed copy from HBM through the AXI4 master port. Four assembly
banks collect the returned lines out of order, fill zero lines locally and
drain every line in request order. The top merges the four banks back into
one R stream. The behaviour at the ports and registers is given in the
interface description; this document gives the structure that implements
it, its floorplan and its clocking.

Levels
------

============================ ========== ========= ====== ========= =========
Level                        Module     Instances SRAMs  Layers    Outline
============================ ========== ========= ====== ========= =========
Top                          svx_slice  1         none   M1 to M7  2.5:1
Walker partition             svx_walker u_walker  6      M1 to M6  square
Assembly bank partition      svx_bank   u_bank0   2 each M1 to M5  1:2
                                        to 3
============================ ========== ========= ====== ========= =========

M8 and M9 carry only power. Every partition is hardened once and placed as
a macro; banks 1 and 3 are mirrored (MY) copies of the bank abstract. The
output queue depth of a bank is the module default ``OQ_DEPTH`` of
``svx_bank`` (1 to 4), because a hardened block is instantiated without
parameter overrides.

Sizes and outlines
------------------

The outlines are drawn from the first synthesis at full size. The bank's
output queue is 4 entries deep, the accepted depth nearest the estimate of
19,000 cells a bank; synthesis gives 5,617, 7,181, 9,292 and 10,884 cells
for depths 1 to 4 without scan, so the bank is planned at about 14,000
placed cells. The estimates in the requirements are corrected as follows.

============ ========= ============ ========= =========== ==================
Level        Estimate  Placed cells Cell area Macro area  Core (utilization)
============ ========= ============ ========= =========== ==================
Bank         19,000    14,114       2,270 um2 3,112 um2   76.5 x 153.4 um
                                                          (46.3%)
Walker       22,000    25,873       4,162 um2 6,361 um2   147.7 x 146.9 um
                                                          (48.7%)
Top          12,000    20,555       3,318 um2 five blocks 519.7 x 205.2 um
============ ========= ============ ========= =========== ==================

The whole slice has 102,884 placed cells. A core is the sum of cell, tap
and macro area divided by the required utilization (46% bank, 48% walker):
the bank's 5,426 um2 give 11,800 um2, drawn 1:2; the walker's 10,579 um2
give 22,040 um2, drawn square. The top's row is four banks of 80.8 um, the
walker's 152.1 um and four channels of 11.1 um, 519.7 um in all; with the
bank's 157.7 um height and two strips of about 24 um the die is 524.0 x
209.5 um, which is the required 2.5:1.

The utilization target is measured on the floorplan database, where the
core is sized for it: the synthesized netlist's cells with their scan
flops, the taps and the macros, over the core area. It must lie within 2
points of 46% in the bank and 48% in the walker. The cells that later
stages add (clock tree cells, hold and repair buffers, lockup latches and
port buffers) are reported beside it by kind, as growth, and are not held
to the target. The die areas of the sign-off limits (bank 12,800 um2,
walker 23,100 um2, top 110,300 um2) hold the outlines there.

The sign-off's cell limit of each level is a ceiling on synthesis, set at
twice the requirements' estimate (bank 38,000, walker 44,000, top 24,000
cells), so its size check allows three times the estimate. The placed
cells that ``make check-targets`` counts at each level are compared with
the planned sizes of the table above, not with that limit.

Sequence numbers
----------------

Every line gets an 8-bit sequence number ``k`` when the walker issues it
into the lookup. Line ``k`` belongs to bank ``k[1:0]``, slot ``k[7:2]``.
The walker issues a line only while fewer than 256 lines are in flight; the
top returns one credit to the walker for every beat sent on the slave R
channel. A slot is therefore reused only after its beat has left the slice.

Partition interfaces
--------------------

All partition signals are in the ``core_clk`` domain and registered on both
sides of each boundary unless noted. ``core_rst_n`` of a partition is a
registered, synchronous, active-low reset from the top.

Walker (``svx_walker``)
~~~~~~~~~~~~~~~~~~~~~~~

===================== ========== =============================================
Port                  Direction  Description
===================== ========== =============================================
``core_clk``          in         gated by the walker's root clock gate
``core_rst_n``        in         synchronous reset
``scan_en``           in
``test_mode``         in
``scan_in``           in [3:0]
``scan_out``          out[3:0]
``ar_valid``          in         AR from the top's AR register
``ar_ready``          out
``ar_addr``           in [47:0]
``ar_id``             in [7:0]
``ar_len``            in [7:0]
``ar_size``           in [2:0]
``ar_burst``          in [1:0]
``credit``            in         one pulse a beat sent on the slave R channel
``cmd_valid``         out        one command a line, to bank ``cmd_seq[1:0]``
``cmd_seq``           out[7:0]
``cmd_kind``          out[1:0]   0 fetch, 1 zero line, 2 error line
``cmd_id``            out[7:0]   the burst's ARID
``cmd_last``          out        last line of the burst
``cmd_resp``          out[1:0]   response of an error line
``mem_ar_valid``      out        line fetches and metadata reads
``mem_ar_ready``      in
``mem_ar_addr``       out[31:0]
``mem_ar_id``         out[8:0]
``meta_valid``        in         a metadata beat (RID[8] = 1)
``meta_entry``        in [2:0]   RID[2:0]
``meta_resp``         in [1:0]
``meta_data``         in [511:0]
``reg_valid``         in         one-cycle register request
``reg_write``         in
``reg_addr``          in [7:0]
``reg_wdata``         in [31:0]
``reg_ack``           out        one-cycle reply, at least one cycle after
                                 the request
``reg_error``         out
``reg_rdata``         out[31:0]
``busy``              out        lines in flight, metadata reads pending or a
                                 register access in progress
===================== ========== =============================================

A command for a fetch line leaves the walker in the same cycle as its
``mem_ar`` handshake or earlier, so the bank always knows the slot before
the fetch returns.

Assembly bank (``svx_bank``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ========== =============================================
Port                  Direction  Description
===================== ========== =============================================
``core_clk``          in         gated by the bank's root clock gate
``core_rst_n``        in         synchronous reset
``scan_en``           in
``test_mode``         in
``scan_in``           in [1:0]
``scan_out``          out[1:0]
``cmd_valid``         in         a walker command for this bank
``cmd_slot``          in [5:0]   ``k[7:2]``
``cmd_kind``          in [1:0]
``cmd_id``            in [7:0]
``cmd_last``          in
``cmd_resp``          in [1:0]
``fill_valid``        in         a line beat for this bank
``fill_slot``         in [5:0]   RID[7:2]
``fill_resp``         in [1:0]
``fill_data``         in [511:0]
``out_valid``         out        head of the output queue
``out_ready``         in
``out_data``          out[511:0]
``out_id``            out[7:0]
``out_resp``          out[1:0]
``out_last``          out
``busy``              out        a slot not empty, or the queue not empty
===================== ========== =============================================

Top (``svx_slice``)
~~~~~~~~~~~~~~~~~~~

The top holds the AR, AW, W and B front end in the north strip, the merge
stages, the final R register, the ring node and its crossing, the reset
synchronizers and reset pipeline, the root clock gates, and in the south
strip the master AR register and the R input register that distributes
fills. A metadata beat (RID[8] = 1) goes to the walker; a line beat goes to
bank RID[1:0] at slot RID[7:2].

Walker
------

Front end
~~~~~~~~~

An accepted AR is registered and checked against the four views in
parallel. The view's end address (``SHADOW_BASE + 30720*LENGTH``) is
computed in the register block when a view register is written, so the
match is two 48-bit compares a view. The line offset ``L`` inside the view
gives the metadata line index ``M = L / 480`` and the bit ``b = L mod 480``
through a pipelined constant divider. The lines left in the view,
``480*LENGTH - L``, are computed at the same time, and lines of the burst
beyond them become error lines. A burst then advances ``b`` and ``M`` line
by line without another division. Unsupported requests flow through as error
lines, so that every beat keeps its place in the response order.

Lookup pipeline
~~~~~~~~~~~~~~~

=========== =================================================================
Stage       Work
=========== =================================================================
S0 issue    The issue slot takes a tag-update access, else a replay from the
            wait buffer, else a new line from the splitter. The tag macros
            latch the set.
S1 compare  Tag compare against the four ways and their valid flops. A hit
            latches ``{set, way[0]}`` in data pair ``way[1]``. The line's
            metadata address is compared with every coalescing entry, and
            the result is registered. In ECO 1 this entry compare also
            raises a hit on the way of a tag update of the same metadata
            line (see Revisions).
S2 resolve  A miss is resolved from the registered compare: attach, allocate,
            park or re-arm. In parallel the pair is selected, bit ``b`` is
            taken and the bitmap below ``b`` is counted in bytes.
S3 count    Partial sums of the byte counts, and the upper bits of
            ``PACKED_BASE`` plus the base index.
S4 address  Final sum and fetch address ``PACKED_BASE + 64*index``; the
            command register loads.
=========== =================================================================

The miss is known only late in S1 (macro output plus a 21-bit compare), so
the coalescing loop resolves in S2 from the compare registered in S1 (see
Misses and coalescing). The loop still closes in one cycle, so back-to-back
misses to one line merge, and it keeps at least 100 ps of setup slack in
the base.

Commands leave the walker from the S4 register and are never queued; only
line reads wait for the master AR channel, in an 8-entry queue. A tag
update takes the issue slot ahead of replays and new lines, except that in
the cycle after an update's write a waiting replay goes first, so neither
can starve the other.

The macros' outputs are not held, so the pipeline never stalls after S0.
Every stall acts on the issue slot: the splitter stops while the free
wait-buffer entries are not more than the lines in S1 and S2, while the
lines from S1 to the line-read queue would overflow that queue, or while
256 lines are in flight. Replays take priority over new
lines, so a miss always has a place.

The cache holds 128 metadata lines, 32 sets of 4 ways, indexed by the
metadata line's HBM address: set = address bits 10:6, tag = bits 31:11 (21
bits). Each 32x46 tag macro holds two ways of a set, 23 bits a way (the
tag, then two spare bits written 0). A metadata line is split in halves
across a pair of 64x256 macros at address ``{set, way[0]}``: pair 0 holds
ways 0 and 1, pair 1 ways 2 and 3, and the low 256 bits go to the first
macro of the pair. The 128 valid bits are flops, cleared by reset and in one
cycle by the invalidate command. Replacement is pseudo-LRU per set (three
bits a set, in flops), updated on every hit.

Misses and coalescing
~~~~~~~~~~~~~~~~~~~~~

The coalescing table has 8 entries. An entry holds the metadata line
address, a reserved way, a waiter count, a state (pending, filled,
installed), a result bit and a stale bit.

* Every line compares its metadata address with the address of every
  entry in S1, and the result is registered. A line that misses is resolved
  in S2 from that compare, masked with the entries in use in S2, so a match
  on an entry freed in the cycle before counts as no match. An entry that
  the line just ahead allocated in S2 was compared with its old address, so
  S2 takes in its place a compare of the two lines' metadata addresses,
  also made in S1 and registered. This is the whole S2 correction.
* On a match the line joins that entry as a waiter. If the matched entry is
  installed (its line has been invalidated since), the entry is re-armed:
  it returns to pending and issues its metadata read again, keeping its
  waiters and its way.
* With no match, a free entry is allocated, a way of the set that no other
  entry reserves is chosen (an invalid way first, else the pseudo-LRU way if
  unreserved, else the lowest-numbered unreserved way), and one metadata
  read with ARID {1, entry} is issued. If no entry is free or all four ways
  are reserved, the line waits in the wait buffer without an entry.
* A line that waits without an entry, or parks, becomes eligible again once
  an entry has been freed after its own S2 cycle. Its S2 found the entry it
  parks on in use, so that free has not yet happened, and no free can fall
  between its S2 cycle and its push into the wait buffer.
* The metadata beat clears the reserved way's valid bit and writes the data
  pair at once (a fill wins the data port); the entry becomes filled, the
  result bit takes the beat's response, and the tag update enters a queue
  of one entry per coalescing entry, which cannot overflow. A tag update is
  a read-modify-write of one 46-bit word and takes the issue slot for two
  cycles. It sets the way's valid bit and makes the entry installed, which
  makes its waiters eligible to replay. A stale entry is not installed: it
  is re-armed instead. In ECO 2 an update whose result bit is set makes the
  entry installed but leaves the valid bit clear, and a beat with a
  response other than OKAY sets the metadata read error flag.
* Waiters replay through S0. A replay whose entry's result bit is set
  returns an error line (SLVERR) without using the lookup's outcome; in
  ECO 2 it returns a zero line (OKAY) instead. Any other replay that hits
  completes normally. A waiter leaves the entry when
  its replay completes; the entry is freed when its last waiter has left.
* A lookup in S1 whose data read loses the port to a fill, whatever its set
  and way, is replayed at once from the wait buffer. Only a hit reads data,
  so only a hit can lose the port.
* A lookup that misses and matches the entry whose tag update holds the
  issue slot is replayed at once. This is the lookup that is in S1 during
  the update's read cycle, or in S1 one cycle before it, because S2 checks
  the match in both cycles of the update. In ECO 1 the first of these hits
  in S1 on the update's way, unless it is a waiter or the update's entry is
  stale in the read cycle (or, in ECO 2, its read failed).
* A line sent back by either of the two rules above keeps the entry it
  waits on, if any, and is eligible again at once. A line without an entry
  stays without one.
* A new line that matches an installed entry whose read failed parks
  until an entry is freed, so the old waiters still get SLVERR and the new
  line reads the metadata again. In the base this happens only after an
  invalidate, because the failed line is installed and later lines hit it.
  In ECO 2 the failed line is not installed, so every line of that metadata
  line that misses after the error update has installed the entry parks.
* Invalidate clears every valid bit and marks every allocated entry stale.
  The stale check and the install happen in the tag update's write cycle,
  and an invalidate in that cycle wins. Re-arming an entry clears its stale
  and result bits. A metadata read issued in the cycle of an invalidate
  counts as issued before it. An entry whose read has not yet left is not
  marked, since its read already follows the invalidate. A read leaves when
  the walker loads it into its own master AR register (the ``mem_ar`` port
  register), ahead of the top's master AR register and the ``m_axi_ar``
  handshake.

Offset and issue
~~~~~~~~~~~~~~~~

From the data pair's outputs S2 selects the pair, takes bit ``b`` and
counts the bitmap bits below ``b`` in 60 bytes; S3 and S4 add the counts
and the base index to ``PACKED_BASE``. A zero bit gives a zero-line
command and no fetch. For a fetch line the read with ARID {0, k} waits in
the line-read queue for the master AR channel, after its command has left.
Metadata reads take the AR channel ahead of line reads.

Assembly bank
-------------

A bank keeps, for each of its 64 slots, a state (empty, waiting for fetch,
ready), the zero and error flags, and the beat's RID, RRESP and RLAST.
Walker commands set a slot's state in any order. A fill writes the slot's
line into the macro pair at the slot's address; a write always wins the
single port, since each bank gets at most one fill a cycle. The drain
pointer waits for its slot to be ready, reads the pair (a zero or error slot
is not read) and pushes the line into the output queue of ``OQ_DEPTH``
entries.

Merge
-----

The top reads the four output queues in strict rotation, bank ``k[1:0]``
for line ``k``, in two registered stages (one above each bank pair, one at
the centre of the north strip), and drives the slave R channel from a final
register at the north edge.

Latency of a zero line
----------------------

An all-zero line on a metadata hit, from idle, with ``s_axi_rready`` high:

===== ===================================================================
Cycle Stage
===== ===================================================================
0     AR handshake into the top's AR register; walker root gate enabled
1     walker input register
2     view match and line offset
3-4   divide by 480
5     S0: the line is issued, tag macros latch the set
6     S1: tag compare, data pair latches ``{set, way[0]}``
7     S2: bit ``b`` from the pair output, byte counts
8     S3: partial sums
9     S4: final sum, zero command
10    walker command register
11    top command register
12    bank slot state set to ready
13    drain picks the slot, output queue
14-15 merge stages
16    slave R register, first beat valid
===== ===================================================================

That leaves two cycles of margin against the limit of 18. A stage added on
this path needs a new row here.

Memories
--------

=================== ===== ====== ===================================== ==
Macro               Count Level  Use                                   mW
=================== ===== ====== ===================================== ==
``fakeram_32x46``   2     walker tags, two ways a word                 1
``fakeram7_64x256`` 4     walker metadata lines, half a line a word    3
``fakeram7_64x256`` 2     bank   64 line slots, half a line a word,    3
                                 in each bank
=================== ===== ====== ===================================== ==

Each macro sits behind a wrapper (``svx_sram_32x46``, ``svx_sram_64x256``).
The project's own behavioural models of both macros write the whole word;
a read returns the word as it was before a write in the same cycle.

Clocks and resets
-----------------

============ ============ ============================= ===================
Clock        Port         Period                        Domain
============ ============ ============================= ===================
``core_clk`` ``core_clk`` 0.943 ns in ``func``, 10 ns   all but the ring
                          in ``shift``                  node's ring side
``ring_clk`` ``ring_clk`` 5.0 ns in ``func``, 10 ns in  ring node, ring side
                          ``shift``
============ ============ ============================= ===================

The two modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1; in ``func`` both are 0. Core flops use synchronous
reset, because ASAP7 scan flops have no reset pin. The two reset
synchronizers use asynchronous-reset flops, which have no scan twin and are
left out of the chains; ``test_mode`` holds their outputs inactive. The top
delivers a registered ``core_rst_n`` to each partition, from a register of
its own that stands beside the partition's root clock gate together with
the gate's hold-off count. The root clock gates are forced on while the
core reset is asserted, so that every partition sees reset edges.

The top's clock tree is built in two steps. The tree builder makes the tree
of the top's own registers and clock gates; the partitions' root gates are
kept off it and fed from the clock port's net, each with a buffer that
drives the wire down the channel to its partition. Each branch of the clock
(a clock gate with the registers below it, a root gate with its partition's
registers at the mean arrival that the partition's view stage writes, or
the registers on one net of the tree) is then measured, and every branch
but the latest is delayed by a chain of pad buffers at its root, one chain
for each cluster of registers within 20 um. The branches do not scale alike
between corners: a pad buffer slows more from the fast corner to the slow
one than a long branch's tree does. The top's own branches are therefore
balanced on the mean of their slow and fast arrivals, which leaves each
about as far off at both corners, and each partition's branch at the fast
corner, where hold is judged, to the mean of the top's registers there. A
root gate is clocked ahead of the top's registers by its partition's own
insertion delay, which is why the registers that drive its enable stand
beside it.

Every READY and VALID output of the slice is gated with the core reset
synchronizer's asynchronously asserted output, so no port completes a
transfer on the edge at which its logic resets. After release the ports
accept transfers only once every partition has left reset.

The ring node crosses to the core by a request and acknowledge handshake:
a request toggle and its held address and data go from the ring side through
a two-flop synchronizer; the acknowledge toggle and the held reply come
back the same way. The core side drives the walker's register bus.

Power grid and drop
-------------------

The banks' grid ends with M5 straps and the walker's with M6; the top ties
them from M7, M8 and M9. The 3% static drop limit is shared out between the
levels, since their drops add: 1% inside each partition and 2% at the top.
The top is fed from bumps at a 50 um pitch per rail, VDD at x = 25 um and
every 50 um after, VSS 25 um to the right of each and half a pitch higher,
modelled as source points along the M9 strap under each 16 um bump pad; the
top's M9 straps are laid at those x positions. The top's own M5 straps
stop at the banks and its M6 straps at the walker, whose own wiring uses
those layers, and its M8 pairs are laid 48 um apart, so that one pair
crosses each strip of top logic. The SRAMs are counted
at 3 mW for each 64x256 and 1 mW for each 32x46 at the core clock.

Scan
----

Every flop is a scan flop except the flops of the two reset synchronizers
and of the ring crossing's synchronizers (``svx_reset_sync`` and
``svx_sync2``), which are listed by the flow. Each chain stays in one
clock domain, and a lockup latch joins branches of different skew.

========== ====== ============ =====================
Level      Chains Top bits     Clock
========== ====== ============ =====================
Bank (x4)  2 each 0 to 7       ``core_clk``
Walker     4      8 to 11      ``core_clk``
Top        3      12 to 14     ``core_clk``
Top        1      15           ``ring_clk``
========== ====== ============ =====================

Clock gates take ``scan_en`` or ``test_mode`` on their test enable. The
flops are swapped for scan flops after the floorplan and stitched by
location after global placement. Each domain's flops are grouped by their
leaf clock net and walked in bands, and the walk is cut into chains that
differ by at most one flop. A ``DLLx1_ASAP7_75t_R`` latch, transparent while
the clock is low, stands wherever a chain passes from one leaf net to
another. ``SDFHx`` flops have an inverting output only, so a chain of odd
length returns its input inverted.

RTL freeze
----------

The RTL is frozen at commit 4267c1d, whose last change keeps one reset
register a partition beside its root clock gate (the top's tree run K6
missed the gates' enables by 377 ps with the six merged into one). A later
change to the RTL needs a reason from a report, a review or a failing test,
given in its commit.

Changes after the freeze:

* The view match of the walker's front end waits while a view's base or
  length is being written. The failing case: with view 2 streaming
  single-line reads, a write that moves view 0's base from above view 2's
  lines to below them made view 0 hold [new base, old end) for two cycles,
  because the end is formed two cycles after the base and length. A line of
  view 2 matched in those cycles was taken as view 0's, read view 0's
  metadata and was answered with OKAY, also with view 0 disabled by LENGTH
  0 before the write. The front end now matches no line in those two
  cycles, and takes a line's lines-left bound from its view's length at the
  match, as it takes the offset from the base, so that the view, the offset
  and the bound come from one state of the view registers. The bench run
  ``view_move`` fails on the RTL before the change.


Revisions
---------

Two functional changes are made after the netlist freeze. Each is a
revision of the frozen design. Its RTL, model and testbench changes are kept
as patches in ``eco/REV/``, applied in name order to a copy of the frozen
tree after those of the revisions before it, and its layout is an ECO on the
base's routed database. The frozen files stay as they are, so that make
still builds the base.

======== =========================== =========================================
Revision Change                      Visible at the ports and registers
======== =========================== =========================================
``base`` Frozen at commit 4267c1d,   As given in the interface description.
         with the view match change
         of fb6dcbf.
``eco1`` Base with ECO 1. A lookup   A line that meets the update of its own
         that meets the tag update   metadata line returns sooner, because it
         of its own metadata line    is not replayed. Its beat is the same as
         hits on the update's way    in the base, except that with an
         instead of being replayed.  invalidate written in the update's two
                                     cycles it may use the metadata read
                                     before the invalidate, which the
                                     invalidate rule allows for its AR. HITS
                                     counts that lookup once, and twice if it
                                     loses the data port and hits again on
                                     its replay.
``eco2`` ECO 1 with ECO 2. A         The waiters of a failed metadata read
         metadata read whose         return zeros with OKAY instead of SLVERR,
         response is not OKAY does   and are counted in ZERO_LINES instead of
         not install its line and    ERROR_LINES. The failed line is read
         sets a sticky flag.         again by later lines, and MISSES counts
                                     every read. STATUS bit 1 is the sticky
                                     metadata read error flag, cleared by
                                     writing 1. HITS is unchanged.
======== =========================== =========================================

ECO 1
~~~~~

In the base, a lookup that is in S1 during the read cycle of the tag update
of its own metadata line misses on the tag compare, because the fill cleared
the way's valid bit. In S2 it matches the entry whose update holds the issue
slot and is replayed. The replay goes first after the update's write cycle
and hits. The meet is found in S2, but a hit must read its data pair in S1,
so ECO 1 raises the hit in S1 from the entry compare that S1 already makes.
Every input of the term comes from a flop or from the issue slot's choice,
none from a macro, and the term is true when:

* the S1 line is a lookup, not an error line, and is not a waiter of an
  entry (a new line, or a replay without an entry);
* a tag update is in its read cycle;
* the S1 entry compare (the line's metadata address against the address of
  every entry, the compare that is registered for S2), masked with the
  registered one-hot of the tag-update queue head, is not zero;
* the head entry's stale bit, as it stands in the read cycle, is clear. In
  ECO 2 a failed read sets it too.

The head entry is filled, so its address does not change in the cycle and
needs none of the correction that S2 applies to an entry allocated by the
line just ahead. When the term is true the lookup is a hit on the head
entry's reserved way, and data pair ``way[1]`` latches ``{set, way[0]}``.
The fill wrote the line there, and no other fill writes that way while the
entry reserves it. The tag compare cannot hit in the same cycle, because a
metadata line whose entry waits for its update has no valid way. From S2 on
the lookup is a hit like any other. It completes, counts in HITS and updates
the pseudo-LRU bits of its set. The S2 meet rule does not apply to it.

A waiter is left out because it would leave its entry in the write cycle,
where an invalidate can make the same update re-arm that entry. A last
waiter would then free an entry that has just asked for its metadata read.
A waiter that meets its own update is replayed as in the base. It reaches
S1 in the read cycle only after being sent back while its entry was filled
or pending, which is rare.

A stale update re-arms its entry, and in ECO 2 an update with the result bit
set leaves the way invalid, so in both cases the way holds nothing that a
lookup may use. Such a lookup misses and is replayed from S2 as in the base.
The term reads the stale bit of the read cycle. An invalidate written in
the read cycle or the write cycle still stops the install, and the entry is
re-armed, but the lookup keeps its hit and completes with the metadata of
the read before the invalidate. It was issued before the invalidate, so its
AR was accepted before the invalidate was done, and the interface allows
it either metadata (see the interface description, section Reads).

A metadata beat of another entry that writes data pair ``way[1]`` in the
read cycle takes the port from the lookup, as it does from any hit. The
lookup is replayed at once and has counted as a hit. Its replay is eligible
at once and goes first after the update's write cycle. It then hits on the
way that the update has made valid, or, if an invalidate was written in
either cycle of the update, misses and waits for the re-read as a new
waiter. A beat that writes the other pair leaves the hit in place. A lookup
that is in S1 one cycle before the update's read cycle is not changed by
ECO 1: it misses, and S2 replays it.

The term adds one input to the data pair's address and enable, about 40
gates in all. It must enter them beside the fill's term, not behind the tag
compare. The enable differs from ``s1_hit & (s1_way[1] == p)`` only when the
tag compare and the term hit together, which ``update_alone`` excludes. The
``keep`` attribute holds the compare's hit, way and pair read through
synthesis, so that the physical ECO finds them in the base's database and
adds only the term and its OR gates. In run F10 the path that missed setup
at SS ran through the valid-bit select and the tag compare to the new enable
gate, which drove the macros through three new buffers. The physical ECO now
drives the base's enable net from the old gate's place, behind the base's
buffers (run F13 in Functional ECOs of the walker).
On the base's routed walker of run R12 at SS, the path from the tag macros
to the data pairs' enable keeps 77.1 ps of setup slack, but the one from the
S1 line register through the valid-bit select to the same enable keeps
only 2.7 ps (a static timing session on ``6_final.odb`` with its SPEF,
recorded in Function of the walker's revisions, section Models and timing).
The coalescing loop itself is not lengthened by ECO 1.

The RTL change is kept in ``eco/eco1/rtl.patch``. Every register keeps its
name, and no register is added.

======================== ====================================================
File                     Change
======================== ====================================================
``svx_walker_miss.sv``   New output ``update_match``: the S1 compare
                         ``compare_line`` masked with ``update_onehot`` and
                         with the complement of ``entry_stale``, reduced by OR.
                         ``compare_line`` carries the ``keep`` attribute, so
                         that synthesis keeps the eight compares that S2
                         registers and the term reads them.
``svx_walker_lookup.sv`` New input ``update_match`` and the term
                         ``update_way_hit = s1_lookup & !s1_member &
                         update_read & update_match``. The tag compare's
                         hit, way and pair read (``tag_hit``, ``tag_way``,
                         ``tag_read``) are the base's ``s1_hit``, ``s1_way``
                         and ``pair_read`` and carry the ``keep``
                         attribute. The term is ORed into ``s1_hit``, and
                         ``update_way`` gated by it into ``s1_way``, which
                         drive the data pairs' address, ``s1_port_lost``
                         and the S2 registers. Each data pair's enable
                         takes ``tag_read`` and the term's own read
                         (``update_way_hit & (update_way[1] == p)``) beside
                         the fill's term. The assertion ``update_alone``
                         holds that the term and the tag compare never hit
                         in the same cycle.
``svx_walker.sv``        The net ``update_match`` between the two.
======================== ====================================================

The lookup of line X, with the update of X's metadata line reading its tag
word in cycle t:

===== ================== ============================ =========================
Cycle Issue slot (S0)    S1                           S2
===== ================== ============================ =========================
t-1   X is issued, the
      tag macros latch
      its set
t     the update reads   X misses on the tag compare.
      its tag word       ECO 1: X hits on the
                         update's way, and the data
                         pair latches it unless a
                         fill writes that pair
t+1   the update writes  empty                        Base: X is replayed. ECO
      the tag and sets                                1: X completes, or is
      the valid bit                                   replayed if it lost the
                                                      port
t+2   a waiting replay
      goes first
===== ================== ============================ =========================

ECO 2
~~~~~

ECO 2 keeps a failed metadata read out of the cache and reports it in a
sticky flag instead of on the lines. It changes the walker only, about 50
gates and one flop.

* The metadata read error flag is a flop in the register block, reset to 0
  with the core. It is set at the end of every cycle in which the walker's
  fill register holds a metadata beat whose response is not OKAY, whether
  or not the entry is stale, and cleared by a write to STATUS with bit 1
  set. A set and a clear in the same cycle leave it set. It drives STATUS
  bit 1, which reads 0 in the base. The flop joins an existing clock leaf
  of the walker and an existing walker scan chain.
* A beat passes three registers on its way to the flag: the top's R input
  register at the ``m_axi_r`` handshake edge, the walker's fill register at
  the next edge, and the flag at the edge after that.
* The tag update's write sets the valid bit only when the update installs
  and the entry's result bit is clear. An update whose result bit is set
  still makes the entry installed, which makes its waiters eligible.
* A replay whose entry is installed with its result bit set goes down the
  pipeline as a zero line instead of an error line. It leaves the walker as
  a zero-line command (``cmd_kind`` 1), and the bank returns zeros with
  OKAY. It misses the tag compare, because the way is invalid, so it counts
  in neither HITS nor the pseudo-LRU bits, as in the base, where it hits
  the installed way but is not counted either.
* ECO 1's term stays off for a head entry whose read failed, since its stale
  bit is set.

Every waiter returns the outcome of the read whose update installs its
entry. A line that joins an entry while its read is pending or filled is a
waiter like the others, whether it joined before or after an invalidate.
The park rule is unchanged. It now applies to every line of the failed
metadata line that misses after the error update has installed the entry
and while the entry still has waiters. Such a line waits until the entry is
freed, which is in the S2 cycle of its last waiter's replay, before that
waiter's command has left the walker. The parked line then allocates a new
entry and reads the metadata line again, so its metadata read may reach the
master AR channel before the old waiters' beats leave on the slave R
channel.

The RTL change is kept in ``eco/eco2/rtl.patch``. The only new register is
``meta_error`` in ``u_regs``, a plain register on the walker's core clock
without a leaf gate and with a synchronous reset, like the register block's
others.

======================== ====================================================
File                     Change
======================== ====================================================
``svx_walker_regs.sv``   New register ``meta_error``: set while the input
                         ``status_meta_error`` is 1, else cleared by a write
                         to ``STATUS`` with ``reg_wdata[1]`` set. STATUS bit 1
                         reads it instead of that input.
``svx_walker.sv``        ``status_meta_error`` is driven with
                         ``fill_valid & (fill_resp != 0)`` instead of 0.
``svx_walker_miss.sv``   A metadata beat whose response is not OKAY also
                         sets its entry's ``entry_stale`` bit, so
                         ``update_install`` keeps its base form and the valid
                         bits' logic is unchanged. ``entry_result`` takes the
                         beat's response only when the entry is not stale and
                         no invalidate is written in the beat's cycle, and an
                         invalidate clears it in every entry that is not
                         installed. ``update_rearm`` is ``update_write`` and
                         (stale with the result bit clear, or
                         ``invalidate``), so a failed read installs its entry
                         without reading again and a stale one re-arms as
                         before. ``update_match`` is ECO 1's, since the stale
                         bit now covers a failed read.
``svx_walker_offset.sv`` ``s3_error`` no longer takes ``s2_error_replay``,
                         which goes into ``s3_zero`` instead.
======================== ====================================================

A failed read meets other requests as follows.

* An invalidate after the read has left and before the error update has
  installed marks the entry stale. The beat still sets the flag, but the
  update re-arms the entry, which reads the metadata line again with its
  result bit clear, and every waiter, including those that joined after the
  invalidate, returns what the new read gives. An invalidate written in the
  update's write cycle wins in the same way.
* An invalidate before the read has left does not mark the entry. The read
  follows the invalidate, so the line is read once, the flag is set and
  every waiter returns a zero line.
* An invalidate after the error update leaves the entry installed with its
  result bit set, and the remaining waiters, all accepted before the
  invalidate, return zero lines.
* A replay re-arms its entry only when the entry is installed with a clear
  result bit and its line has been invalidated since. Re-arming clears the
  result and stale bits. If the new read fails, every waiter, the replaying
  line included, returns a zero line, and the flag is set. A waiter whose
  entry is installed with its result bit set never re-arms it.
* A lookup in S1 during the error update's read cycle gets no hit from
  ECO 1, is replayed, and then parks as a miss after the error update.
