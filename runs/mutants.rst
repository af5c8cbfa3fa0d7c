Mutants
=======

The first mutant runs (M0) caught 25 of 30 in the top's draw and 25 of 30
in the bank's, one short of the bar of 26 at each. In the top's draw one
survivor was functional: the victim choice's test that the pseudo-LRU way
is unreserved, stuck at 1, lets a miss take a way that another pending
entry has reserved. The miss storm then did not catch it, because each
shared way was cleared by the next fill before a waiter could replay.
``miss_storm`` now fills a set, points its pseudo-LRU at a valid way, and
returns shuffled metadata beats back to back with other sets' tag updates
queued between them, so one line's tag lands over another line's data.

The bank's survivors changed only ``busy`` and the direct push of a fill
into the queue, which the slice's ports never show. A bank-level testbench
written from the specification (``svx_bank_tb``, six runs, 0.4 s) sees
``busy``, the boundary latencies and the drain rate, and joins the bank's
mutant and coverage checks as an extra bench.

===== ========= ============== ==================
Run   Draw      All (bar 26)   Control (bar 14)
===== ========= ============== ==================
M0    top       25 of 30       19 of 20
M0    bank      25 of 30       16 of 20
C1    top       26 of 30       19 of 20
C1    walker    26 of 30       18 of 20
C1    bank      29 of 30       19 of 20
C2    top       27 of 30       19 of 20
C2    walker    29 of 30       20 of 20
C2    bank      29 of 30       19 of 20
===== ========= ============== ==================

Survivors in C1, none of which changes a value at the slice's ports:

* top and walker draws: the walker's busy term from ``reg_ack``, a bank's
  root-gate hold-off count and enable, and a bank's busy term, which only
  hold a root clock gate open; the walker's pseudo-LRU reset, which changes
  only the replacement order, and the interface fixes no replacement order;
* bank draw: the low macro's write enable stuck at 1, which writes only the
  slot being drained, and one stall flag of the drain, which the bank bench
  never reached in 2,000 extra randomized groups.

These stand as known weaknesses of the benches.

Second round (C2)
-----------------

The interface description now gives the metadata cache's replacement order
and the reset state of its pseudo-LRU bits, all 0, so that every set first
replaces way 0. The slice testbench keeps a model of one set that
follows that rule. ``miss_storm`` takes each of the 32 sets in turn, fills
it a line at a time, hits some of its ways, misses a fifth line and then uses
the set at random. ``first_cycle`` checks the steps after a core reset, once
with two of the four fills failing and once with all four, so that each of
the three reset bits chooses a victim. Every step's count of metadata reads
must match the model, so the replaced way shows as the one line read again.
The ring run now also reads the same register of all four views after each
view-register write. ``reorder`` starts a single-line burst in every 2 KB
step of view 2 and reads 1,500 single lines at random offsets in a view of
the largest length (0xffffff metadata lines), so the first line's division
by 480 is checked across every quotient digit that a view can reach.
``errors`` holds a failing metadata beat until an invalidate has been
written and requires the stale line to be read again. The new checks failed
on hand-edited copies of the RTL in the build folder and pass on the RTL:

=================================== =========== ====================================
Edit of the copy                    Run         First failure
=================================== =========== ====================================
pair bit never changed by a hit     first_cycle step 5 after a core reset:
                                                metadata line 64 gave 0
                                                metadata reads, expected 1
pair bits reset to 1                first_cycle step 5: line 64 gave 1, expected 0
low bits reset to 1                 first_cycle step 7: line 0 gave 0, expected 1
high bits reset to 1                first_cycle step 5: line 64 gave 0, expected 1
valid bit of set 1, way 2 flipped   miss_storm  line kept by the fifth miss:
by every fill                                   metadata line 113 gave 1
                                                metadata reads, expected 0
a LENGTH write also writes bit 23   ring        register 0x22 reads 00cfdda9,
of view 2                                       expected 004fdda9
a quotient digit of 1 above a zero  reorder     R beat 1675 of ID ed: resp 0
remainder read as 0, every digit                data 0000...
the same in digit 0, 1, 2, 3 or 4   reorder     each fails, digit 1 at R beat 4923
alone                                           of ID 63: resp 0
stale entry not re-armed by its     errors      a stale metadata read that failed
update                                          was followed by 0 reads, expected 1
=================================== =========== ====================================

The same case in digit 5 cannot occur, because the remainder above that
digit is the offset's top nibble, which is at most 14 in a view of the
largest length, and a copy with it lost passes.

The root-gate survivors were first answered with a monitor on the
partitions' clock pins (``dut.u_walker.core_clk`` and ``dut.u_bank0`` to
``u_bank3``). It required every gate to stay closed for 200 cycles once the
slice had been quiet for 64, and every partition to see all but three of
the core edges of a core reset. It failed on copies with the walker's busy
term from ``reg_ack`` inverted, a bank's busy term inverted, bank 3's work
held high, a hold-off count that cannot reach 0, the enable stuck at 1 and a
gate no longer forced on in reset, and passed on the RTL. The sign-off's
design check refuses it, so it was not committed::

    fail bench/inside: 5 places where the bench reaches inside the design:
    tb/svx_slice_tb.sv:301 dut.u_walker, tb/svx_slice_tb.sv:302 dut.u_bank0, ...

An idle partition that is clocked keeps its state, so a gate held open
changes no port of the slice. These survivors stay until the frozen RTL
checks its own gates, or a bench at the walker's boundary sees its ``busy``
as the bank testbench sees the bank's. The plan gives no hold-off count
(the RTL has 16 cycles), so even a monitor could only bound it.

The bank's two survivors cannot be reached at its output queue depth of 4.
The read stage stalls only when it holds a line while the queue is full and
``out_ready`` is low. The queue fills only in a cycle with ``out_ready`` low,
and the stage is then entered only if the queue will not fill, or in a cycle
with ``out_ready`` high and the queue full, which needs the stage already
full with the queue full a cycle earlier. Neither holds after reset, so
``stage_stuck`` stays 0 at depths 2 to 4. The low macro's write during a
drain read changes only the slot being drained, which its next fill writes
again before any read, since a slot is read twice only after a stall. With
the depth set to 1 in a copy, the six bank runs stall the stage 527 times,
and each of the two edits fails five of the six runs. At depth 4 a copy that
prints every stall printed none in the six runs and in 160 more with other
seeds, and a copy with the low macro's write stuck at 1 passes every run.
No directed run reaches them, so the bank testbench is unchanged. It already
holds the bank's ``busy`` high while any line is in the bank and low within
4 cycles of the bank emptying, and the bank's root gate is the top's.

Survivors in C2:

* top draw: the walker's busy term from ``reg_ack`` inverted (16), bank 3's
  hold-off count unable to reach 0 (18), bank 3's busy term from its
  waiting slots inverted (24) and bank 0's gate enable stuck at 1 (control
  96). Each only holds a root clock gate open, as described above.
* walker draw: the installed flag of coalescing entry 6 inverted in the wait
  buffer's ready test (8). Every run passes with it, and it was not examined
  further in this round.
* bank draw: the low macro's write enable stuck at 1 (3) and the read
  stage's stall flag stuck at 0 (control 101), which no input reaches at
  depth 4, as described above.

The bank's figures count its extra bench. By the slice testbench alone,
which is what binds at a release, the bank's draw catches 25 of 30 (83.3%,
below the bar of 85%) and 16 of 20. The extra bench alone catches
mutants 4, 10, 13 and 20 and control mutants 97, 103 and 108, which change
the bank's ``busy`` or its bypass only where the slice's ports do not show
them.
