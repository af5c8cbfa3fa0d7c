Interface of the slice
======================

The slice ``svx_slice`` presents block-sparse tensors to the NoC as dense
shadow address ranges. A read burst on the AXI4 slave port is answered beat
by beat, one 64-byte line a beat, in the order in which the bursts were
accepted. A line whose bit in the tensor's bitmap is 0 returns zeros without
a memory access. A line whose bit is 1 is fetched from its packed copy in
HBM through the AXI4 master port. Writes are answered with SLVERR. The
slice is configured over an 8-bit register ring that passes through every
slice of the accelerator.

This page is written so that the slice can be verified from it. All figures
that a test needs are given here once. It describes the frozen design. The
revisions ``eco1`` (ECO 1) and ``eco2`` (ECO 1 with ECO 2), listed in the
slice specification, section Revisions, change it only where this page says
so.

Clocks and resets
-----------------

=============== ========= ====================================================
Port            Direction Description
=============== ========= ====================================================
``core_clk``    in        Core clock, 1.06 GHz (943 ps) in functional mode,
                          100 MHz during scan shift. It may run slower in
                          functional mode. A register access then takes
                          longer, and its reply may come in a later frame.
``core_rst_n``  in        Core reset, active low, asynchronous assertion.
                          Also ARESETn of both AXI4 interfaces.
``ring_clk``    in        Ring clock, 200 MHz, asynchronous to ``core_clk``.
``ring_rst_n``  in        Ring reset, active low, asynchronous assertion.
=============== ========= ====================================================

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own clock domain. Both clocks must run while either
reset is asserted.

Minimum reset lengths:

==============  ================================  ===========================
Reset           Minimum length                    Clears
==============  ================================  ===========================
``core_rst_n``  40 ns, and at least 36 core_clk   core synchronizer (2), reset
                and 6 ring_clk rising edges       pipeline to the partitions
                                                  (3), ring handshake (6 ring
                                                  cycles)
``ring_rst_n``  4 ring_clk rising edges (20 ns)   ring synchronizer (2), ring
                                                  side of the register handshake
==============  ================================  ===========================

The core figure is derived as follows. The ring side of the register
handshake sees the core reset through a two-flop synchronizer (2 ring
cycles), abandons any access in the next ring cycle, and its cleared request
toggle must then pass the core side's two-flop synchronizer (2 core cycles)
before the core leaves reset. With one ring cycle of phase uncertainty at
each end that is 5 ring cycles and 2 core cycles, 27 ns, and 6 ring cycles
(30 ns) are required. The core reset pipeline needs 2 cycles in the
synchronizer and 3 more to reach every partition, which fits within the
same window. 40 ns leaves margin for a ring clock that runs up to 20% slow.

Behaviour of each reset:

* **Core reset alone.** Every core register returns to its reset value,
  including the views, the control register, the counters, the metadata
  cache's valid bits, all in-flight lines and the write response queue. The
  AXI4 partners are reset with the slice (``core_rst_n`` is their ARESETn),
  so no beat from before the reset returns after it. Every READY and VALID
  output of both AXI4 ports is driven low from the moment ``core_rst_n``
  falls, asynchronously, so no transfer completes on the edge at which the
  logic resets. After release the ports accept transfers only once every
  partition has left reset, at most 8 core cycles after ``core_rst_n``
  rises (``s_axi_arready``, ``s_axi_awready``, ``s_axi_wready`` rise then).
  The ring node keeps forwarding frames and answers busy to every request
  while the core is in reset; an access in progress when the core reset
  arrives is abandoned and reported as error.
* **Ring reset alone.** The ring node loses its node number, its reply
  register and its last accepted toggle. Its reply register then reads
  {0, none, 0}, and the node does not treat the next request as a repeat,
  whatever that request's toggle. The core keeps running, and its
  registers and traffic are unchanged. ``ring_out_valid`` is low from the
  moment ``ring_rst_n`` falls and stays low after release until an idle
  input cycle (``ring_in_valid`` low) has been seen; the node parses and
  forwards only frames that start after that cycle. An access that the node had
  accepted before the reset is performed once in the core, and its result
  is dropped.
  The node must be enumerated again before it answers.
* **Both together.** Both of the above.

Test mode
---------

=============== ========= ====================================================
Port            Direction Description
=============== ========= ====================================================
``scan_en``     in        Scan shift enable. 0 in functional operation.
``test_mode``   in        Holds the synchronized resets inactive and turns
                          every clock gate on. 0 in functional operation.
``scan_in``     in [15:0] Scan chain inputs: 15 core chains and 1 ring chain.
``scan_out``    out[15:0] Scan chain outputs.
=============== ========= ====================================================

Chain 15 is the ring-domain chain, shifted by ``ring_clk``. Chains 0 to 14
are shifted by ``core_clk``.

AXI4 slave port (NoC)
---------------------

All signals are sampled on the rising edge of ``core_clk``.

================== ========== ==================================================
Port               Direction  Description
================== ========== ==================================================
``s_axi_arvalid``  in
``s_axi_arready``  out
``s_axi_araddr``   in [47:0]  Shadow byte address
``s_axi_arid``     in [7:0]
``s_axi_arlen``    in [7:0]   Beats minus one
``s_axi_arsize``   in [2:0]   Must be 6 (64 bytes)
``s_axi_arburst``  in [1:0]   Must be 1 (INCR)
``s_axi_arlock``   in         Ignored
``s_axi_arcache``  in [3:0]   Ignored
``s_axi_arprot``   in [2:0]   Ignored
``s_axi_arqos``    in [3:0]   Ignored
``s_axi_arregion`` in [3:0]   Ignored
``s_axi_rvalid``   out
``s_axi_rready``   in
``s_axi_rdata``    out[511:0]
``s_axi_rid``      out[7:0]
``s_axi_rresp``    out[1:0]
``s_axi_rlast``    out
``s_axi_awvalid``  in
``s_axi_awready``  out
``s_axi_awaddr``   in [47:0]  Ignored
``s_axi_awid``     in [7:0]
``s_axi_awlen``    in [7:0]   Ignored; beats are counted by ``s_axi_wlast``
``s_axi_awsize``   in [2:0]   Ignored
``s_axi_awburst``  in [1:0]   Ignored
``s_axi_awlock``   in         Ignored
``s_axi_awcache``  in [3:0]   Ignored
``s_axi_awprot``   in [2:0]   Ignored
``s_axi_awqos``    in [3:0]   Ignored
``s_axi_awregion`` in [3:0]   Ignored
``s_axi_wvalid``   in
``s_axi_wready``   out
``s_axi_wdata``    in [511:0] Never read
``s_axi_wstrb``    in [63:0]  Never read
``s_axi_wlast``    in
``s_axi_bvalid``   out
``s_axi_bready``   in
``s_axi_bid``      out[7:0]
``s_axi_bresp``    out[1:0]   Always SLVERR (2)
================== ========== ==================================================

Reads
~~~~~

Every accepted AR produces exactly ``arlen + 1`` R beats, each a 64-byte
line, with ``rid`` equal to the AR's ID and ``rlast`` on the final beat.
Bursts are answered in the order in which their ARs were accepted, whatever
their IDs, and never interleaved. The slice accepts a new AR while earlier
bursts are still being answered. It issues a line only while fewer than 256
of its issued lines have not yet left on R. Bursts accepted beyond that wait
in its input stages, and ``s_axi_arready`` is low while those are full.

Beat ``j`` of an AR at address ``A`` is the dense line at
``(A & ~63) + 64*j``. The low six address bits are ignored. Its outcome is
decided in this order:

1. ``arsize`` other than 6, ``arburst`` other than INCR, or ``arlen``
   over 15: every beat of the burst returns zeros with SLVERR (2).
2. The enable bit of the control register is 0, or no view contains the
   burst's first line: every beat returns zeros with DECERR (3).
3. The first line lies in view ``v``, the lowest-numbered view that contains
   it. Lines of the burst at or beyond the view's end return zeros with
   DECERR (3); the burst does not continue into another view.
4. For a line inside the view, let ``L = (line address - SHADOW_BASE)/64``,
   ``M = L / 480`` and ``b = L mod 480``. The metadata line is the 64 bytes
   at ``META_BASE + 64*M``, modulo 2\ :sup:`32`. Its bits [31:0] are the
   base index ``base`` and bits [511:32] the bitmap, in which bit ``32 + i``
   belongs to dense line ``i`` of the metadata line. If the bitmap bit of
   ``b`` is 0, the line returns zeros with OKAY.
5. Otherwise the packed index is ``base + popcount(bitmap bits 0 to b-1)``,
   modulo 2\ :sup:`32`, and the line is read from
   ``PACKED_BASE + 64*index``, modulo 2\ :sup:`32`. The beat returns the
   data read, with OKAY if the master port's response was OKAY; for any
   other response it returns zeros with SLVERR.
6. If the metadata line's own read returned a response other than OKAY,
   every line that was waiting for that read returns zeros with SLVERR. The
   metadata line is nevertheless installed in the cache, and later lines
   that hit it use the data that came with the error response.

In ECO 2 rule 6 reads instead: the failed metadata line is not installed,
and every line that was waiting for the failed read returns zeros with
OKAY, as a zero line does. The metadata read error flag (``STATUS`` bit 1)
is set. A later line of that metadata line waits until the last waiter of
the failed read has been resolved inside the slice, reads the metadata line
again and gets the outcome of that read under rules 4 to 6, so while the
read keeps failing every line of that metadata line returns zeros with
OKAY. The order of that new metadata read on the master AR channel against
the old waiters' beats on the slave R channel is free.

A view contains line address ``X`` when ``SHADOW_BASE <= X < SHADOW_BASE +
30720*LENGTH``, where the sum does not wrap, so a view that runs past the
top of the 48-bit space contains every line up to it.

Metadata lines are cached. The cache is not coherent with HBM: after
software changes a metadata line or its packed blocks it must write the
invalidate bit of the control register. Every AR accepted after the ring
reports that write as done sees the new contents. Lines of ARs accepted
before it may see either. The invalidate takes effect at the ``core_clk``
edge after the one that takes the write (see Register timing). A metadata
read whose ``m_axi_ar`` handshake is at or before that edge is read again
before its lines use it, unless its line was installed before that edge.
A line is installed at the fourth edge after its beat's handshake at the
earliest. A read whose handshake comes after that edge may be read once or
twice, and its lines get the outcome of the last read either way. While
invalidates come faster than the memory answers a metadata read, lines that
need one wait until they stop.

Timing figures
~~~~~~~~~~~~~~

* Sustained rate: one 64-byte line per ``core_clk`` cycle (68 GB/s at
  1.06 GHz) for 16-beat bursts whose metadata lines hit, with ``rready``
  high and the master port answering every fetch within the line budget.
* Latency: with the slice idle and ``rready`` high, the first beat of a
  burst whose first line is a zero line on a metadata hit is valid on
  ``s_axi_rvalid`` within 18 cycles of the AR handshake (the handshake edge
  is cycle 0).

Writes
~~~~~~

AW and W are accepted independently. Each W beat is taken and dropped; a
beat with ``wlast`` set closes one write burst. For every AW one B beat is
returned, with ``bid`` equal to ``awid`` and ``bresp`` SLVERR, once both
the AW and a closing W beat for it have been accepted, in AW order. Up to
four write bursts may be outstanding. Outside reset ``s_axi_awready`` is low
while four AWs are waiting for their B, and high otherwise. In the same way
``s_axi_wready`` is low while four closed W bursts are waiting for their AW,
and high otherwise. Reads and writes are independent and their relative
order is free.

AXI4 master port (channel controller)
-------------------------------------

================== ========== ==================================================
Port               Direction  Description
================== ========== ==================================================
``m_axi_arvalid``  out
``m_axi_arready``  in
``m_axi_araddr``   out[31:0]  Byte address, 64-byte aligned
``m_axi_arid``     out[8:0]   {0, sequence} for a line, {1, entry} for metadata
``m_axi_arlen``    out[7:0]   Always 0 (one beat)
``m_axi_arsize``   out[2:0]   Always 6 (64 bytes)
``m_axi_arburst``  out[1:0]   Always 1 (INCR)
``m_axi_rvalid``   in
``m_axi_rready``   out        1 whenever the core is out of reset
``m_axi_rdata``    in [511:0]
``m_axi_rid``      in [8:0]
``m_axi_rresp``    in [1:0]
``m_axi_rlast``    in         Ignored (every read is one beat)
================== ========== ==================================================

The slice is a read-only master with no write channels. Every read is a
single 64-byte beat. The memory may return beats in any order and on
consecutive cycles; ``m_axi_rready`` never falls outside reset. At most 256
line reads and 8 metadata reads are outstanding at once. The ID of a line
read carries the line's sequence number, so a line's address is never read
twice at once under one ID. The walker numbers every line that it issues,
zero and error lines included. The first line after a core reset is 0, and
the number counts up by one a line, modulo 256.

Register ring
-------------

================== ========= ==================================================
Port               Direction Description
================== ========= ==================================================
``ring_in_data``   in [7:0]  From the previous slice (west)
``ring_in_valid``  in
``ring_out_data``  out[7:0]  To the next slice (east)
``ring_out_valid`` out
================== ========= ==================================================

The ring is clocked by ``ring_clk``. A frame is 12 consecutive bytes with
``valid`` high, and at least one idle cycle separates frames. The node
forwards every byte one ``ring_clk`` cycle after it arrives, changing only
the fields named below. A frame whose ``valid`` falls before its twelfth
byte is forwarded as far as it came and otherwise ignored: it assigns no
number and starts no access.

===== ===================================================================
Byte  Field
===== ===================================================================
0     Destination node number
1     Command: bit 7 toggle, bits 1:0 operation (0 poll, 1 read, 2 write,
      3 enumerate), bits 6:2 zero
2     Register address; for enumerate, the number for the next node
3-6   Write data, byte 3 least significant
7     Reply status: bit 7 toggle of the request reported, bits 1:0 code
      (0 none, 1 done, 2 busy, 3 error), bits 6:2 zero
8-11  Reply data, byte 8 least significant
===== ===================================================================

**Enumeration.** A frame with operation 3 is taken by every node whatever
its byte 0. The node stores byte 2 as its own number and forwards byte 2
plus one (modulo 256). An enumerate frame is addressed to no node, so bytes
7 to 11 pass unchanged. A node without a number forwards every other frame
unchanged.

**Requests.** A frame whose byte 0 equals the node's number is addressed to
it. The node replaces bytes 7 to 11 with its reply register as it stands
when byte 7 passes. At the end of a complete frame addressed to it, a read
or a write whose toggle differs from the last accepted toggle is taken as
follows:

* if the core is in reset or an access is still in progress, it is refused:
  the reply register becomes {toggle, busy, 0} only if no access is in
  progress, and the last accepted toggle is unchanged, so the same request
  can be sent again;
* otherwise it is accepted: the last accepted toggle becomes the frame's,
  the reply register becomes {toggle, busy, 0}, and the access crosses to the
  core. When it completes the reply register becomes {toggle, done, read
  data} or, for an unmapped address, {toggle, error, 0}. A write replies
  with data 0.

A request whose byte 11 is taken within 2 core cycles and 3 ring cycles
after ``core_rst_n`` rises may be refused with busy or accepted, because the
node sees the core leave reset through its synchronizer. An accepted one
completes.

A request whose toggle equals the last accepted toggle is a repeat and is
ignored. A poll only collects the reply. The controller alternates the
toggle between requests and polls until the reply carries the request's
toggle with done or error. An access takes about 6 ring cycles, so its
reply comes in the next frame addressed to the node.

If the core is reset while an access is in progress, the access is
abandoned and the reply register becomes {toggle, error, 0}. A write may
have taken effect before the reset, which then clears it, but it never takes
effect after the reset.

Registers
---------

Registers are 32 bits wide and addressed by an 8-bit register number.
Unlisted numbers reply error. Writes to read-only registers are ignored and
reply done. Bits that the table does not name read 0, and writes to them are
ignored. All registers reset with the core.

======== =================== ==== ============================================
Number   Name                Type Contents
======== =================== ==== ============================================
0x00     ``IDENTITY``        RO   0x5356_5801
0x01     ``CONTROL``         RW   bit 0 enable (reset 0); bit 1 invalidate,
                                  write 1 to clear every metadata cache entry,
                                  reads 0
0x02     ``STATUS``          RO   bit 0 busy (lines in flight or metadata
                                  reads pending); bit 1 metadata read error,
                                  reserved, reads 0 (in ECO 2 a flag,
                                  write 1 to clear, see below)
0x10+8v  ``VIEWv_SHADOW_LO`` RW   bits 31:6 of view v shadow base; bits 5:0
                                  read 0
0x11+8v  ``VIEWv_SHADOW_HI`` RW   bits 15:0 are bits 47:32 of the shadow base
0x12+8v  ``VIEWv_LENGTH``    RW   bits 23:0: length in metadata lines (0
                                  disables the view)
0x13+8v  ``VIEWv_META``      RW   HBM byte address of metadata line 0; bits
                                  5:0 read 0
0x14+8v  ``VIEWv_PACKED``    RW   HBM byte address of packed line 0; bits
                                  5:0 read 0
0x30     ``LINES``           RO   lines issued by the walker
0x31     ``HITS``            RO   lookups that hit, replays included,
                                  except a replay whose metadata read failed
0x32     ``MISSES``          RO   metadata reads issued
0x33     ``ZERO_LINES``      RO   lines answered as zero lines with OKAY
0x34     ``ERROR_LINES``     RO   lines issued by the walker as error lines;
                                  a line whose packed fetch fails is not
                                  counted
======== =================== ==== ============================================

View v is 0 to 3. Counters wrap at 2\ :sup:`32`. Software changes a view
only while no request to that view is in flight; lines in flight at such a
write may see either value. A write to ``CONTROL`` or to a view register is
seen by every AR accepted at or after the ``core_clk`` edge at which the
walker takes it (see Register timing), so every AR accepted after the ring
reports such a write as done sees the new value.

In ECO 1 a lookup that takes the way of its own metadata line's tag update
counts once in ``HITS``, and once more if it loses the data port and its
replay hits. In ECO 2 a line that waited for a failed metadata read is
counted in ``ZERO_LINES`` and not in ``ERROR_LINES``, and ``MISSES`` counts
every read of a failed metadata line. ``HITS`` is unchanged by ECO 2.

Register timing
~~~~~~~~~~~~~~~

An accepted access crosses to the core through a two-flop synchronizer and
one register. The walker takes it at the fourth or the fifth ``core_clk``
edge after the ``ring_clk`` edge at which the node takes byte 11 of the
request frame, the fifth when the first edge falls inside the
synchronizer's setup window. A read returns the registers as they stood
before that edge, and a write takes effect at it. A testbench that cannot
place the edge must accept the values both edges would give.

Metadata read error flag
~~~~~~~~~~~~~~~~~~~~~~~~

In ECO 2 bit 1 of ``STATUS`` is a sticky flag that reports a failed
metadata read. It is read and cleared over the ring like any register
(register number 0x02 in byte 2 of the frame). A write to ``STATUS``
replies done with data 0, as every write does.

========= ====================================================================
Property  Value
========= ====================================================================
Register  ``STATUS``, number 0x02. Bit 0 stays the busy bit, bits 31:2 read
          0.
Bit       1
Reset     0, with the core reset. The ring reset leaves it.
Set       By every metadata beat (``m_axi_rid[8]`` = 1) whose ``m_axi_rresp``
          is not OKAY, whether or not its line is still wanted. The flag
          is written at the second ``core_clk`` edge after the beat's
          handshake, the handshake edge being edge 0.
Cleared   By a write to ``STATUS`` with bit 1 set. A write with bit 1 clear
          leaves it. If a beat sets the flag at the edge of the clearing
          write, it stays set. Invalidate, the enable bit and reads leave
          it.
Read      A read returns the flag as it stood before the ``core_clk`` edge
          at which the walker takes the read (see Register timing). A read
          taken at the edge that sets the flag returns bit 1 clear, and
          every later read returns it set until it is cleared. When the
          setting edge is one of the two edges at which a read or a
          clearing write can be taken, either value is correct.
========= ====================================================================

Where requests meet
-------------------

==================================== ======================================
Case                                 Outcome
==================================== ======================================
Two lines of one metadata line miss  One metadata read; both lines wait for
together                             it and then complete from the one fill.
A lookup meets the tag update of its The lookup is replayed and then hits.
own metadata line
A fill writes the way that a lookup  The lookup is replayed, so it never
is reading, or takes the data port   uses another line's metadata.
from any lookup
Five metadata lines of one set miss  Each read reserves its own way; the
together                             fifth waits without a read until a way
                                     is free, then reads. Each line sees its
                                     own metadata.
Invalidate while metadata reads or   Entries in flight are marked stale;
tag updates are pending              a stale entry is not installed but read
                                     again before its waiters replay. No
                                     line of an AR accepted after the
                                     invalidate completed uses old metadata.
A waiter's line is gone when it      Its entry is re-armed and reads the
replays                              metadata again; no new entry is needed.
A ring access against a core reset   Refused with busy while the core is in
                                     reset; an access in progress is
                                     abandoned and replies error.
Reads against writes on the slave    Independent; the order is free.
Two R beats for one bank slot        Impossible: a sequence number is reused
                                     only after its beat has left the slice.
==================================== ======================================

The metadata cache has 32 sets of four ways, and the set of a metadata line
is bits 10:6 of its HBM address. A miss takes the lowest-numbered invalid way
of its set that no pending miss has reserved. In a full set it takes the way
named by the set's pseudo-LRU bits if that way is unreserved, else the
lowest-numbered unreserved way. The line in the replaced way is read again
at its next use, so the replacement order can be seen on the master AR
channel.

Each set has three pseudo-LRU bits. The pair bit names ways 0 and 1 (0) or
ways 2 and 3 (1), and each pair has a bit that names its lower (0) or upper
(1) way. A core reset clears all of them, so the first way replaced in every
set is way 0. A lookup that hits way ``w``, a replay included, points the
pair bit at the pair without ``w`` and the bit of ``w``'s pair at the other
way of that pair. Misses, fills, invalidates and replays whose metadata
read failed leave the bits unchanged.

In ECO 1 the cases above stand, except that a lookup in S1 during the read
cycle of the tag update of its own metadata line is resolved as follows.
The lookup is a new line or a replay without an entry. A waiter of an entry
is resolved as in the base in every case.

==================================== ======================================
Case (ECO 1)                         Outcome
==================================== ======================================
The update's entry is not stale in   The lookup hits on the update's way in
the read cycle                       S1 and completes without a replay.
The update's entry is stale, or in   The lookup misses and is replayed, as
ECO 2 its read failed                in the base.
A metadata beat of another entry     The lookup loses the port and is
writes the data pair of the update's replayed at once. It counts as a hit.
way in the same cycle                Its replay hits on the installed way,
                                     or, when an invalidate is written in
                                     the update's read or write cycle,
                                     misses and waits for the re-read. A
                                     beat that writes the other pair does
                                     not affect it.
An invalidate is written in the      The update does not install, and the
update's read or write cycle, and    lookup completes with the metadata
the lookup hits                      read before the invalidate, which its
                                     AR may use since it was accepted
                                     before the invalidate was done.
A lookup one cycle ahead, in S1      Replayed, as in the base.
before the update's read cycle
==================================== ======================================

In ECO 2 the cases above stand, and a metadata read whose response is not
OKAY meets other requests as follows. Every waiter of an entry returns the
outcome of the read whose tag update installs the entry.

==================================== ======================================
Case (ECO 2)                         Outcome
==================================== ======================================
Lines wait for a metadata read that  Each returns zeros with OKAY. The
returns SLVERR                       flag is set, and the line is not
                                     installed.
An invalidate takes effect after the The flag is set. The entry reads the
read's ``m_axi_ar`` handshake and    metadata line again, and every waiter,
before the error update has          including lines that joined after the
installed (see Reads for the edges)  invalidate, returns what the new read
                                     gives.
An invalidate takes effect before    The read may be made once or twice
the read's ``m_axi_ar`` handshake    (see Reads). Made once, it follows the
                                     invalidate, and every waiter returns
                                     zeros with OKAY. Made twice, every
                                     waiter returns what the second read
                                     gives. The flag is set by the failed
                                     beat either way.
An invalidate after the error update The remaining waiters, all accepted
                                     before it, return zeros with OKAY.
A replay finds its line invalidated  The entry reads again with its result
and re-arms its entry, and the new   cleared. When that read fails, every
read fails                           waiter, the replay included, returns
                                     zeros with OKAY and the flag is set.
A second miss to the line while the  It joins the waiters and returns what
read is pending or its error update  the read that installs the entry
has not installed                    gives.
A second miss to the line after the  It waits until the last waiter of the
error update                         failed read has been resolved in the
                                     walker, then reads the metadata line
                                     again and returns what that read
                                     gives. That read may come before the
                                     old waiters' R beats.
A lookup meets the error update of   It gets no hit from ECO 1, is
its own metadata line                replayed, and is then a second miss
                                     after the error update.
A ``STATUS`` read at the edge that   Bit 1 reads clear; the next read
sets the flag                        returns it set.
A clearing write at the edge that    The flag stays set.
sets the flag
==================================== ======================================
