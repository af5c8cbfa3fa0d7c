Design review
=============

The plan was reviewed before design work by readers who took no part in it
and had only the requirements and the plan. Each finding came with a
concrete failing case and was fixed in the plan before the RTL was written.
A second reading of the plan added cases R12 to R16. The last column names
a run of the top-level testbench (``+test=NAME``), a model of the
model-checking page, or a flow check.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Four to eight metadata reads return on consecutive cycles. A registered ``m_axi_rready`` falls two beats late, a two-entry fill buffer overflows, and a fill and its waiters are lost.
     - A metadata beat writes its data pair on arrival and only the tag update queues, one queue place per coalescing entry. ``m_axi_rready`` is 1 out of reset.
     - ``reorder`` (eight metadata beats back to back), pipeline model
   * - R2
     - high
     - Valid bits kept in the tag macros read random or stale after reset or scan. The kit's 32x46 model ORs writes, so a replaced tag never hits again.
     - 128 valid flops, cleared by reset and by invalidate in one cycle. The project's own macro models write the whole word.
     - ``first_cycle``, ``invalidate``, ``miss_storm``, four-state simulation
   * - R3
     - high
     - A core reset alone in mid-traffic completes an AR and an R beat on the reset edge, and after release an old line beat is taken for a new line.
     - ``core_rst_n`` is ARESETn of both AXI ports. Every READY and VALID is forced low by the synchronizer's asynchronous output, and the ports open only after every partition has left reset.
     - ``core_reset``
   * - R4
     - high
     - ECO 2 on the planned replay leaves the waiters of a failed fill waiting or refetching forever.
     - Each entry keeps a result bit and lives until its last waiter has replayed. The base returns SLVERR to those waiters.
     - ``errors`` (SLVERR on a metadata read), ECO 2 patch run
   * - R5
     - high
     - Master AR back-pressure freezes lines at stages whose values exist only on macro outputs that are not held.
     - Stalls act only before the tag read, and the output queue keeps room for every line after it.
     - ``backpressure``
   * - R6
     - high
     - Five lines of one set miss together. The fifth fill evicts the first before its waiters replay, and they never replay again.
     - Waiters keep their metadata address, a replay that misses is a new miss, and each entry reserves its own way (R13).
     - ``miss_storm``, pipeline model
   * - R7
     - medium
     - A ring read returns old data, a late acknowledge completes the next request, and a node released in mid-frame parses a data byte as a header.
     - Read data returns in the next frame to the node with a status, requests carry a toggle bit, the node answers busy while the core is in reset, and it parses only after an idle cycle.
     - ``ring``, ``core_reset``, ``ring_reset``
   * - R8
     - medium
     - A 16-beat AR 8 lines before the end of a one-metadata-line view reads the next table line and returns OKAY.
     - Lines left in the view are computed at AR time, and the rest return DECERR.
     - ``errors``
   * - R9
     - medium
     - A cold stream fills the 32-entry wait buffer in one memory round trip, and the next miss has nowhere to go.
     - The splitter stops while free wait-buffer entries are fewer than the lines in the lookup. Replays go first.
     - ``miss_storm`` (cold stream), pipeline model
   * - R10
     - medium
     - At 140 x 140 um the walker is at 45.4% utilization, under the 48% target.
     - The outline is redrawn from the first synthesis.
     - floorplan check in CI
   * - R11
     - medium
     - Reset synchronizer flops have no scan twin, against full scan of every flop.
     - Synchronizer flops are left out of the chains and listed, and ``test_mode`` holds the resets inactive.
     - scan shift simulation, floorplan check in CI
   * - R12
     - high
     - An invalidate while a metadata read or tag update is in flight lets the old line be installed afterwards, and later reads return old lines with OKAY.
     - Invalidate marks every allocated entry stale. A stale entry is re-armed instead of installed.
     - ``invalidate``, message and pipeline models
   * - R13
     - high
     - Two fills that share a victim way pair one line's tag with the other's data.
     - Each entry reserves its own way from allocation until it is freed. A miss that finds all four ways reserved waits without an entry.
     - ``miss_storm``, message model
   * - R14
     - high
     - A replay that misses while its entry is still allocated either attaches to a filled entry forever or needs a free entry when none is left.
     - The replay re-arms its own entry, which reads the metadata again and keeps its waiters.
     - ``invalidate``, pipeline model
   * - R15
     - high
     - A hit whose data read loses the port to a fill of another set uses another line's metadata.
     - Every lookup that loses the data port to a fill is replayed, whatever its set and way.
     - ``reorder``, pipeline model
   * - R16
     - medium
     - A node released from ring reset in mid-frame forwards the frame's tail, and the next slice parses a data byte as a header.
     - ``ring_out_valid`` stays low after ring reset until an idle input cycle, and a frame cut short starts nothing.
     - ``ring_reset``

The view match during a write of a view's base or length, changed after the
RTL freeze (slice specification, section RTL freeze), is covered by
``view_move``, whose steps also run at the end of ``ring``.

Revisions
---------

The specification of the revisions ``eco1`` and ``eco2`` was read by a
reader who took no part in it and had only the requirements and the
specification. Each finding came with a failing case, given below cycle by
cycle with ``t`` as the read cycle of a tag update, as in the slice
specification, section ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - ECO 2. Line A is the only waiter of entry e, whose metadata read returned SLVERR. The error update reads in t and installs e in t+1. A is replayed in t+2, and line N of the same metadata line comes from the splitter in t+3. In t+4 A completes in S2 as a zero line and frees e, while N misses in S1 and its registered compare matches e, still installed with its result bit set. In t+5 N is in S2 with a match on a free entry. S2 is given a correction only for an entry allocated by the line just ahead. If N parks on e, the free it waits for has already happened, and N and every later beat hang. If it attaches to e or re-arms it, it uses an entry whose way is no longer reserved.
     - The slice specification, section Misses and coalescing, states that S2 masks the registered compare with the entries in use in S2, so a match on an entry freed in the cycle before counts as no match and N allocates, and defines the S2 correction. A parked line becomes eligible on any free after its own S2 cycle, which cannot precede it. The RTL already behaves so.
     - ``meta_error`` (``eco2``), pipeline model of ``eco2``
   * - E2
     - medium
     - ECO 2. Line A misses and the read of entry e leaves on ``m_axi_ar``. An invalidate is then written, which marks e stale, and the ring reports it done. Line N of an AR accepted after that, in the same metadata line, misses and joins e while e is pending. The beat returns SLVERR, the stale update re-arms e and the second read returns OKAY. The second-miss rule (slice specification, ECO 2, and the ECO 2 row for a second miss while the read is pending or filled) gives N zeros with OKAY. The invalidate row gives every waiter the outcome of the new read. Zeros would be the outcome of the read before the invalidate, for an AR accepted after it was done.
     - Every waiter returns the outcome of the read whose tag update installs its entry. The second-miss rule and the ECO 2 table of the interface now name a line that joined after the invalidate among the waiters that get the re-read's outcome.
     - message and pipeline models of ``eco2`` (an error taken from a read before an invalidate is a property failure)
   * - E3
     - medium
     - ECO 2. The memory holds ``m_axi_arready`` low. Line A misses, and the read of entry e waits in the walker's queue. An invalidate is done over the ring, then ``m_axi_arready`` rises, the read leaves and returns SLVERR. An entry whose read has not left is not marked, so e installs with its result bit set, A returns zeros and the line is read once. The ECO 2 row for an invalidate before the error beat says that the entry is stale, that the line is read again and that A returns what that read gives. A read that has passed the walker's ``mem_ar`` handshake but waits in the top's master AR register fits either rule, because leaving the master AR channel is not tied to a port.
     - A read leaves when the walker loads it into its own master AR register. At the ports, an invalidate takes effect at the edge after the one that takes the write, a read whose ``m_axi_ar`` handshake is at or before that edge is read again unless installed, and a later one may be read once or twice (interface, Reads). The ECO 2 table has both cases.
     - message and pipeline models of ``eco2`` (metadata fill in flight at an invalidate); no testbench run holds a read on ``m_axi_ar`` across an invalidate
   * - E4
     - medium
     - ECO 2. A metadata beat with SLVERR is taken at core edge h, and the flag is written at edge h+3. A ``STATUS`` read passes the ring node, two synchronizer flops and the register bus, and the core takes it at an edge that no port shows. Neither document gives the core edges from the frame's last byte to that edge, or its spread across the asynchronous crossing. A testbench therefore cannot place a read or a clearing write at h+3, nor decide whether a read near it must return bit 1 clear or set. The figure h+3 cannot be recomputed either. The plan names only the top's R input register and the walker's fill register on the path, and two registers give h+2.
     - The interface gives the register timing (the walker takes an access at the fourth or fifth core edge after the ring edge of byte 11, and either value is correct in that window). The flag is written at the second edge after the beat's handshake, through the top's R input register, the walker's fill register and the flag, which the plan lists.
     - ``meta_error`` (flag read through the ring before and after its clear); the two-edge window itself is not placed by any run
   * - E5
     - low
     - ECO 2. The beat of entry e returns SLVERR in cycle f, and e is filled. Three updates of other entries are queued ahead, so e's update reads no earlier than f+7. Line N of the same metadata line misses and is in S2 in f+3. The second-miss rule (pending or filled) makes N a waiter that returns zeros after one metadata read. The sentence that the park rule applies to every line that misses while the failed entry still has waiters makes N park, read the line again after e drains and return that read's outcome.
     - The park rule applies to every line that misses after the error update has installed the entry. A line that misses while the entry is pending or filled joins it.
     - ``meta_error``, message and pipeline models of ``eco2`` (a miss parks on an entry whose read failed)
   * - E6
     - low
     - ECO 2. Line A is the only waiter of a failed read. The error update installs in t+1, A is replayed in t+2 and completes in S2 in t+4, which frees the entry. Parked line N then allocates in about t+7, and its metadata read is on ``m_axi_ar`` near t+9. A's zero line is valid on ``s_axi_rvalid`` no earlier than t+13, nine cycles after S2 by the latency table, and later while ``s_axi_rready`` is low. The interface (ECO 2 rule 6 and the row for a second miss after the error update) says that N waits until every waiter has returned, which a testbench reads as their beats having left on R.
     - The later line waits until the failed entry is freed, in the S2 cycle of its last waiter, before that waiter's command leaves the walker. The order of its metadata read against the old waiters' R beats is free.
     - ``meta_error`` (the bench accepts either order)
   * - E7
     - low
     - A one-beat AR on a cold cache whose metadata read returns SLVERR, with no invalidate. In the base the failed line is installed, so the waiter's replay hits the tag. It returns an error line without using the outcome and leaves the pseudo-LRU bits, and whether ``HITS`` counts it is not stated. In ECO 2 the way stays invalid, the replay misses and ``HITS`` does not count it. The revisions table and the counter paragraph list ``ZERO_LINES``, ``ERROR_LINES`` and ``MISSES`` for ECO 2, and no change to ``HITS``.
     - A replay whose metadata read failed is counted in ``HITS`` in no revision (base: it hits but is excluded; ECO 2: it misses). ``HITS`` is listed as unchanged in ECO 2, and the base's register table says so.
     - ``meta_error`` (``HITS`` unchanged over the failed line's lines, exact)
   * - E8
     - low
     - ECO 1. Line X is in S1 in t, the update's entry e is not stale, the term is true and X hits. An invalidate is written in t+1, so e is re-armed instead of installed. With no fill on the pair, X completes in t+1 on the metadata of the first read. The base would have replayed X in t+2 and joined it to the re-read, so its beat can change, against the revisions table (no beat changes its data or response). If a beat of another entry takes the pair in t, X is issued again in t+2, misses in t+3 and joins e in t+4. The interface row for that case says that the replay hits on the installed way, and ``HITS`` counts X once, not twice. The coalescing rules say that the hit is given when the update installs, while the term uses the stale bit of the read cycle.
     - The hit uses the stale bit of the read cycle. With an invalidate in the read or write cycle the lookup completes with the metadata before the invalidate, which its AR may use. The revisions table and the lost-port row are qualified. The term also excludes waiters, because a last waiter leaving in the write cycle would free an entry that the same update re-arms.
     - message and pipeline models of ``eco1`` and ``eco2`` (invalidate in the cycle of a tag update write, and the fault ``eco1-ungated``), ``update_hit`` (``eco1``)
   * - E9
     - low
     - Misses and coalescing puts allocation, compare and attach in S1 and says that this loop keeps 100 ps of setup slack for ECO 1. The lookup pipeline and the ECO 1 section resolve the miss in S2 from the compare registered in S1, with a correction for an entry allocated by the line just ahead that is defined nowhere. Two misses to one line in S1 in c and c+1 give one read under both readings, but a pipeline model cannot be written from both. ECO 1's term does not enter that loop. It adds an input to the data pair's address and enable, which follow the tag compare late in S1, and no slack is given for that path.
     - One statement: the compare is made in S1 and registered, and S2 resolves the miss, with the S2 correction defined. The plan gives the slack that ECO 1's term meets on R12's routed base at SS: 77.1 ps from the tag macros to the data pairs' enable and 2.7 ps from the S1 line register through the valid-bit select, so the term must enter the enable beside the fill's term.
     - static timing session on the base walker (Function of the walker's revisions, section Models and timing), ``make coalescing-slack-eco1`` of the physical ECO
