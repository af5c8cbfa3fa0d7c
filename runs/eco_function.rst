Function of the walker's revisions
==================================

The revisions ``eco1`` and ``eco2`` are the frozen sources with the patches
of ``eco/eco1/`` and then ``eco/eco2/`` applied in a copy under
``$(BUILD)/revisions``. Their RTL patches change the walker alone, and their
bench patches add one directed run each to the slice testbench. Because the
sign-off's bench holds twelve runs, each directed run's steps are also taken
at the end of an existing run: ``update_hit`` at the end of ``invalidate``,
and ``meta_error`` at the end of ``errors``. ``make sim-eco1`` and
``make sim-eco2`` run every slice and bank run in the revision's tree.
``make sim-eco1-before`` and ``make sim-eco2-before`` run the directed runs
and their host runs in a tree that takes every patch but the revision's
RTL patch, so on the RTL of the revision before, and pass only when each of
them fails there.

Directed runs
-------------

``update_hit`` streams three 16-line bursts of one metadata line onto a
cold cache with a fixed memory latency of four cycles, in eight rounds after
an invalidate. In round k, single lines of k other metadata lines hold
coalescing entries 0 to k-1 with metadata reads of 200 cycles, so that the
stream's read takes entry k. The line issued in the fill cycle is in S1
while the tag update reads its word. In ``eco1`` it hits on the update's
way, and its line fetch is the first after the metadata beat, 10 edges
after the beat's handshake. In the base it is replayed, and the first fetch
after the beat comes 13 edges after it, from a replay. The run checks the
10 edges and one metadata read a round.

``meta_error`` puts two bursts of 32 lines on a metadata line whose read
returns SLVERR, with a memory latency of 30 cycles, so that every line
waits on the one read. Each beat must be zeros with OKAY (the reference
model of ``eco2``), the 32 lines must count as zero lines, a later line of
the same metadata line must read it again, and ``HITS`` must not move. The
flag is read over the ring before the error (clear), after it (set), after
a write with bit 1 clear (set) and after a write of 1 (clear). Then the
stream of ``update_hit`` runs on the failing line, with its read in each of
the eight entries in turn. The line in S1 during the error update's read
cycle must not take the update's way, which would return the failed beat's
data with OKAY.

The first sign-off draw on ``eco2`` left a survivor in ``update_match``
(bit 6 of the result mask stuck at 0), because no run then had a line
meet the error update of entry 6. With the rounds over all entries, that
mutant, seeded by hand in a copy of the ``eco2`` tree, fails ``meta_error``::

  meta_error     FAIL    106 ms  BENCH FAIL slave port at 5373.686 ns: R beat 369 of ID 9f: resp 0 data 3394e250...

============================ ================= ===========================
Run                          Before (RTL)      Revision
============================ ================= ===========================
``update_hit``               FAIL on ``base``: pass on ``eco1`` and
                             first fetch at 13 ``eco2``, 10 edges in every
                             edges             round
``invalidate`` with its      FAIL on ``base``, pass on ``eco1`` and
``update_hit`` rounds        13 edges          ``eco2``
``meta_error``               FAIL on ``eco1``: pass on ``eco2``
                             beat 12 of ID 84
                             returns SLVERR
``errors`` with its          FAIL on ``eco1``, pass on ``eco2``
``meta_error`` steps         beat 585 returns
                             SLVERR
============================ ================= ===========================

The first failures, as printed::

  update_hit     FAIL     36 ms  BENCH FAIL at 1296.154 ns: round 0: the first line fetch left 13 edges after the metadata beat, expected 10
  meta_error     FAIL     37 ms  BENCH FAIL slave port at 1680.898 ns: R beat 12 of ID 84: resp 2 data 0000...

Revision benches
----------------

``make sim-eco1`` passes the twelve slice runs, ``update_hit`` and the six
bank runs. ``make sim-eco2`` passes the same and ``meta_error``. The bench
patch of ``eco2`` changes three expectations of the existing runs that the
revision changes on purpose: ``check_counters`` reads ``STATUS`` bit 1 as
the reference model's flag, a metadata error beat with OKAY counts as a
zero line, and the cache-set model of ``first_cycle`` leaves the way of a
failed read invalid.

Sign-off checks
---------------

``make signoff-bench-eco1`` and ``signoff-bench-eco2`` run
``signoff run signoff/svx_walker.toml --only bench,coverage,mutants`` from
the revision's tree, with the sign-off's configurations copied into it, so
that the design file and every RTL and bench path in it are the revision's.
The base was run the same way from the project's root.

======== ================ =============== ================ ================
Tree     Bench            Lines, branches Mutants, all     Mutants, control
======== ================ =============== ================ ================
base     12 of 12 runs    99.5%, 98.9%    29 of 30         20 of 20
``eco1`` 12 of 12 runs    99.5%, 98.9%    30 of 30         20 of 20
``eco2`` 12 of 12 runs    99.5%, 98.9%    30 of 30         20 of 20
======== ================ =============== ================ ================

The base's survivor is bit 6 of the wait buffer's registered copy of the
installed entries, which no base run reaches. Each revision leaves three
lines and three branches uncovered, the same as the base: the default arms
of two case statements in the register block and one in the wait buffer.
All runs were made on the testbench of commit 32f73d5, the revisions with
the patches of this record.

The first draws, on the bench patches before the rounds over every entry
and on an older testbench, caught 28 of 30 in both revisions. Their
survivors were a digit compare of the constant divider
(``svx_divide480.sv``, stuck at 0), which the newer testbench catches, bit 6
of the wait buffer's registered copy of the installed entries, which the
rounds over every entry now reach, and in ``eco2`` the result mask of
``update_match`` described above.

Models and timing
-----------------

``make model-eco1 model-eco2`` pass with the state counts that the model
check page gives, which leaving waiters out of ECO 1's hit did not change,
and ``make model-faults-eco1 model-faults-eco2`` catch every seeded fault.
``make sim-model-eco1 sim-model-eco2`` print BENCH PASS.

The slack that the specification gives for ECO 1's path into the data pairs
comes from a static timing session on R12's routed base walker
(``6_final.odb`` with its SPEF, the slow views and the walker's functional
constraints), reporting paths from the tag macros' clock pins, and then
from the S1 registers, to the data macros' ``addr_in``, ``ce_in`` and
``we_in``::

  u_lookup.g_tag[1].u_tag.u_macro/rd_out[26] ... u_lookup.g_data[1].u_data.u_macro/ce_in   77.1   slack (MET)
  u_lookup.s1_meta[0]$_DFF_P_/QN ... u_lookup.g_data[1].u_data.u_macro/ce_in                 2.7   slack (MET)

The register timing that the interface gives was counted once with a
monitor added by hand to a copy of the ``eco2`` tree: from the ``ring_clk``
edge at which the node flips its request toggle (the edge that takes byte
11) to the ``core_clk`` edge at which ``reg_valid`` is sampled by the
walker, all 639 accesses of the ``ring`` run took 4 edges. The simulation
has no metastability, so the fifth edge is not seen.

The flow's own synthesis of the walker (``make BUILD=... BUILD/svx_walker/synth.v``
and ``BUILD/eco1/svx_walker/synth.v``, ``BUILD/eco2/svx_walker/synth.v``)
gives 25,227 cells for the base, 25,248 for ``eco1`` and 25,272 for
``eco2``, so 21 cells for ECO 1 and 24 for ECO 2, of which one flop. The
flops keep their names, and the only new one is
``u_regs.meta_error$_SDFFE_PN0P_``, a ``DFFHQNx1_ASAP7_75t_L`` like
``u_regs.enable``. The eleven clock gates that synthesis inserts take new
numbered names (``_43411_`` to ``_43421_`` in the base) in every netlist.
These are counts before the physical ECO, whose netlist gives the figures
that count.

Not run
-------

* Gate-level simulation of the revisions, which needs the netlists of the
  physical ECO.
* The top's sign-off bench on the revisions. The revision's tree holds the
  walker's design file, and the top's ``design.json`` is not among the
  sources that the tree copies.
* No run places a ring access within the two-edge window of the flag's
  setting edge, and no run holds a metadata read on ``m_axi_ar`` across an
  invalidate in ``eco2``, so those rules of the interface stand unchecked
  by the testbench.
* The coalescing loop's slack on the patched walker is the physical ECO's
  (``make coalescing-slack-eco1``).

Mutants at release
------------------

A release counts only the slice testbench for the mutant check, and not the
bank's own bench. On R14's release runs the bank's draw caught 25 of 30
(83.3%, under the bar of 85%) and 16 of 20, and the walker's 29 of 30 and
20 of 20. Every bank survivor was examined against the slice's ports.

Only the bypass of a fill into the output queue shows at a port. With ``fill_at_pointer`` stuck at 0 (mutant 20), or the fill's slot
compare with the waiting drain pointer stuck at 0 (control 108), a fill that
meets the pointer is written, read back from the pair and pushed two cycles
later. The table in Latency of a zero line (Slice specification) puts the
bank's slot state one cycle after the top's command register, the drain and
output queue one cycle later, then the two merge stages and the slave R
register. A fill enters the top's R input register at its ``m_axi_r``
handshake and needs one more cycle for the pair's read, so the first beat of
a fetch line in an idle slice must be valid by cycle 6 after that handshake.
The specification gives no latency for a fetch line, so this bound is
derived here. ``backpressure`` now starts with eight single fetch lines from
idle and checks it. The RTL gives cycle 5, and both mutants fail the run::

  20   BENCH FAIL at 2389.091 ns: a fetch line from idle was valid on R in cycle 7 after its fill, expected at most 6
  108  BENCH FAIL at 2389.091 ns: a fetch line from idle was valid on R in cycle 7 after its fill, expected at most 6

The check first stood in ``workload``. The release's record check then
failed on five figures of that run (``bench_cycles`` 8856 against 8161 and
the load and idle windows), so it was moved, and the workload's figures are
as recorded again.

The other bank survivors change nothing at the slice's ports:

=========== ===================================== ==========================================
Mutant      Change                                Why no port shows it
=========== ===================================== ==========================================
3           low macro written in a drain read     only the slot being drained is written,
                                                  and its next fill writes it again before
                                                  any read
4, 10, 13   ``slot_waiting`` bits in ``busy``     ``busy`` only holds the bank's root clock
                                                  gate open, or lets it close while a slot
                                                  waits, and every command and fill opens
                                                  the gate in its own cycle
control 103 ``busy``'s input and slot terms       as for 4, 10 and 13
            inverted
control 97  a zero line behind a read line waits  the merge takes a bank's line once in four
            for the stage to empty                lines, and the queue of 4 absorbs the
                                                  lost cycle
control 101 ``stage_stuck`` stuck at 0            the stage never stalls at a queue depth
                                                  of 4 (see Mutants)
=========== ===================================== ==========================================

The walker's survivor is mutant 8, bit 6 of the wait buffer's registered
copy of the installed entries, inverted in the ready test of slot 8. A
waiter of entry 6 in slot 8 replays while its entry is pending, misses
and waits again. It is stranded only if it sits in slot 8 when entry 6
installs while a lower slot is being replayed. Rounds that held every
coalescing entry in turn, with the metadata beats returned together in and
out of order, never placed it there in a copy of the RTL with that fault,
so no run was added.

Results of ``signoff run signoff/NAME.toml --release`` on R14's database,
where only the bench changed:

====== ============ ================= ================ =================
Level  Testbench    Mutants, all      Mutants, control Verdict
====== ============ ================= ================ =================
bank   R14's        25 of 30 (83.3%)  16 of 20         FAIL (mutants)
bank   this record  26 of 30 (86.7%)  17 of 20         PASS
walker R14's        29 of 30 (96.7%)  20 of 20         PASS
walker this record  29 of 30 (96.7%)  20 of 20         PASS
====== ============ ================= ================ =================

The draw is the same in each pair, since no RTL changed. The twelve slice
runs took 4.9 s together in the bank's release and 5.3 s in the walker's,
against 4.6 s and 4.4 s before. The patches of both revisions still apply
to the testbench, and ``make sim-eco1 sim-eco2`` pass every slice and bank
run.

The sign-off refuses ``--release`` together with ``--only``, so the
release runs above are full runs of every check into their own folders.
The top's release run was not made.
