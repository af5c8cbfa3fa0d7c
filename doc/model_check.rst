Model check of the miss path
============================

The walker's miss, coalescing, fill and replay rules (the slice
specification, section Misses and coalescing, and the interface of the
slice, section Where requests meet) are checked with two Murphi models run
by rumur. The message model treats every lookup as one atomic step and lets
metadata beats, tag updates, line beats and invalidates arrive in any order.
The pipeline model steps the walker one ``core_clk`` cycle at a time through
S0 and S1 with all of its tables. Both start from reset, and both run the
base and, through the constant ``VARIANT``, ECO 1 and ECO 1 with ECO 2.

``make model`` builds and runs the six clean runs into ``build/model/``.
``make model-faults`` runs the seeded faults and the rules as first written,
and passes only when rumur reports each of them as an error. A run fails
when rumur or ``cc`` is missing, when the verifier exits other than as
expected, or when it runs past 300 s. The verifiers are compiled with
``cc -O2 -mcx16`` and run on 2 threads. Deadlock detection is off, because
the liveness property below covers it.

Message model
-------------

``model/walker_messages.m`` holds two AR bursts (lines 0 and 1, then line 2)
whose lines use one or two metadata lines of one set, every assignment being
a start state. A line is accepted with its burst, looks up in line order,
and then waits, is fetched, is filled by its line beat and drains from the
banks in line order. A metadata read is a message carrying its entry, its
metadata line and the invalidate count at issue. The tag update is split
into its read and its write, so that lookups and invalidates can fall
between them.

======================== =====
Size                     Value
======================== =====
Lines                    3
Metadata lines           2
Ways of the set          1
Coalescing entries       2
Invalidates              2
======================== =====

A single way makes the two metadata lines compete for it, which is the
smallest form of five metadata lines of one set missing together.

Pipeline model
--------------

``model/walker_pipeline.m`` fires one rule a cycle. Its choices are the
wait-buffer line replayed when several are eligible, whether the splitter
offers a line, which pending entry receives its metadata beat and with
which response, and whether an invalidate is written. The cycle holds the
issue slot, the S1 register, the valid flops, tags and data of one set, the
pseudo-LRU bit, the coalescing table, the metadata reads, the tag-update
queue and the wait buffer. S0 takes a replay, else a new line, else a
tag-update read, and the write that follows holds the slot for a second
cycle. The S1 compare sees the tables as they stood before the edge. A fill
clears its way's valid bit, writes the data and queues the tag update in
its own cycle, and every hit in S1 in that cycle is sent back. An
invalidate clears the valid bits and marks every allocated entry stale at
the end of the cycle, after the other writes.

======================== ===== ========
Size                     Model Slice
======================== ===== ========
Lines                    4     256
Metadata lines           3
Sets                     1     32
Ways                     2     4
Coalescing entries       3     8
Wait-buffer entries      3     32
Tag-update queue         3     8
Invalidates              1
======================== ===== ========

Both ways sit in one data pair, so a fill of the other way takes the port
from a hit exactly as a fill of another set does. The four lines use the
metadata lines in every pattern of first use (14 start states).

Properties
----------

================================= =============================================
Property                          Check
================================= =============================================
Ownership                         No way is reserved by two entries, no
                                  metadata line has two entries, a valid way's
                                  data belong to its tag, and an installed
                                  entry's valid way holds its own line.
Data                              A completed line used the metadata of its
                                  own metadata line. A waiter of an error fill
                                  returns SLVERR in the base and a zero line
                                  with the sticky flag set in ECO 2, and no
                                  line uses error data in ECO 2.
Invalidate                        No line accepted after an invalidate uses
                                  metadata, or an error result, from a read
                                  issued before it, and no valid way holds
                                  such metadata.
Completion                        From every reachable state, every line can
                                  still complete (rumur ``liveness``).
Unexpected messages               A metadata beat for an entry that is not
                                  pending or was given to another line, a tag
                                  update for an entry that is not filled and a
                                  second read for one entry are errors.
Waiter count                      The count never underflows and always equals
                                  the lines that wait on the entry.
Wait buffer (pipeline)            Never overflows.
Tag-update queue                  Never overflows.
================================= =============================================

Order is not checked inside the walker, because the banks restore it. The
message model drains the banks in line order as part of completion.

Every case below is a ``cover`` property, and rumur fails a run in which a
cover is never reached.

=========================================== ===================================
Case                                        Cover
=========================================== ===================================
Metadata beat in flight at an invalidate    metadata fill in flight at an
                                            invalidate (both models)
Tag update queued or in progress at an      queued tag update at an invalidate
invalidate                                  (messages), invalidate in the cycle
                                            of a tag update write (pipeline)
Replay that misses while its entry is       replay misses and re-arms its own
allocated                                   entry (both)
Hit that loses the data port to a fill      hit loses the data port to a fill of
of another set                              another way (pipeline)
More metadata lines of one set than ways    every way of the set reserved (both)
Cold stream filling the wait buffer         wait buffer full, splitter stops on
                                            wait-buffer room (pipeline)
Lookup meeting its own tag update           lookup meets its own tag update
                                            (both)
Waiters of an error fill                    waiter of an error fill (both)
=========================================== ===================================

Two fills sharing a victim way cannot occur under the reserved-way rule.
The seeded fault that drops the rule breaks the reservation invariant, and
with that invariant removed the message model goes on to install one
line's tag over the other line's data.

Results
-------

Clean runs, as printed by ``make model``:

=================== ======= ======== ========
Run                 States  Rules    Time (s)
=================== ======= ======== ========
Messages, base      24,244  65,306   1
Messages, ECO 1     22,933  61,114   under 1
Messages, ECO 2     37,004  97,734   under 1
Pipeline, base      104,526 267,270  12
Pipeline, ECO 1     98,336  249,374  12
Pipeline, ECO 2     142,001 361,223  19
=================== ======= ======== ========

Runs of ``make model-faults``, each of which must fail:

===================================== ===============================================
Run                                   Reported
===================================== ===============================================
Messages, tag update skips the stale  no valid way holds metadata read before an
check                                 invalidate
Messages, a miss may take a reserved  a way is reserved by at most one entry
way
Messages, ECO 1 as first written      line used metadata read before an invalidate
Messages, ECO 2 with ECO 1 as first   eco 2 line used the data of an error fill
written
Pipeline, coalescing compare matches  one entry for a metadata line
pending entries only
Pipeline, a fill replays only a       line used another metadata line
lookup of its own way
Pipeline, splitter ignores the        wait buffer overflow
wait-buffer room
Pipeline, ECO 1 as first written      line used metadata read before an invalidate
Pipeline, sent-back waiter drops its  waiter count matches the waiters
entry
===================================== ===============================================

Wider configurations were run once by hand and passed: the message model
with three metadata lines, two ways and three entries (369,301 states in
7 s for the base, 486,577 in 9 s for ECO 2), and the pipeline model with
two invalidates (448,846 states in 59 s for the base, 603,015 in 87 s for
ECO 2). They are not part of ``make model``.

Decisions
---------

**ECO 1 takes the update's way only when the update installs.** As first
written, a lookup that meets the tag update of its own line takes the way
as a hit even when the entry is stale. In the pipeline model line 0 of
metadata line A misses and reads it, the metadata beat and an invalidate
arrive in the same cycle while line 1 of A is issued, and in the next cycle
the stale update reads its tag word while line 1 in S1 takes the way and
uses metadata read before the invalidate. With ECO 2 the same happens to an
error beat, whose data then return with OKAY. The change is that ECO 1's
hit term is qualified with the update's install enable (entry not stale
and, in ECO 2, result OKAY); otherwise the lookup is replayed as in the
base. This needs one more input to the term in the coalescing loop.

**A waiter that is sent back keeps its entry.** A lookup sent back because
it lost the data port or met its own tag update is described as replayed
with no entry. For a waiter that leaves its entry's count one too high. In
the pipeline model lines 0 and 1 wait on metadata line A in way 0 and line
2 on B in way 1. A installs, line 0 replays and hits in the cycle B's beat
arrives, and goes back without its entry, so the entry counts two waiters
where one is left and is never freed. After an invalidate the model reaches
states from which some line can no longer complete. The change is that a
waiter sent back keeps its entry and is eligible at once; a new line sent
back has none.

The rules are silent on the following, which the models fix as stated.

* Re-arming clears the stale bit and the result. With the stale bit kept,
  the entry is re-armed again by its own fresh read, and the liveness
  property fails.
* The stale check and the install are made in the write cycle of the tag
  update. An invalidate in that cycle wins over the install, so the valid
  bit stays clear and the entry is re-armed. If the install wins, the model
  installs metadata read before the invalidate.
* The meet rule concerns the lookup in S1 in the cycle the tag update reads
  its word. No lookup is in S1 during the write cycle, because the update
  holds S0.
* A line holds its wait-buffer slot from its first miss until it completes,
  replays included. The splitter issues only while the free slots are at
  least one, plus one more when S1 holds a line without a slot. Without the
  S1 term the wait buffer overflows.
* Only a hit loses the data port to a fill. A miss reads no data and goes
  on to the coalescing compare, and a waiter whose entry has the result bit
  set completes without a data read.
* A waiter is eligible while its entry is installed. If the entry is
  re-armed after the waiter was issued, the waiter misses in S1, meets the
  pending entry and waits again.
* A line waiting without an entry becomes eligible whenever any entry is
  freed, and waits again if it still finds no entry or way.
* A metadata read issued in the cycle of an invalidate counts as issued
  before it, and a line issued in that cycle counts as accepted after it.
* In ECO 2 an error update makes the entry installed without setting the
  valid bit. Its waiters return zero lines, and a later miss to the line
  re-arms the entry.

What the models leave out
-------------------------

The models keep one set, two ways with a one-bit pseudo-LRU, three of the
eight coalescing entries and three of the 32 wait-buffer entries. Stages S2
to S4, the output queue and its stall, the 256-line budget, the master AR
channel (a delayed metadata read is the same as a later beat) and the
register ring, which is reduced to the cycle in which the invalidate takes
effect, are not modelled. Metadata contents are reduced to the metadata
line, the invalidate count at the read and the response, so the bitmap,
popcount and packed address are not checked. The message model has no
timing, so the port conflict and the splitter stall appear only in the
pipeline model, and the pipeline model has no banks. Liveness is checked
as rumur checks it: from every reachable state the completion of every line
is reachable, which does not show completion under every schedule. Reset
in flight is not modelled.

Revisions
---------

The models of the revisions ``eco1`` and ``eco2`` are the base models with
the revision's patch applied (``eco/eco1/model.patch``, then
``eco/eco2/model.patch``). ``make model-eco1`` and ``make model-eco2`` run
their clean runs in the revision's tree under ``build/revisions/``, and
``make model-faults-eco1`` and ``make model-faults-eco2`` their seeded
faults, in the same way as ``make model``. The patches make these changes:

* ``VARIANT`` is 1 in ``eco1`` and 2 in ``eco2``, and the clean runs are the
  revision's own.
* ECO 1's hit gives up the data port to a fill in the same cycle and is then
  sent back, and a hit that completes moves the pseudo-LRU bit
  (``ECO1_PORT_GATE``).
* ECO 1's hit is not given to a waiter of an entry, which is sent back as in
  the base. A last waiter that took the hit would leave its entry in the
  update's write cycle, where an invalidate makes the same update re-arm it.
* A miss that matches an installed entry whose read failed parks until an
  entry is freed (``PARK_ON_FAILED``), as the slice specification states
  for every revision.
* A new property: a line that waited for a failed read never completes with
  metadata. Every line joined to an entry when its error update installs is
  marked, and a marked line may only complete from the entry's result bit.
* In ECO 2 the sticky flag is set by every error beat, in the cycle of the
  fill, instead of by the error update.
* New covers: a lookup takes the way of its own tag update, that hit loses
  the data port, a lookup meets an update that does not install, a miss
  parks on an entry whose read failed, and in ECO 2 an error beat meets an
  invalidate and an error beat arrives for an entry that a replay re-armed.

Clean runs, as printed by ``make model-eco1`` and ``make model-eco2``:

=================== ======= ======== ========
Run                 States  Rules    Time (s)
=================== ======= ======== ========
Messages, ``eco1``  23,520  62,636   1
Pipeline, ``eco1``  99,533  252,449  10
Messages, ``eco2``  34,385  90,975   under 1
Pipeline, ``eco2``  212,941 535,295  24
=================== ======= ======== ========

The pipeline model of ``eco2`` has half again the states of the base
model's ECO 2 run (142,001), mainly from the bit that marks the entry a
replay re-armed, which only serves its cover. Leaving waiters out of ECO 1's
hit did not change a state count of these runs. The models issue an
eligible replay ahead of every tag-update read, so at their size a waiter
does not reach S1 in the read cycle of its own entry's update, and the
case is covered by none of them.

Every seeded fault of the base is caught in both trees, and so are the new
ones:

======================================== =====================================
Run                                      Reported
======================================== =====================================
Messages and pipeline, a miss re-arms an waiter of a failed read used metadata
installed entry whose read failed        (both trees)
(``failed-rearms``)
Pipeline, ECO 1's hit reads the pair     line used another metadata line
while a fill writes it                   (both trees)
(``eco1-port-ungated``)
Pipeline, ECO 1 as first written in      line used metadata read before an
``eco2`` (``eco2-ungated``)              invalidate
Messages, ECO 1 as first written in      eco 2 line used the data of an error
``eco2`` (``eco2-ungated``)              fill
======================================== =====================================

**The base models re-arm an entry whose read failed.** With the new
property and the park rule left out (``VARIANT`` 0 and ``PARK_ON_FAILED``
false, run once by hand on the ``eco1`` models), both models fail with
"waiter of a failed read used metadata". In the message model line 0 misses
on metadata line A, A's beat returns an error, the update installs, an
invalidate clears the way, and line 1 of A misses, matches the installed
entry and re-arms it. The second read succeeds, and line 0 replays and uses
its metadata instead of returning SLVERR. The RTL and the specification
park line 1 instead, so the fault lies in the base models only. They are
frozen with the base, so the gap stays in them and is closed in the
revisions' models. In ECO 2 this path is the normal one, because the failed
line is never installed and every later miss matches the failed entry.

**The flag is set by the beat.** The models as first written set the ECO 2
flag when an error update installs. An error beat whose entry is stale is
then never reported, although the channel controller answered an error.
The specification sets the flag on every error beat, in the fill cycle, and
the model follows it. The model checks only that a zero line is never
returned without the flag; the register read, the clear and their timing
are not modelled.

The revisions' models leave out what the base models leave out. In addition
they keep the base models' simplification of the meet in S2: a lookup that
is in S1 one cycle before the update's read cycle attaches to the filled
entry and waits for the install, where the RTL replays it at once. Both end
in a hit after the install. A hit that loses the data port does not move the
pseudo-LRU bit in the models, where the RTL moves it, which changes only the
choice between unreserved ways.

Reference model of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's reference model follows the revisions through
``eco/eco1/ref_model.patch`` and ``eco/eco2/ref_model.patch``, which also
add cases worked by hand to its check. ``eco1`` adds the revision number
and the resolution of a lookup in S1 (miss, hit, hit on the update's way,
lost data port, replay), which a bench can compare with the walker cycle by
cycle. A waiter gets no hit on the update's way. ``eco2`` stops the update hit on an error update, answers every line
of a failed metadata line with zeros and OKAY, and models ``STATUS`` bit 1
as it reads with nothing in flight. ``make sim-model-eco1`` and
``make sim-model-eco2`` run the patched check, and both print BENCH PASS.

Each case was also run on the model of the revision before it, with the
revision's check, and on the patched model with one rule taken out:

========================================= ================ =====================
Case                                      Previous model   Rule taken out
========================================= ================ =====================
``eco1``: the update installs, hit on its does not build   revision 0: replay
way; a fill of the same pair loses the    (no lookup
port; a fill of the other pair keeps the  resolution)
hit; an error update installs in ``eco1``
``eco1``: a stale update replays          does not build   stale bit ignored:
                                                           update hit
``eco1``: a waiter replays                does not build   waiter ignored:
                                                           update hit
``eco2``: an error update replays         update hit
``eco2``: waiting, later and either       SLVERR, the
policy lines of a failed metadata line    error data, two
return zeros with OKAY                    outcomes
``eco2``: the flag reads 1 after a failed reads 0
line, a write of 0 leaves it
``eco2``: a write of 1 clears it          passes (reads 0) clear left out:
                                                           reads 1
``eco2``: the core reset clears it        passes (reads 0) reset left out:
                                                           reads 1
========================================= ================ =====================

The stale case gives a replay in the base as well, so only the rule taken
out shows it failing, and the clear and reset cases can fail only in a
model that has the flag. The reference model predicts the flag from the
memory image's error marks, so it assumes that a metadata line is not
cached when its error mark is set, which the testbench ensures with an
invalidate. An error mark changed while lines of that metadata line are in
flight is not modelled.
