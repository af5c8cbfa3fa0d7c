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
