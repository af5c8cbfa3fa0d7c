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
shared start point by name and ``scan_en`` and ``test_mode`` held at 0. An
end point whose values differ has changed. Its cone is copied from the new
netlist back to the nets that already exist in the database with the same
values. ABC proves each such match, and each unchanged end point that reads
the new logic, before the patch is written. A match that fails is dropped
and the patch made again. The gates of the old cones that no load reads any
more are taken away.

A new register gets the scan twin of its cell. It joins the leaf clock net
and the scan chain of the nearest register on the same clock gate, or on
the ungated clock, right after it, so its chain grows by one flop and the
copy of ``reports/scan_chains.txt`` says so.

The placement step puts each new cell at the mean of the cells it meets and
legalizes the new cells alone, every other cell locked, with one free site
on each side. Each changed end point and new register is timed on the
placement's estimates, and one under the 10 ps hold margin takes ``BUFx2``
hold buffers on its pin. Wires are taken off the nets whose pins changed and the nets
whose M1 or M2 wires cross a new cell, which would keep the router from its
pins. The routing step reads the placed DEF with every other net made
special and its wires made special wiring (each segment drawn out by its
extension), so that the router keeps them as fixed shapes and routes only
the nets without wires, in 20 rounds. The nets that its markers name are
routed again from the placed DEF in a next pass, up to three passes. The
new wiring is then joined to the placed DEF, fill
is inserted by the base's ``finish.tcl``, and the views are written one
corner a session by ``abstract.tcl``.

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
===== ============================== ============== ======== =============

The worst path of the base runs from ``u_miss.allocated[5]`` to the clock
gate of entry 1 (``u_miss.g_entry[1].u_gate``). On the scratch revisions it
starts at ``u_miss.ahead_set`` and ends at the same gate. The loop's slack on
a real ``eco1`` is still to be measured.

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

Open and not run
----------------

* The new cells need a setup repair of their own (sizing and buffering of
  the new cells alone, ahead of legalization) before the real ``eco1`` can
  close. Neither real revision has been signed off, and the loop's slack on
  the real ``eco1`` is not known.
* Corner spacing against held wires (11 faults in F1, 23 in F2) is open.
  The held nets beside the new wires must be routed with them, at a cost
  that stays incremental.
* No function group (bench, gate simulation, coverage, mutants) ran on a
  revision, and no deck DRC ended.
* The top's revisions (``svx_slice_eco1``, ``svx_slice_eco2``) were not
  signed off. Their GDS rule streams the top's DEF with the revised walker,
  and their ``levels`` check needs a walker run that passes in full.
* The top's pending rows (``svx_slice:macros``, ``svx_slice:clocks``) name
  the base's configuration alone. The same misses stand on the top of a
  revision, whose layout is the base's.
* ``finish.tcl`` and ``abstract.tcl`` run with the walker's own thread
  count of 8. Their steps are single-threaded, and only the ECO's own
  sessions take ``ECO_THREADS`` (4 by default).
* The changed end points rest on simulation. ABC proves every match that a
  patch uses and every unchanged end point that reads the new logic, but an
  end point that reads none of it and differs only on rare inputs would be
  missed until ``equiv`` fails at sign-off.

In F3 the hold buffers on the new register cleared its hold (+0.7 ps in the
flow's report, and every hold check of the sign-off passed), but setup
still missed on four ``view_meta`` registers, by 7.9 ps at most::

    fail setup/func/SS: -0.007908 ns (at least 0), reg_write to u_regs.view_meta[7]$_SDFFE_PN0P_/D; 4 of 12388 endpoints miss

``reg_write`` has no buffered copy inside the walker, so the new cone takes
the port's own net, and its wire to the new cells slows the paths that the
port budget already holds close. A new cone that reads an input port should
take it through a buffer of its own beside the port's existing loads. The
real ECO 2 reads the ring's address in its status read, so it meets the same
case. This is open.
