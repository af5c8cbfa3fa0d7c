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
