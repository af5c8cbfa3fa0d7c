Functional ECOs of the walker
=============================

The revisions ``eco1`` and ``eco2`` change the walker alone. Each is built by
``make eco1`` or ``make eco2`` from the routed walker of the revision before
it (the base's ``6_final.odb`` for ``eco1``) and from the revision's patched
source tree under ``$(BUILD)/revisions``. The top keeps its own layout and
takes the revised walker's views and GDS.

Flow
----

The patched RTL is synthesized by the base's own scripts. The patch step
(``flow/lib/functional_eco.py``) then compares the new netlist with the
routed database, end point by end point: register and clock-gate inputs,
memory inputs and output ports. Both netlists are simulated with two draws
of 65,536 random patterns, in four kinds (even, mostly equal, mostly 0 and
mostly 1), with every register output, memory output and input port a
shared start point by name and ``scan_en`` and ``test_mode`` held at 0. A
register's word is drawn for its Q, and its QN takes the complement, because
the kit's scan flops have QN alone. An end point whose values differ has
changed. Its cone is copied from the new netlist back to the nets that
already exist in the database with the same values. ABC proves each such
match, and each unchanged end point that reads the new logic, before the
patch is written. Each proof sweeps its cone (``fraig``) ahead of the SAT
call, and a proof left undecided counts as refuted. A match that fails is
dropped and the patch made again. The gates of the old cones that no load
reads any more are taken away.

An end point that sits behind buffers is patched at the top of its chain
when the chain leads to changed end points alone, all with the same new
value, so that the buffers that the base's repairs sized and placed stay.
Where a gate of its own drives the top and the new cone does not read it,
the new driver takes that gate's net and its place, and the gate is taken
away (``frozen.toml`` names the new cell beside it). Otherwise the top
buffer's input, or the top net's loads, take the new net.

A new register gets the scan twin of its cell. It joins the leaf clock net
and the scan chain of the nearest register on the same clock gate, or on
the ungated clock, right after it, so its chain grows by one flop and the
copy of ``reports/scan_chains.txt`` says so.

The placement step works on the new cells alone, in this order:

1. An old net that new cells read takes them through a ``BUFx2`` of its own,
   placed beside the old load nearest to them, when they lie more than 10 um
   beyond the net's own loads, and always when the net is an input port's.
2. Each new cell is put at the centre of the cells that drive it, except a
   driver that took an old gate's place.
3. Setup is repaired on the placement's estimates (``repair_design``, then
   ``repair_timing`` with the level's 20 ps margin and the coalescing
   reserve). Every other cell and net is dont_touch, except the old cells
   that the new nets load, whose sizes are put back afterwards.
4. Each changed end point and new register under the 10 ps hold margin takes
   ``BUFx2`` hold buffers on its pin, as the base's hold repair does.
5. The new cells are legalized with every other cell locked, with one free
   site on each side.

Wires are taken off the nets whose pins changed and the nets whose M1 or M2
wires cross a new cell, which would keep the router from its pins.

The routing step reads the placed DEF with every other net made special and
its wires made special wiring (each segment drawn out by its extension), so
that the router keeps them as fixed shapes and routes only the nets without
wires, in 6 rounds. The router checks corner spacing only among the nets
that it routes, so after each pass the routed nets are joined to the DEF and
the router's own checker (``drt::check_drc``) reads the joined database over
the boxes of the nets routed in the pass, in tiles of at most 40 um, since
its memory follows the box. Both nets of each marker are routed
again in the next pass with every other wire held. A pass scores its
markers, each one other than corner spacing counting as a thousand. The
passes end when a pass scores no better than the one before, whose wiring
is kept, or after ``ECO_PASSES`` (6 by default). The first pass routes its
nets in ``ECO_PARTS`` upright strips (2 by default), split at quantiles of
the new cells' x and each net taken by the x of its first pin, one router
session each, while the other strips' nets wait as special nets, because
the router's memory follows the nets that it routes.

The routed revision is then extracted, and at the slow corner every
combinational cell on a path under 30 ps of setup slack (the margin and 10 ps)
is taken to its SLVT twin, which has the same outline and pins, so no wire
changes. A swapped cell whose output falls under the hold margin at the fast
corner is put back. Fill is inserted by the base's ``finish.tcl``, and the
views are written one corner a session by ``abstract.tcl``.

The routed repair's way of routing (incremental global routing, then the
detailed router on the whole database) was not used, because the detailed
router then works over the whole die however small the change: the bank's
routed repair in R12 took 99 minutes and 9.9 GB for two resized buffers,
and the walker's full routing takes 2.4 hours and 17 GB.

Sign-off of a revision
----------------------

``signoff/svx_walker_eco1.toml`` and ``signoff/svx_walker_eco2.toml`` hold the
same locked limits as the base. Their ``[frozen]`` table compares the
revision with the one before it (ports, clock tree, placement, pins, pin
order and outline). The patch step writes the ``frozen.except`` list into
the revision's build folder (``frozen.toml``), one line for each cell taken
away and each register added, with its reason. The goal ``eco_changed_pct``
bounds the cells added or moved at 1% of the walker's cells, and
``scripts/check_frozen.py`` holds the same bound from the report's figures
(``make check-frozen-eco1``). The top's configurations
(``signoff/svx_slice_eco1.toml``, ``signoff/svx_slice_eco2.toml``) read the
top's own database and netlist, a GDS streamed with the revised walker and
the walker's views, and freeze the top's ports, netlist and clock tree
against its own final netlist.

``make eco-signoff`` runs the four configurations and then
``check-frozen``, the scan shift of each revision and the coalescing loop's
slack of ``eco1``.

Coalescing loop
---------------

``scripts/coalescing_slack.tcl`` (``make coalescing-slack-base``,
``coalescing-slack-eco1``) reports the worst setup slack at SS, on the
routed walker with its extracted parasitics, from the compare and
allocation registers of S1 (``u_miss.earlier_*``, ``u_miss.ahead_*``,
``u_miss.allocated``) to the coalescing entries, their clock gates and the
wait buffer's push stage (``u_miss.entry_*``, ``u_miss.allocated``,
``u_miss.g_entry*.u_gate``, ``u_wait.stage_*``). It fails under 100 ps.

===== ============================== ============== ======== =============
Run   Database                       Loop slack     Margin   Commit
                                     (ps)           (ps)
===== ============================== ============== ======== =============
R12   base walker                    +130.2         100      e48a60f
F1    scratch ``eco1`` walker        +133.6         100      6e774db
F2    scratch ``eco2`` walker        +133.6         100      6e774db
F3    scratch ``eco2`` walker        +133.6         100      35df81d
F5    ``eco1`` walker                +131.9         100      4656f8e
F9    ``eco1`` walker                +136.2         100      9b7a2e9
F10   ``eco1`` walker                +135.2         100      9b7a2e9
F12   ``eco1`` walker                +133.2         100      9e8d57c
F13   ``eco1`` walker                +132.1         100      78e518b
===== ============================== ============== ======== =============

The worst path of the base runs from ``u_miss.allocated[5]`` to the clock
gate of entry 1 (``u_miss.g_entry[1].u_gate``). On the scratch revisions it
starts at ``u_miss.ahead_set`` and ends at the same gate, and on the real
``eco1`` it starts at ``u_miss.allocated[3]`` and ends there. On F12 and
F13 it starts at ``u_miss.ahead_set``.

Scratch runs
------------

The RTL patches of ECO 1 and ECO 2 did not exist yet, so both revisions
were built from scratch patches of the same shape, kept in the build folder
and never committed. The scratch ``eco1`` adds a term to ``meet_update`` in
``svx_walker_miss.sv`` (a miss that meets an installing update is not sent
back at once), which feeds the wait buffer's push stage. The scratch
``eco2`` adds one register on the clock gate of ``reg_rdata`` and reads it
as ``STATUS`` bit 2. Their trees were copies of the working tree with the
patch applied, made by hand in the layout that ``eco/revision.mk`` makes,
and ``make`` ran with ``REVISION_TARGET_eco1=`` and
``REVISION_TARGET_eco2=`` so that it took those trees as they stood. The
base's folders were copied from R12 and held with ``make -o``.

F1 and F2 ran ``make`` for each walker, ``coalescing-slack`` and
``eco-scan-shift``, on 4 threads, then ``signoff run --only
logic,timing,layout,decks,project -j 2`` on both walkers side by side. The
function group was left out, because the scratch patches change behaviour
that the model and the testbench do not know.

======================== ============ ============ ============== ==============
Figure                   R12 base     F1 ``eco1``  F2 ``eco2``    F3 ``eco2``
======================== ============ ============ ============== ==============
End points changed       --           6            1              1
Cells added              --           18           5 (1 register) 7 (2 hold
                                                                  buffers)
Cells removed            --           16           2              2
Cells moved              --           0            0              0
Nets routed again        --           99           46             35
Router markers           0            0 (7 in      0              0
                                      pass 1)
Route time, peak memory  2.4 h, 17 GB 8 min,       1.5 min,       1.6 min,
                                      4.1 GB       2.4 GB         2.3 GB
Setup, flow (ps)         +2.7         +14.2        +14.2          +14.2
Hold, flow (ps)          +1.7         +0.8         -13.9          +0.7
Loop slack at SS (ps)    +130.2       +133.6       +133.6         +133.6
Scan shift               4 chains     4 chains     4 chains       4 chains
                         pass         pass         pass           pass
======================== ============ ============ ============== ==============

Nets routed again is the sign-off's ``nets_rerouted`` figure for F1 and F3,
and the flow's own count for F2, whose run ended before its report. The
flow's setup and hold are the finish stage's own reports on extracted
parasitics. The route time is the routing passes on 4 threads. The whole
revision, synthesis to views, took about 20 minutes.

In F1 the first routing pass ended with 7 markers (metal spacing and
end-of-line keep-out on M2) between a new wire and a held one::

    violation type: Metal Spacing
        srcs: net:_22863_ net:_22787_
        bbox = (45.0310, 97.5960) - (45.0320, 97.6050) on Layer M2

The second pass routed both nets again from the placed DEF and ended with
none. An earlier version ran 64 router rounds and then routed again in the
same session; the markers stayed from the fifth round to the 64th, and the
global routing of the released held net failed (DRT-0218), so the rounds
were cut to 20 and a marker's nets go to the next pass.

The sign-off runs of F1 and F2 passed lock, size, structure, placement,
frozen, grid, lvs, crossings, equiv, rtl, macros, parasitics, electrical,
corners, power, ir, exceptions, clocks, constrained and sdc (F2 not power
and ir, which it had not reached). ``frozen`` allowed the 16 removed cells
of F1 by the patch's own list. Both failed ``routing``::

    fail rules/Corner_Spacing/M2: 5 in .../svx_walker_eco1/routing/violations.txt:
      _01153_ and _21304_ at 40.776 94.707 um, _04427_ and _07335_ at 45.138 97.407 um ...
    fail rules/Corner_Spacing/M3: 6 in .../svx_walker_eco1/routing/violations.txt:
      _00003_ and _21076_ at 41.499 99.870 um, _04427_ and net6044 at 45.243 96.941 um ...

Each pairs a new wire with a held one. The router checks corner spacing
only between the nets that it routes, not against special wiring, so the
held nets must take part where a new wire passes them. A second pass that
routed again every held net with a wire within 50 nm of a new wire (490
nets) started with 1,064 markers, 8 GB and 2.5 minutes a round, and was
stopped. The fault stays open (see below). Both runs were stopped in the
deck's DRC, which had not ended after 20 minutes.

F2 failed ``slack`` as well: the new register reads ``reg_write`` straight
from its input buffer and missed hold by 14.4 ps at FF, and the extra load
on ``reg_write`` cost six ``view_meta`` registers up to 10.1 ps of setup::

    fail hold/func/FF: -0.014368 ns (at least 0), reg_write to u_regs.last_write$_DFFE_PP_/D
    fail setup/func/SS: -0.010087 ns (at least 0), reg_write to u_regs.view_meta[7]$_SDFFE_PN0P_/D; 6 of 12388 endpoints miss

The placement step now times every changed end point and new register on
the placement's estimates (it read -11.8 ps where extraction gave -13.9)
and puts ``BUFx2`` hold buffers on a pin under the flow's 10 ps hold
margin, as the base's hold repair does. F3 is ``eco2`` built again with
that step on F1's ``eco1``.

F3's sign-off ran ``--only structure,equiv,frozen,placement,routing,
slack,electrical,goals -j 4``. It passed structure, equiv, frozen,
placement, electrical and goals, and failed routing (11 corner spacing
faults on M2 and 14 on M3, those of F1 among them) and slack as above.
The frozen figures, held by ``check_frozen.py``:

===== ====== ======= ======= ====== ============== ============ ========
Run   Added  Removed Resized Moved  Nets rerouted  Share of     Check
                                                   cells (%)
===== ====== ======= ======= ====== ============== ============ ========
F1    18     16      0       0      99             0.06         PASS
F3    7      2       0       0      35             0.02         PASS
===== ====== ======= ======= ====== ============== ============ ========

F1's figures come from a run of ``--only frozen,placement,goals`` on F1's
walker after its first sign-off run was stopped. The check fails on
``tests/cases/frozen/moved_two_percent.json``, a report with 590 cells
moved (``make check-frozen-fails``), and the loop's slack script fails on
the base with its period cut by 100 ps (30.2 ps, ``make
coalescing-slack-fails``).

First build of the real ``eco1``
---------------------------------

The RTL patches of both ECOs landed near the end of this work, and F4 is
``make eco1`` on the tree that ``eco/revision.mk`` made from them. It first
stopped in the patch step on a tag macro's output that the patch took as
undriven: the macros' LEF names each bit of a bus as a pin of its own, so
neither macro outputs nor macro inputs had been counted. F1 to F3 ran
before this was mended. Their patches reach no memory, and ``equiv``
passed on them. With that mended,
the patch found the 12 end points that the specification's term reaches
(the four data pairs' ``ce_in`` and ``addr_in[0]``, and ``s2_hit``,
``s2_way`` and ``s2_port_lost``), proved 434 matches and 346 unchanged end
points, refuted 18, and added 116 cells for 110 taken away (0.38% of the
walker's cells). The placement's estimates then gave::

    eco: u_lookup.g_data[2].u_data.u_macro/ce_in hold 86.3 ps, setup -236.9 ps
    eco: u_lookup.s2_hit$_DFF_P_/D hold 71.5 ps, setup -25.4 ps

The copied gates keep the sizes that synthesis gave them, while the cones
that they replace were sized and buffered by the base's repairs, and the
data pairs' enable already had 2.7 ps in the base. The ECO flow has no setup
repair of its new cells yet, so the real ``eco1`` cannot close as built.
Its first routing pass routed 518 nets in 17 minutes at 7.5 GB on 4
threads and ended with 5 markers on 4 nets. The second pass, with 520 nets,
was stopped when this work ran out of time, so F4 reached neither fill nor
sign-off.

Setup of the real ``eco1``
--------------------------

F4's enable path was traced on its placed DEF with the placement's
estimates, against the same path of the base:

=================================== ================= =====================
Stage of the path                   R12 base          F4
=================================== ================= =====================
``s1_meta[0]`` to the valid-bit     881.1 ps          889.3 ps
select (``_31704_``), old cells
Select to the hit                   2 gates, 982.4 ps 5 new gates, 1222.8 ps
Hit to ``ce_in``                    AND3, OR2x2,      ``AO21x1`` driving
                                    ``BUFx2``,        25 fF (396 ps slew),
                                    1160.0 ps         1453.5 ps
Slack                               +60.1 ps          -233.4 ps
=================================== ================= =====================

Two causes stood behind the 116 copied cells. The simulation drew each
register's word for QN, so a register compared with a memory output was
inverted in the skewed kinds, the 21-bit tag compare never hit, and the hit
and way nets were constant in both netlists and matched nothing: the patch
copied the whole compare. And the term was ORed into ``s1_hit`` ahead of the
data pairs' address and enable, so the new netlist held no net equal to the
base's hit, way or pair read, and synthesis had put the term three gates
deep into the hit. The copied gates also kept the sizes that synthesis gave
them. The specification asks for the term beside the fill's, not behind the
tag compare.

The fixes: register words are drawn for Q. ``eco/eco1/rtl.patch`` keeps the
compare's hit, way and pair read as the base has them (``tag_hit``,
``tag_way`` and ``tag_read``, with the ``keep`` attribute) and ORs the term
after them, the pair read beside the fill at the enable. The enable differs
from the F4 patch's only when the compare and the term hit in the same
cycle, which the new assertion ``update_alone`` excludes. The placement
step repairs setup of the new cells alone (above). The revised patch passed
``make sim-eco1`` (13 runs and the bank's 6), the same runs with Verilator's
``--assert`` (``update_alone`` and the other assertions held), ``make
model-eco1`` (``walker_messages`` and ``walker_pipeline``), ``make
sim-model-eco1``, ``equiv`` in F5's sign-off, and the same for ``eco2`` on
it. Each row below is the patch and placement step alone, on R12's walker:

============================================== =========== ========= ==========
Patch and placement                            Cells added Cells     Worst new
                                                           removed   end point
                                                                     (ps)
============================================== =========== ========= ==========
F4: first patch, no repair                     116         110       -236.9
F4's patch, setup repair                       129         110       +4.6
F4's patch, Q words, setup repair              117         65        -50.4
Term beside the fill, no ``keep``, repair      314         168       -105.3
Term beside the fill with ``keep``, repair     181         136       -1.7
The same, Q words (F5)                         39          15        +14.5
F5, driver centre and old-net buffers (F9)     49          15        +19.0
============================================== =========== ========= ==========

Two further RTL forms were tried and dropped. Comparing the line with the
update's own address (``update_meta == s1_meta``) in place of the masked
entry compare copied a 26-bit comparator far from its inputs (118 cells,
-118.6 ps). Applying every early term to each entry's match before the
reduction made synthesis restructure the entry compare (172 cells).

After routing, F5's own final report read -37.9 ps, so the estimates were
about 50 ps kind to the new paths, as they were to the base's enable path
(+60.1 ps estimated, +4.5 ps extracted). F5's worst path no longer ran
through the tag compare but through the S1 entry compare, which arrives
(1009 ps) as late as the tag compare, and the term's six new gates::

    u_lookup.s1_meta[0]$_DFF_P_/QN ... _42824_/Y (INVx1)   1009.4
    eco1_cell_8/Y (AO33x2) ... eco1_cell_24/Y (AO21x2)     1191.4
    wire10249/Y (BUFx6f), load_slew10248/Y (BUFx12f)       1236.6
    u_lookup.g_data[3].u_data.u_macro/addr_in[0]           1242.3  slack -37.9

The specification's premise that the term arrives well ahead of the tag
compare does not hold in this layout. The VT swap step recovers most of
this on the routed database without moving a cell: on F5's database 37 cells
to SLVT took the worst setup slack from -37.9 ps to +1.2 ps, with the fast
corner's hold at +2.4 ps unchanged, and in F9 and F10 16 cells took it from
-43.2 and -44.7 ps to +13.8 and +14.6 ps.

Corner spacing against held wires
---------------------------------

The router's checker on the joined database finds the faults that the
sign-off's ``routing`` check reports. Its workers follow the GCell grid: on
the routed walker's own grid of 0.57 um the first check took 18 GB and was
killed, on one of 2.16 um it took 5.6 GB and half a minute for the 80 by
55 um box of F5's new wires. The same boxes on R12's walker hold no marker.

Which nets to route again decides whether the passes settle. None of the
rules tried made them converge:

=============================================== ======= ======= ======= =======
Markers after each pass                         Pass 1  Pass 2  Pass 3  Pass 4
=============================================== ======= ======= ======= =======
F5: both nets of each marker                    66      23      31      29
F6: marker boxes drawn into the held wiring     72      21 [#]_ --      --
F8: the held net alone                          65      59      --      --
F5's database, held net alone (probe)           29      23      22      --
F9: both nets, the fewest kept                  65      69      --      --
=============================================== ======= ======= ======= =======

.. [#] The router's own violations, from its sixth round to its fifteenth,
   when the pass was stopped.

In F6 each marker's box, 20 nm wider, was drawn into its held net's special
wiring so that the router would keep its distance. The router then stayed at
21 violations of its own from its sixth round to its fifteenth and was
stopped. A probe that gave the router the held nets within 1.5 um of the new
cells as regular nets with ``FIXED`` wiring (1,878 nets) took 9.2 GB in its
first round and was stopped. The flow now routes both nets again and keeps
the wiring of the pass with the fewest markers (F9).

Loads of old nets
-----------------

A new cone that reads an old net far from that net's loads stretches its
wire. F5 read 8 slew faults at up to 353.8 ps (against 320) on ``_14685_``
and ``_37259_``, and ``valid_bits`` registers lost up to 10.7 ps of setup on
nets that the new cells load. The placement step now puts the new loads
behind a buffer of their own beside the old load nearest to them when they
lie more than 10 um beyond the net's own loads, and always on an input
port's net, which is the scratch ``eco2``'s case (``reg_write``, -7.9 ps at
``view_meta``). In F9 it buffered 6 nets and the slew faults were gone. In
F7 (ECO 2) no new cell read an input port's own net, so the port rule has
not met a real patch.

ECO 2
-----

F7 is ``eco2`` on F5's walker, patch and placement alone. The patch found
143 changed end points, 128 of them the ``valid_bits`` registers, because
ECO 2's install term feeds every valid bit's set, and the patch copies each
end point's cone back to the nets that it shares with the database. It added
415 cells (one register) for 342 taken away, and the placement step put 60
old-net buffers and 12 repair cells beside them: 487 new cells, about 1.6%
of the walker's cells against the 1% bound, with the worst new end point at
-91.1 ps on estimates after repair and 1,437 nets to route. The run was
stopped before routing. A search for one database net whose new driver
would serve all 128 registers (simulating each shared net of their cones
driven by each candidate net of the new netlist) found none: in the base the
install term enters each valid bit's cone through several gates, and the
best candidate matched 114 of 174 end points.

The install decision is therefore cut in the RTL at a register that the base
holds and that every valid bit's set reads: the entry's stale bit, which
``update_install`` masks with the update queue's head. ``eco/eco2/rtl.patch``
marks an entry stale at a fill whose response is not OKAY, so the install
term, and with it every valid bit's cone, keeps its base logic. The stale bit
then no longer tells the re-arm whether the entry was invalidated, so the
result bit does: it takes the beat's response only for an entry that is not
stale and sees no invalidate in the fill's cycle, and an invalidate clears it
in every entry that is not installed. The re-arm reads stale with the result
bit clear, or an invalidate, and ECO 1's match term needs no change, since
the stale bit now covers a failed read. Only the meaning of the two bits
differs from F7's patch, and the walker behaves as before. The patch passed
``make sim-eco2`` (14 runs and the bank's 6), the same 14 runs with
Verilator's ``--assert``,
``make model-eco2`` (``walker_messages`` and ``walker_pipeline``) and
``make sim-model-eco2``. A bounded model check (SymbiYosys, ``abc bmc3``)
of the miss table against the F7 form of the patch, with the table's own
assertions taken as assumptions, the update's read and write cycles in
order and each line's S2 address its S1 address of the cycle before, found
the outputs equal for 12 cycles from reset (the re-arm, the install term in
the write cycle and ECO 1's match term in the read cycle compared). The 13th
cycle did not end in 40 minutes and was stopped. The miter is not kept in
the project.

F11 is the patch and placement step of ``eco2`` on F10's walker, against F7:

=============================== ============= =============
Figure                          F7            F11
=============================== ============= =============
Changed end points              143           43
Valid bits among them           128           0
Cells added by the patch        415           208
(registers)                     (1)           (1)
Cells removed                   342           101
Old-net and repair buffers      72            10
Share of the walker's cells     1.6%          0.72%
Worst new end point, estimates  -91.1 ps      +21.0 ps
Nets to route                   1,437         459
=============================== ============= =============

The 43 end points are the eight entries' stale, result and asked bits, their
two state bits each, ``s3_error``, ``s3_zero`` and ``reg_rdata[1]``, beside
the new ``meta_error`` register. The asked and state bits change because each
entry's restart reads the re-arm. The patch step's proofs had not ended
after 12 minutes of plain SAT on F11's valid-bit selects; swept with
``fraig`` first, all 412 took 21 seconds.

Runs F5 to F10
--------------

Each run is ``make eco1`` (or ``eco2``) on R12's walker with ``BUILD`` set to
this work's build folder and ``ECO_THREADS=4``, with the base's folders held
by ``make -o``. F6 ran in a folder of its own. F10 is F9 with one more
routing pass and the swap step run again by hand (below).

============================ ========== ========== ========= ========== ==========
Figure                       F4         F5         F7        F9         F10
                             ``eco1``   ``eco1``   ``eco2``  ``eco1``   ``eco1``
============================ ========== ========== ========= ========== ==========
Changed end points           12         12         143       12         12
Cells added by the patch     116        30         415       30         30
Cells added by the           --         9          72        19         19
placement step
Cells removed                110        15         342       15         15
Worst new end point,         -236.9     +14.5      -91.1     +19.0      +19.0
estimates (ps)
Nets routed in pass 1        518        193        --        198        198
Markers after each pass      5 (router) 66, 23,    --        65, 69     65, 69, 28
                                        31, 29                          in the
                                                                        fix's box
Route time, peak memory      17 min,    30 min,    --        27 min,    +6 min
                             7.5 GB     7.2 GB               7.0 GB
Cells taken to SLVT          --         --         --        16         16
Setup, flow (ps)             --         -37.9      --        +13.8      +14.6
Hold, flow (ps)              --         +0.1       --        +2.1       +1.8
Slew faults, flow            --         8          --        0          0
Loop slack at SS (ps)        --         +131.9     --        +136.2     +135.2
Scan shift                   --         4 chains   --        --         4 chains
                                        pass                            pass
============================ ========== ========== ========= ========== ==========

F6 (marker boxes drawn into the held wiring) and F8 (held nets alone routed
again) were stopped in their second pass and are described above. F9's
second pass left more markers than its first, so the flow kept the first
pass's wiring, which held a short between ``_04553_`` and ``_23136_`` on M2
and an end-of-line fault between ``_00881_`` and ``_04457_``. F10 routed
those six nets again with everything else held (24 nets with the nets
that have no wire, 6 minutes) and ran the save, swap and finish steps on
the result, with the swaps aimed at 30 ps over the margin instead of F9's
10 ps (16 cells either way). The checker then found 28 corner spacing markers and nothing
else in the boxes of those nets. A check of the whole area of the new wires
on the same database was killed for memory while the machine was shared.

The sign-off runs (``signoff run signoff/svx_walker_eco1.toml -D
build=... -j 4``, 21 minutes and 7.6 GB each):

================= ============================= ============================= =============================
Check             F5                            F9                            F10
================= ============================= ============================= =============================
routing           FAIL: corner spacing 10 on    FAIL: corner spacing 24 M2,   FAIL: corner spacing 26 M2,
                  M2, 14 on M3, 1 on M4         31 M3, 1 M5; end of line 4;   33 M3, 1 M5
                                                short 1
drc (52 of 256    FAIL: M2.S.6 3, M3.S.6 8      FAIL: M2.S.6 13, M3.S.6 11    FAIL: M2.S.6 14, M3.S.6 12
windows)
lvs               PASS                          FAIL: the short               PASS
slack             FAIL: setup SS -59.7 ps,      FAIL: setup SS -6.4 ps,       FAIL: setup SS -8.2 ps,
                  20 end points                 2 end points                  2 end points
electrical        FAIL: 8 slew faults, worst    PASS                          PASS
                  353.8 ps on eco1_cell_24/A2
record            ERROR: no row for             ERROR: the same               ERROR: the same
                  ``svx_walker_eco1`` in
                  ``runs/signoff.csv``
Checks passed     25                            25                            26
================= ============================= ============================= =============================

Every run passed lock, size, structure, design, frozen, placement, grid,
crossings, equiv, macros, parasitics, corners, power, ir, exceptions,
constrained, clocks, sdc, bench, rtl, gatesim, coverage, mutants and goals,
and F10 passed lvs and electrical as well. Each worst setup path runs from
``u_lookup.s1_meta[0]`` to ``u_lookup.g_data[3].u_data.u_macro/ce_in``.
The frozen figures (``make check-frozen-eco1``):

===== ====== ======= ======= ====== ============== ============ ========
Run   Added  Removed Resized Moved  Nets rerouted  Share of     Check
                                                   cells (%)
===== ====== ======= ======= ====== ============== ============ ========
F5    39     15      0       0      292            0.13         PASS
F9    49     15      9       0      194            0.16         PASS
F10   49     15      9       0      198            0.16         PASS
===== ====== ======= ======= ====== ============== ============ ========

``check-frozen-fails`` and ``coalescing-slack-fails`` fail as they must on
their cases (2.00% and 30.2 ps).

Setup at the data pairs' enable
-------------------------------

F10's miss was traced on its database with the sign-off's own SS
parasitics (``report_checks`` through the new cells). It does not pass
through the S1 entry compare. It runs from ``s1_meta[0]`` through the
valid-bit select and the tag compare to the kept ``tag_way[1]``, which
arrives at 1,021 ps as in the base, and then through the patch's cells:

=============================== ========================== ==========================
Stage                           R12 base                   F10
=============================== ========================== ==========================
``tag_way[1]`` (``_32477_``)    1021.9 ps                  1021.2 ps
Pair read (AND3 ``_42889_``)    1088.2 ps, 1.2 fF load     1109.4 ps, 4.6 fF load
Enable gate                     ``OR2x2`` ``_42890_``,     new ``OR3x1``, 1138.9 ps
                                1136.1 ps
To ``g_data[3]`` ``ce_in``      ``place4627`` (``BUFx3``), three new buffers,
                                1196.4 ps                  1220.3 ps
Slack                           +11.4 ps                   -8.2 ps
=============================== ========================== ==========================

The base's column is the flow's extraction, F10's the sign-off's. The patch
had taken away the base's enable gate together with the buffers behind it
(``place4624`` to ``place4627``, ``place4629``, ``place4650`` and
``place4683``), put the new
OR3 among its drivers, and the setup repair drove the two macros' pins from
there through three new buffers, 24 ps more than the base's one. The second
miss, ``s2_port_lost`` (-5.5 ps), took four new gates after ``tag_way[1]``.
The cause is the new cells' place and the loss of the base's buffers, not
the depth of the term after the entry compare.

The patch step now patches a changed end point at the top of its buffer
chain (see Flow), so the new enable and address gates drive the base's own
nets from the places of the gates that they replace, and the base's buffers
stay. An RTL form that kept the lost port beside the tag compare as well
(``tag_lost``, with the ``keep`` attribute) was dropped: synthesis then
mapped the pair address straight from the tag macros' outputs, and the
patch copied the tag compare (83 cells against 30). ``eco/eco1/rtl.patch``
keeps F10's logic and adds the ``keep`` attribute to ``compare_line``. The
patched bench, the ``--assert`` runs, ``model-eco1``, ``sim-model-eco1`` and
``sim-eco1-before`` passed with it.

F12 and F13 are ``make eco1`` on R12's walker with these changes. F12 kept
its first routing pass, which held a short, because its second left one
marker more, so the passes are now scored with a marker other than corner
spacing counting as a thousand, and F13 is F12 with that rule (commit
78e518b, whose tiled check came after F13). Setup of the changed end points
at SS with the sign-off's parasitics:

============================================= ========== ========== ==========
End point (ps)                                F10        F12        F13
============================================= ========== ========== ==========
``g_data[0]`` ``ce_in``                       +13.0      +25.4      +25.7
``g_data[1]`` ``ce_in``                       +20.2      +14.7      +13.7
``g_data[2]`` ``ce_in``                       +0.3       +35.2      +35.4
``g_data[3]`` ``ce_in``                       -8.2       +39.2      +38.4
``g_data[0]`` ``addr_in[0]``                  +22.2      +62.4      +62.5
``g_data[1]`` ``addr_in[0]``                  +32.5      +45.8      +43.8
``g_data[2]`` ``addr_in[0]``                  +8.0       +27.3      +27.3
``g_data[3]`` ``addr_in[0]``                  +7.7       +65.7      +65.0
``s2_hit``                                    +51.7      +75.3      +74.1
``s2_way[0]``, ``s2_way[1]``                  +68.6,     +102.0,    +105.8,
                                              +79.6      +91.6      +90.0
``s2_port_lost``                              -5.5       +35.3      +32.9
Worst setup of the walker                     -8.2       +3.2       +3.6
============================================= ========== ========== ==========

The walker's worst path in F12 is the base's own, from ``reg_write`` to
``u_regs.view_meta[7]``, which R12 signed off at +0.9 ps.

Runs F11 to F18
---------------

F11 is the patch and placement step of ``eco2`` on F10's walker (above).
F12 and F13 are ``make eco1`` on R12's walker, and F14 and F16 to F18 are
``make eco2`` on F13's walker, each with ``BUILD`` set to this work's build folder,
the base's folders held by ``make -o`` and F13's folder held as well for
``eco2``. The base's Makefile changed while F13 ran, and on its way to the top's GDS
the first F13 run synthesized the top again and rebuilt the bank up to its
routing, where it was stopped. The
base's folders were copied again from R12, and every stamp, routed
database, final database and slow view of the three base levels is now held
with ``-o`` besides the four files that the hold list named. F14's first
attempt reached 9.1 GB in the router's first round on 4 threads and was
stopped. On 2 threads it still took 8.4 GB in the first round and 9.8 GB
(10.1 GB by ``time``) later in the pass, over the 9 GB that a process of
this work may take, so the thread count is not what sets the router's
memory here. F16 ran on 4 threads, and its first pass (684 nets) was
stopped in the router's first round when it passed 9 GB. The first pass now
routes its nets in strips (see Flow). F17 used two: the first (290 nets)
took 5 minutes and 4.2 GB, and the second (394 nets, nearer the data
macros) passed 9 GB in its first round and was stopped. F18 used four and
one pass (``ECO_PARTS=4 ECO_PASSES=1``), so that its sign-off could run in
the time left. Its strips of 175, 115, 129 and 265 nets took 4 to 12
minutes and 3.9, 5.5, 5.0 and 9.4 GB (8.9 GiB, just under this work's
watch, which counted in GiB), and the pass left 334 markers: 201 corner
spacing, 59 shorts, 12 metal spacing, 60 end-of-line faults, a cut short
and a min width. In strips the first pass left 59 shorts where F14's one
session left 3, so the strips trade memory for faults where they meet, and
a second pass on them was not run.

F14's first pass (677 nets) left 165 markers, 3 of them shorts, and its
second (252 nets) 131, with 5 shorts and 4 end-of-line faults, so the flow
kept the first. Its sign-off was stopped after two failures: ``structure``
found a loop through ``eco2_cell_163`` and a net, ``eco2_net_163``, with
four drivers, and ``lvs`` the three shorts. The patch step had named new
nets by the size of its set of new nets, which shrinks when a net is driven
anew in an old net's place, so the cone of the new register, resolved after
that, took names already in use. New nets now take a count of their own
(commit 72a8139), and F16 is ``eco2`` built again with it. F15 is one pass by
hand on F14's kept wiring that routed again only the nets of the 5 markers
other than corner spacing (8 nets and the 18 without wires, 4 minutes,
4.9 GB): it left 127 corner spacing markers in its box and nothing else,
which suggests releasing those nets alone while such markers remain. F15
was not signed off, since F14's netlist was wrong.

============================ ========== ========== ========== ==========
Figure                       F12        F13        F14        F18
                             ``eco1``   ``eco1``   ``eco2``   ``eco2``
============================ ========== ========== ========== ==========
Changed end points           12         12         43         43
Cells added by the patch     30         30         208        208
Cells added by the           7          7          10         10
placement step
Cells removed                8          8          101        101
Worst new end point,         -15.2      -15.2      +21.0      +21.0
estimates (ps)
Nets routed in pass 1        171        171        677        684
Markers after each pass      43, 44     43, 44,    165, 131   334
                                        38, 32, 29
Route time, peak memory      14 min,    32 min,    44 min,    27 min,
                             7.0 GB     6.9 GB     10.1 GB    9.4 GB
Cells taken to SLVT          28         28         10         0
Setup, flow (ps)             +13.6      +14.4      +11.9      +9.8
Hold, flow (ps)              +2.8       +2.6       -2.2       +3.3
Loop slack at SS (ps)        +133.2     +132.1     --         --
Scan shift                   --         4 chains   4 chains   4 chains
                                        pass       pass       pass
============================ ========== ========== ========== ==========

F14's hold miss in the flow is a base path, from ``u_lookup.fill_data[396]``
through its hold buffer to ``g_data[3]``'s ``wd_in[140]`` at FF.

The sign-off runs (``signoff run signoff/svx_walker_eco1.toml -D
build=... -j 4``, likewise ``eco2``, each in an output folder of its own):

================= ========================== ========================== ========================== ==========================
Check             F12                        F13                        F14 (stopped)              F18
================= ========================== ========================== ========================== ==========================
structure         PASS                       PASS                       FAIL: a loop through       PASS
                                                                        ``eco2_cell_163``, a net
                                                                        with four drivers
routing           FAIL: corner spacing 14    FAIL: corner spacing 13    --                         FAIL: shorts 59, corner
                  M2, 24 M3; short 1         M2, 18 M3                                             spacing 201, end of line
                                                                                                   60, metal spacing 12, cut
                                                                                                   short 1
drc (52 of 256    FAIL: M2.S.6 5, M3.S.6 13  FAIL: M2.S.6 7, M3.S.6 9   --                         FAIL: M2.S.6 34, M3.S.6 60
windows)
lvs               FAIL: the short            PASS                       FAIL: 3 shorts             FAIL: 28 shorts
slack             PASS: setup SS +3.2 ps,    PASS: setup SS +3.6 ps,    --                         FAIL: setup SS -14.4 ps,
                  hold +4.0 ps               hold +3.9 ps                                          13 end points
record            ERROR: no row for          ERROR: the same            --                         ERROR: the same for
                  ``svx_walker_eco1`` in                                                           ``svx_walker_eco2``
                  ``runs/signoff.csv``
Checks passed     26                         27                         --                         25
================= ========================== ========================== ========================== ==========================

F12 and F13 passed lock, size, structure, design, frozen, placement, grid,
crossings, equiv, electrical, macros, parasitics, corners, power, ir,
exceptions, constrained, clocks, sdc, bench, rtl, gatesim, coverage,
mutants and goals. F14's run had passed lock, size, design, frozen,
placement and grid when it was stopped, and its frozen figures come from a
run of ``--only frozen,placement,goals`` on the same database. F18 passed
25 checks, structure and equiv among them with the fixed names, and failed
routing, drc, lvs, slack and record. Its setup miss at SS is a base
path, from the ``reg_write`` port through the register block's write decode
to ``u_regs.view_meta[7]`` (F13: +3.6 ps). The new flag's clear reads that
decode (``_14855_``, through a load buffer of its own), and the strips
routed nets around the new cells again. Which of the two costs the 18 ps
was not traced. The frozen figures
(``scripts/check_frozen.py`` on each run's report):

===== ====== ======= ======= ====== ============== ============ ========
Run   Added  Removed Resized Moved  Nets rerouted  Share of     Check
                                                   cells (%)
===== ====== ======= ======= ====== ============== ============ ========
F12   37     8       22      0      234            0.12         PASS
F13   37     8       22      0      234            0.12         PASS
F14   218    101     10      0      715            0.72         PASS
F18   218    101     0       0      720            0.72         PASS
===== ====== ======= ======= ====== ============== ============ ========

Open and not run
----------------

* ``eco2`` is not routed clean within 9 GB. Its first pass routes about 680
  nets (the 460 whose pins changed and the 200 whose low wires cross a new
  cell) over much of the walker. In one router session that took 9.1 GB in
  the first round on 4 threads and 9.8 GB on 2 (F14, F16). In four strips
  (F18) it stayed at 9.4 GB (8.9 GiB) in its largest strip but left 59
  shorts where the strips meet, and no second pass was run for lack of
  time. Strips that overlap, or a second pass in strips, are not tried.
* F18 misses setup at SS by 14.4 ps on the base's path from ``reg_write``
  to ``u_regs.view_meta[7]`` (13 end points, 66.3 ps in all), which F13
  signed off at +3.6 ps. Its cause is not traced.
* When a pass leaves markers other than corner spacing, the next pass might
  route again those markers' nets alone (F15: F14's 3 shorts and 2 other
  faults gone with 26 nets routed). The flow still releases every marker's
  nets.
* Corner spacing against held wires is found by the flow but not removed.
  F13's passes went from 43 markers to 32 and its sign-off read 31 (13 on
  M2, 18 on M3, against F10's 60), with the deck's M2.S.6 and M3.S.6 at 7
  and 9 in its 52 windows. A probe on F13's kept wiring gave the router the
  47 nets of its last markers that the patch had not changed as regular nets
  with ``FIXED`` wiring, and released the other 2. It took 6 minutes and
  5.6 GB and left 32 markers, 2 of them shorts, so fixed wiring does not make
  the router keep its corner distance either. A router that checks corner
  spacing against wiring that it may not move is still needed.
* ``record`` fails on every revision run because ``runs/signoff.csv`` has no
  row for ``svx_walker_eco1`` or ``svx_walker_eco2``: a run with
  ``--record`` and those rows are for the file's owner.
* The top's revisions (``svx_slice_eco1``, ``svx_slice_eco2``) were not
  signed off. F13's walker GDS was streamed into the top's GDS of ``eco1``
  by ``make eco1``, but the top's ``levels`` check needs a walker run that
  passes in full, which no revision has while corner spacing stays.
* ECO 2's patch rests on the re-arm, which reaches each entry's asked and
  state bits, so 24 of its 43 end points are those cones copied. A patch
  that drives a new re-arm into the base's restart terms would need a net
  of the new netlist with the function that the old readers want, which
  synthesis did not give.
* The bounded check of ECO 2's two encodings reached 12 cycles. The bench
  and the models cover the function beyond that, not a proof.
* The port rule of the placement step did not meet a real patch (above).
* The top's pending rows (``svx_slice:macros``, ``svx_slice:clocks``) name
  the base's configuration alone. The same misses stand on the top of a
  revision, whose layout is the base's.
* ``finish.tcl`` and ``abstract.tcl`` run with the walker's own thread
  count of 8. Their steps are single-threaded, and only the ECO's own
  sessions take ``ECO_THREADS`` (4 by default).
* The changed end points rest on simulation. ABC proves every match that a
  patch uses and every unchanged end point that reads the new logic, but an
  end point that reads none of it and differs only on rare inputs would be
  missed until ``equiv`` fails at sign-off. A buffer chain's top is chosen by
  the same simulated values.
* The specification's revisions section does not yet describe the keep
  attribute on ``compare_line`` (ECO 1), ECO 2's stale and result bits as
  ``rtl.patch`` now sets them, or the cause of F10's setup miss, which lay
  in the new cells' place and not in the entry compare.
