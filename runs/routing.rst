Routing and the first sign-off runs
===================================

Both partitions were built from synthesis to GDS in run R1, each in its own
build folder, the bank on 4 threads and the walker on 8. Detailed routing
took 53 minutes for the bank and 114 minutes for the walker, which needed
ten rounds to clear its last 15 markers. Both routed with no marker and no
global-route overflow.

===== ====== ========= ========= ========== ============== =========
Run   Level  Setup     Hold      Slew       Router markers Route time
             (ps)      (ps)      violations after rounds   (min)
===== ====== ========= ========= ========== ============== =========
R1    bank   +12.1     +7.1      35         0              53
R1    walker -21.4     +2.7      0          0              114
===== ====== ========= ========= ========== ============== =========

These are the flow's own figures after extraction, slew at the slow corner.

Bank slew repair
----------------

The bank's first sign-off run (S1) failed the slew limit on 35 pins at the
slow corner and 67 at the fast one::

    fail slew/func/SS: 35 pins over; worst _11957_/A1 0.3296 ns (at most 0.32)
    fail slew/func/FF: 67 pins over; worst _11957_/A1 0.3354 ns (at most 0.32)

All of them hang on two ``BUFx10`` placement buffers of 98 loads each,
which the repair before routing had judged from estimated wires. The first
repair swapped the two drivers to SLVT on the routed database. That left the
fast corner 52 pins over, and, because the database was saved after
extraction, it lost the router's patches: sign-off then counted 7,869
minimum-area and 1,899 corner-spacing faults on M2 to M4 and three wires
missing from the GDS. The repair stage now finds the drivers in one session
and resizes them in another that reads the routed database afresh, with only
the resized cells free to move and their nets routed again
(``BUFx10`` to ``BUFx16f``).

First sign-off runs
-------------------

Each run below is ``signoff run`` in full, in both modes, on the level's
routed database as it stood.

===== ====== ======= ============================================== =========
Run   Level  Verdict Failed checks                                  Commit
===== ====== ======= ============================================== =========
S1    bank   FAIL    gatesim, electrical, record                    849e1d1
S2    bank   FAIL    gatesim, electrical, routing, drc, lvs         b32eb14
S1    walker FAIL    design, slack, ir                              274af54
S2    walker FAIL    gatesim, slack, ir                             7156590
S4    bank   PASS                                                   18e77f2
S3    walker FAIL    slack, ir                                      18e77f2
===== ====== ======= ============================================== =========

S2 is the run on the SLVT swap that lost the router's patches. S3 of the
bank passed, but the RTL was edited while it ran, so it was repeated as S4. S1 of the
walker read an ``ifndef SYNTHESIS`` block that held a flag flop beside the
assertions, which the design check counts as a tool switch. In S1 and S2
the gate-level runs stopped at time 0 on assertions of the levels that the
bench simulates as RTL (the write path's balance check, the bank's
``pointer_next``, the walker's ``fill_expected``), because those levels
start from random states. Every module's checks now wait for its first
reset, with a flag flop that has no load and is removed in synthesis.

The bank passes every check in S4:

======================= =========== =======================================
Figure                  Bank (S4)   Walker (S3)
======================= =========== =======================================
Setup slack, SS         +24.6 ps    -21.4 ps (7 endpoints)
Hold slack, FF          +7.9 ps     -3.7 ps (1 endpoint, a scan input)
Clock latency, SS       275 ps      321 ps
Clock skew              70 ps       79 ps
Port skew               26 ps       25 ps
Clock slew              21.5 ps     47.5 ps
Static drop             0.27%       2.03% (limit 1%)
Power at 943 ps, TT     15.4 mW     39.7 mW
Placed cells            15,420      31,162
Utilization             48.0%       51.2%
Router markers, DRC     0, 0        0, 0
======================= =========== =======================================

The walker's remaining setup misses run from ``u_lookup.s2_way`` into the
offset count, and its drop peaks at the tag macro ``u_lookup.g_tag[1]``.
Its metadata inputs now take 10% of the period as least delay outside, like
the bank's fill bus, which cleared the three metadata hold misses of S2.
The walker's routed database was built before that change, and both
partitions before the reset flags were added, so both must be rebuilt.

Scan shift runs through the routed netlists of both partitions pass: the
bank's two chains of 1,793 and 1,792 flops and the walker's four of 1,388
and 1,387.

Top
---

The top was placed and its tree built on the partitions' views from R1
(commit 644f828). The tree builder balanced the top's registers to the
partitions' insertion delays (243 to 296 ps in their views) with chains of
up to 17 delay buffers, and left the top's registers as late as 904 ps at the slow corner, while
the root clock gates sit at 374 ps::

    Clock core_clk
     904.07 source latency g_holdoff[3].u_holdoff_bank.remaining[1]$_SDFFE_PP0P_/CLK ^
    -374.55 target latency u_gate_bank3.u_cell/CLK ^
    --------------
     554.32 setup skew

The slave port's inputs, whose least delay is 0 from the registers' mean
arrival, then missed hold on 2,835 endpoints by up to 115 ps. The hold repair
stopped after 4,631 buffers (RSZ-0060) at -63.3 ps on 1,680 endpoints, and
global routing was still removing overflow after 17 extra rounds and 24
minutes, so the run was stopped. A tree built without insertion delay was
tried on the same placement and gave hold -186.3 ps on 939 endpoints and
setup -176.1 ps before repair, since the partitions' registers then run
about 230 ps behind the top's. A third probe (K3) hung the root clock gates on
the clock port's net and put a chain of six or ten ``BUFx12`` between the
port and the rest of the tree, which was built without insertion delay.
Hold then read -151.0 ps on 1,672 endpoints and -244.5 ps on 2,707, because
the top's own registers spread from about 240 ps (the merge stages) to
500 ps (the fill registers behind ``u_gate_fill``) before any chain. The
top therefore needs a tree of its own design, with its gated branches
balanced across the die, before it can be balanced against the partitions,
and shorter trees inside the partitions would leave less to balance.

===== ================= ========= ========= ============ ==================
Run   Stage             Setup     Hold      Hold buffers Note
                        (ps)      (ps)
===== ================= ========= ========= ============ ==================
K1    top tree          -221.4    -63.3     4,631        repair ran out
G1    top global route  --        --        --           stopped, overflow
K2    top tree, no      -176.1    -186.3    --           before repair
      insertion delay
K3    top tree, chain   -247.1    -151.0    --           six buffers,
      to the root                                        before repair
===== ================= ========= ========= ============ ==================

Not run: detailed routing, GDS and the layout checks of the top, flat timing
across the levels, the clock-level, IR-share and idle-power scripts (each
needs the top's sign-off run), and the scan shift run at the top.

Partitions rebuilt (R2)
-----------------------

Both partitions were rebuilt from synthesis with the RTL and constraints of
commit 4267c1d (``make final-LEVEL abstract-LEVEL``, bank on 4 threads,
walker on 8). The walker lays M5 straps over its memories at a fifth of the
core's pitch, joined to its M6 straps, and its setup repair keeps 20 ps in
hand. A slip in a shell command ended both routing runs 55 minutes in; they
were started again from their tree databases, and their routing stages then
took 83 minutes (bank) and 128 minutes (walker) beside the top's runs.

The walker's second sign-off run on it (S6 of the walker, with
``--record``) passed in full:

======================= =========== =====================================
Figure                  Walker (S6) Walker before (S3)
======================= =========== =====================================
Setup slack, SS         +0.9 ps     -21.4 ps (7 endpoints)
Hold slack, FF          +4.1 ps     -3.7 ps (1 endpoint)
Static drop             0.39%       2.03% (limit 1%)
Clock latency, SS       322 ps      321 ps
Clock skew              79 ps       79 ps
Port skew               27 ps       25 ps
Clock slew              50.8 ps     47.5 ps
Power at 943 ps, TT     39.5 mW     39.7 mW
Placed cells            30,212      31,162
Router markers, DRC     0, 0        0, 0
======================= =========== =====================================

The bank's first run on its rebuilt database (S5 of the bank) passed every
check but the slew limit at the fast corner::

    fail slew/func/FF: 12 pins over; worst place2168/A 0.324 ns (at most 0.32), _11203_/A 0.3236 ns (at most 0.32)

The flow's own extraction read those pins under the limit (at most 307 ps),
so its slew repair had resized one driver only. The repair now looks for
pins within 20 ps of the limit, at each corner in turn.

The top routed and its first full sign-off (R4, S2 of the top)
-------------------------------------------------------------------

The top was built from its floorplan on R2's views (tree K8: setup +1.3 ps,
hold +8.3 ps, 3,090 hold buffers, 248 pads). Global routing ended with no
overflow and detailed routing with no marker in 53 minutes (08:36 to 09:29).
Its repair on the routed database resized 116 slew drivers and added 145
hold buffers (424 cells in all) on extracted parasitics; its first routing
stopped with DRT-1231 on a pin whose net it had not touched, and the rerun,
with that net unrouted, ended after 64 rounds with 587 markers. The flow's
final figures: setup +7.0 ps, hold +5.6 ps, 29 slew violations.

``signoff run`` in full on it (S2 of the top) passed 23 checks, slack among
them, and failed macros, electrical, clocks, ir, drc, lvs and record, as
listed in signoff/pending. The bank's rerun of its slew repair passed in
full (S7 of the bank, with ``--record``).

The top's second routing (R5, R6)
---------------------------------

S2 of the top also left 3,456 V6 spacing and width faults over the walker,
where the top's M6 to M7 connects of the grid fell on the walker's own
straps; the connect over the walker now takes a cut pitch of 0.078 um. Its
IR check found no M9 wire under the bump feed points of the configuration:
the top's M9 straps now lie under the bumps (VDD at x = 25 + 50k um, VSS at
50 + 50k um, checked on the floorplan database). Its 29 slew pins at SS lay
on long wires in the channels, so the top's repair now bounds wires at
150 um, and repairs again after the routed database is legalized. The
repair on the routed database destroys the wires of the nets on cells
within 0.3 um of each changed cell before it routes again, and then routes
the nets of any remaining marker again, up to three times (S2 had kept 587
markers from the router's second round to its 64th).

R5 bounded wires at 100 um, which added about 2,200 buffers; its global
routing was stopped past its 19th extra round. R6, with the 150 um bound,
ended global routing with no overflow after 26 extra rounds (9 minutes,
956,914 um of wire) and was in detailed routing when the session's stop
ended it. The machine was then replaced, so R6's databases were lost, and
run R7 rebuilt every level from the checkout (see below).

A clean rebuild of the bank
---------------------------

A bank built from a clean checkout of commit aa71267 on 4 threads gave
floorplan, placement, tree and routed databases byte-identical to those of
R2. Its repair on the routed database, with the neighbours' wires rerouted,
resized two drivers (``BUFx10`` to ``BUFx16f``), routed 61 nets again and
ended with no marker. Its sign-off run was ended by the session's stop
before it reported; R7 repeated the build and S8 signed it off (below).

The own scripts on S2 (trial)
-----------------------------

The measure scripts were run once on the data of S2 of the top, as a trial.
Flat timing failed only on port paths: setup -60.2 ps (30 endpoints) and
hold -47.7 ps (118) at SS, hold -31.8 ps (173) at FF, all in ``func``. The
flat session had counted the ports' budgets from the mean arrival of every
register in the hierarchy, where the top's constraints count from the
top's registers; it now takes the top's register nearest their mean. The
cross-level check failed: the port registers of the partitions lay 136 to
184 ps apart from the top's at SS and 89 to 139 ps at FF (limit 47.2 ps); in
the flat netlist the partitions' registers arrived 40 to 50 ps later than
their pin's arrival plus the model's latency, whose cause was not found in
that session. The partitions' models now report their port registers' mean
arrival rather than every register's. The IR share failed for want of the
top's figure; the idle power share passed at 4.43% (1.804 mW idle against
40.751 mW at full load, limit 15%).

Every level rebuilt on a new machine (R7, S8)
---------------------------------------------

The machine was replaced, with an empty cache, so run R7 built every level
from the checkout of commit cd2465c (``make final-svx_bank
abstract-svx_bank`` on 4 threads and ``make final-svx_walker
abstract-svx_walker`` on 8, side by side, then ``make final-svx_slice`` on
8). The partitions' figures repeat R2's: the bank's repair on the routed
database resized the same two drivers and routed 61 nets again to no
marker, and the mean port register arrivals of both models are those of the
lost run to 0.1 ps (bank SS 203.2 ps late, walker 238.1 ps). The routing
stage took 96 minutes for the bank and 153 for the walker, and the bank's
repair on the routed database 55, with the machine shared between both runs
and a CI run.

``signoff run --record`` on R7's bank (S8 of the bank, 3 cores) passed in
full: setup +2.4 ps at SS, hold +8.2 ps at FF, 15.47 mW. The scan shift on
its final netlist passed on both chains (1,793 and 1,792 cycles).
``signoff run --record`` on R7's walker (S8 of the walker, 4 cores) passed
in full as well: setup +0.9 ps, hold +4.1 ps, 39.53 mW, as in S6.

R7's top (``make final-svx_slice`` on 8 threads, on R7's views) repeated
R6 to the end of global routing: 22,610 cells placed with setup +4.9 ps,
a tree with setup -1.9 ps on 2 endpoints and hold +7.1 ps (27,929 cells),
and global routing with no overflow after 26 extra rounds (956,914 um, 18
minutes beside the partitions' sign-off runs). The repair on global routes
added 949 buffers on 716 nets, and its second pass after legalization 171
buffers on 160 long wires, after which the stage read setup -99.5 ps on 43
endpoints and hold -35.3 ps on 189, both left to the repair on the routed
database::

    u_gate_bank3.u_cell/ENA (ICGx1_ASAP7_75t_R)                1171.6 1271.0  -99.5 (VIOLATED)
    u_merge_west.out_data[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)    1490.6 1588.8  -98.2 (VIOLATED)
    u_merge_east.out_data[515]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1518.2 1607.3  -89.1 (VIOLATED)

The same endpoints on the tree database with placement parasitics show
why. The root gate of bank 3 takes its clock at 150 ps, ahead of the tree,
while the register ``bank_rst_n[3]`` that drives its enable is balanced to
bank 3's port registers and takes its clock at 561 ps, so the enable has
411 ps less than a period, and its path runs over two long wires whose
far ends see 208 and 223 ps of slew. The merge stages' select
(``turn``) fans out across the bank pairs over three such repeaters. Both
met by 0.4 and 22.6 ps on placement parasitics, and lost about 100 ps on
global routes. The enable's budget is set by the partitions' insertion
delay, which the top's registers are balanced to; a shorter wire or an
enable register beside each root gate is for the next pass.

Detailed routing of R7's top ended with no marker after 10 rounds (the
routing stage took 105 minutes from global routing on). On the parasitics
extracted from the routed database, the repair's first pass read setup
-109.5 ps at SS, hold -16.8 ps at FF and slew up to 362 ps (``place13292/A``)
against the flow's 300 ps aim, worst on the merge stages' data and select
wires. Its repair was started at 19:56 and was still repairing timing at
20:35, when the session's landing time ended the run. Its slew step had
resized 8 of the 28 drivers of pins over the aim: it resizes buffers
alone, so it left nine ``AO21x1`` gates and the outputs of banks 0 and 3,
and it did not find nine registers of the merge stages (``out_data``),
whose names the timer gives unescaped while the database holds their
brackets escaped. Both are weaknesses of the routed repair for the top.


Every level rebuilt again (R8, S9)
----------------------------------

The machine was replaced once more, with an empty cache, so run R8 built
every level from the checkout of commit 0710b65, whose routed repair now
finds its slew drivers under their database names, takes the next drive of
a gate's own function and puts a buffer after a register, a partition
output or a gate of the largest drive. The bank (4 threads) and the walker
(8 threads) ran side by side, as in R7, and repeated R7: the bank's repair
on the routed database found the same two drivers (``place1435`` and
``place2169``, ``BUFx10`` to ``BUFx16f``) and routed 61 nets again, and the
models' mean port register arrivals at SS are again 203.2 and 238.1 ps. The
routing stage took 115 minutes for the bank and 171 for the walker, and
the bank's routed repair 56.

``signoff run`` in full on R8's bank (S9 of the bank, 3 cores) and walker
(S9 of the walker, 4 cores) passed with S8's figures: bank setup +2.4 ps,
hold +8.2 ps, 15.473 mW; walker setup +0.9 ps, hold +4.1 ps, 39.526 mW.

R8's top repeated R7 to the clock tree (22,610 cells placed at +4.9 ps; a
tree at -1.9 ps on 2 endpoints and +7.1 ps hold). Its routing stage was
stopped in global routing once the tree database had shown the cause of
R7's losses (below).

Gates that synthesis names, in the strips (G5)
----------------------------------------------

On R8's tree database with placement parasitics, the enable of bank 3's
root gate leaves the reset register in the root box, runs 165 um down to
the south strip, where an ``AND4x1`` merges it with the work terms that
come up from the commands and fills, and returns 165 um to the gate::

    bank_rst_n[3]$_DFF_P_/QN     (441.5, 186.0)   628.2
    wire17125/Y  BUFx12f         (441.5,  23.2)   789.2
    _24357_/Y    AND4x1          (440.7,  22.7)   850.3
    wire17080/Y  BUFx12f         (447.1, 186.0)  1003.2
    u_gate_bank3.u_cell/ENA      (441.7, 187.4)  1061.9   slack +0.4

The merge stages' select does the same: ``u_merge_west.turn`` at y = 196.6
um reaches its multiplexer ``_23252_`` at y = 13.2 um and comes back to
``u_merge_west.out_data[0]`` at y = 197.1 um (slack +22.6 ps). The regions
of the floorplan hold cells by name, and the gates that synthesis makes
carry none, so the placer was free to put them past the channels, where
legalization moved them into whichever strip lay nearer. Both families
are R7's worst endpoints on global routes (-99.5 and -98.2 ps).

The top's floorplan now gives each region the gates of its registers'
fan-in cones that feed nothing else (and, for a root box, those of the
enable): 17 gates to each bank's root box and 18 to the walker's, and
2,329, 2,329 and 4,822 gates to new regions in the inner half of the north
strip above the west, east and centre merge stages. Run G5 took R8's views
and synthesis through floorplan, placement, clock tree and global routing
on 8 threads, outside the make flow (with the same scripts), so that the
partitions were not judged again. Placement read +9.7 ps (22,586 cells)
and the tree +0.7 ps setup and +6.9 ps hold with no failing endpoint. The
reset terms of every enable left the list of its worst paths; the worst
enables are now the work terms, which come up from the south strip once
(+19.0 to +27.5 ps for the banks, +78.8 ps for the walker).

G5's global routing did not converge. It needed more than R7's 26 extra
rounds, each longer than the last (about 3 minutes by the 45th), ended the
50 rounds with overflow, disabled the clock nets' non-default rules and
started its rounds again; it was stopped at the 29th round of that second
series, 92 minutes after the stage began, before any repair on global
routes. The placement picture (``svx_slice_g5_place.png``) shows why: the
gates of the north strip are packed into the narrow band of the new
regions (the inner half of the strip less the 4 um of the root boxes,
about 7 um high), where R7 had them spread over the strip.
The regions' gates are right to stay in the north strip, but they need
its full height: the next pass gives each merge stage's registers and
gates one region over the strip's full height above its pair, cut around
the root boxes, instead of two stacked halves.

The top routed on the current flow (G6, R9)
-------------------------------------------

Commit f9f3a53 gives each merge stage one region, from the root boxes to
the core's top edge, holding its registers and the gates of their cones.
Run G6 took R8's synthesis and partition views through the top's
floorplan, placement, tree and routing stages on 8 threads, with the
flow's scripts, into a folder of its own; run R9 took G6's routed database
on through the repair on the routed database, fill and GDS in the build
folder. Placement read +1.8 ps (21,953 cells, 3,613.9 um2) and the tree
+3.1 ps setup and +4.7 ps hold with no failing endpoint. Global routing
converged in 3.6 minutes without overflow (903,298 um; R7 needed 26 extra
rounds for 956,914 um), and the repair on global routes left setup -70.7
ps on 7 endpoints, all clock gate enables, and hold -53.9 ps on 735, which
the flow leaves to the repair on the routed database. Detailed routing
ended with no marker after its eighth round (825,403 um, 91 minutes).

The worst enables are the merge stages' own gates (``u_merge_east.u_gate_main``
-70.7 ps). Their enable comes from a gate that merges the stage's ready
registers with the banks' ``out_valid``; the cones of the floorplan start
at the registers' data pins, not at a clock gate's enable, so that gate
was left free and was placed in the south strip (``_24601_`` at y = 22.1
um), and the enable runs down the channel and back up. The root gates'
enables (bank 3 -28.3 ps, bank 0 -17.0, bank 2 -12.4) come from
``fill_valid`` and ``cmd_valid``, which the placer put near the middle of
the south strip (``fill_valid[3]`` at x = 276.0 um, bank 3's gate at
x = 441.3 um). Starting the cones at the clock gates' enables too, and
holding each bank's ``fill_valid`` and ``cmd_valid`` under its channel,
are for the next pass.

The routed repair read setup -60.3 ps and hold -46.2 ps on the parasitics
extracted from G6's routed database (run R9, in the build folder). Its slew
step found 14 drivers under their database names: it took nine ``AO21x1``
gates to ``AO21x2``, two inverters and two ``BUFx10`` buffers to the next
drive, and put a buffer after ``u_merge_west.out_data[411]``. Its timing
repair resized 13 cells for setup and added 1,417 hold buffers, and read
setup +0.4 ps and hold +10.0 ps (the flow's hold margin) on its own
estimates, which leave the new nets on wire load models (``EST-0027``),
since the repair reads the extracted parasitics without estimating. The
wires of 11,096 nets were taken off, on the 1,443 changed cells and the
7,075 beside them. Detailed routing stopped once in its third round with
``DRT-1231`` on ``u_merge_east.out_data[129]/SE`` (about 55 minutes in);
the script took that net's wire off and routed again, and the second run
went from 13,807 markers to 748 after eight rounds and stayed at 748 to
the 64th (70 minutes). The markers lie in the north strip: 338 of them
over x = 250 to 300 um, above the walker, where the centre stage and its
new hold buffers sit, and 139 over x = 50 to 100 um (370 metal spacing,
210 end-of-line keep-out, 96 shorts). The first marker pass (1,543 nets'
wires taken off) was stopped in its first round, so that the session's
work could land; R9 has no repaired database.

Run S10 of the top took G6's routed database without the repair through
the flow's fill, final database and GDS stages (``finish.tcl`` and the
GDS commands of the make flow, with the routed database named in place of
the repaired one), from a second checkout of commit 324f27b, and ran
``signoff run`` in full on it (6 cores). It is the top's first full
sign-off on the current flow, and it is the routed database before its
repair, so its slack and slew are those that the repair starts from.

S10 of the top passed size, structure, crossings, design, equiv, bench,
coverage, grid, placement, parasitics, corners, rtl, routing, power,
gatesim, constrained, exceptions, sdc and mutants. Slack failed: setup
-60.3 ps at SS on 4 endpoints, the main and skid clock gates' enables of
the west and east merge stages (-60.3, -36.2, -21.3, -12.1 ps; the root
gates' enables pass), and hold -46.4 ps at FF on 645 endpoints, -21.7 ps
at TT on 249 and -3.6 ps at SS on 8, worst from ``u_merge_east.out_data``
to ``u_merge_centre.skid_data``, which the repair was to take. The ring
clock's worst setup is +1,752.2 ps. Open, with their rows in the pending
list: electrical (slew over 0.32 ns on 111 pins at SS, worst
``place9327/A`` 0.391 ns), macros (the views' restored M5 and M6
obstructions, as in S2), clocks (port skew 50.7 ps at SS against 47.2 ps,
2 of 1,294 port registers, where S2 read 83.8 ps on 446; clock slew now
passes), ir (6.51% on VDD and 5.64% on VSS against 2%, now measured at the
bump feed points, which S2 could not find) and lvs (one short, VDD to VSS
to two nets that run to the pins of banks 0 and 1 in their channel).

The top's final netlist of S10 shifts through all 16 chains (``make
scan-shift-svx_slice``, 1,712 cycles on the core chains and 186 on the
ring chain). ``make measure`` on S10's data with the partitions' S9 runs:
standard-cell idle power 5.42% of full load (2.227 mW idle against 41.074
mW, limit 15%); flat timing fails (func setup -63.8 ps on 14 endpoints and
hold -37.9 ps on 110 at SS, hold -46.4 ps on 863 at FF); its shift
sessions stopped on a Tcl domain error, an infinite clock arrival in the
port reference, and after the fix (commit 28526ad) read hold -0.3 ps on 1
endpoint at SS and -29.8 ps on 15 at FF; the clock levels fail (the
partitions' port registers 115.4 to 142.8 ps from the top's at SS and 55.8
to 105.5 ps at FF, limit 47.2 ps); IR share needs the sign-off's report,
which a failing run also writes at its end.

The end of S10: drc is open with 51 faults in the top's own wiring on the
223 windows that the deck ran (16 M5 bends, 14 M5 spacing, 20 M6 spacing,
one M6 bend; S2's 3,456 V6 faults over the walker are gone), and record
is open (no row for the top). Levels failed because the run was started
before the partitions' S9 runs were linked into that checkout's build
folder; ``signoff run --only levels`` with them in place passed 2 of 2.
The verdict was ``SIGNOFF FAIL svx_slice``: 20 passed; failed slack and
levels; open macros, ir, drc, lvs, clocks, electrical and record. Its
figures: 16,858 cells from synthesis, 4,378.1 um2 of cells, 825,400 um of
wire, 18.072 mW at TT (the partitions only as their views state), 28,245
timed endpoints. ``make measure-ir-share`` on it: the top's own drop
6.51% on VDD and 5.64% on VSS against 2%, bank with top 6.70% and walker
with top 6.90% against 3%; the partitions' own shares pass.

Clock layers, root boxes and the top's grid (G7 to G9)
------------------------------------------------------

S10's hold failures came from the clock tree, not from the data paths. At
FF the centre stage's skid registers were clocked 110 ps after the east
stage's output registers, and most of it sat on one branch: a repair buffer
of the upper tree at x = 123 um drove 137 um of wire to the pad chain of
the centre stage's skid gate. The tree is built and balanced on M5's wire,
but the global router put the top's clock nets on M2 and M3 as well, with
two to three times the resistance. Probes on G6's tree read that segment at
FF as follows.

================================= ============= ===================
Parasitics                        Segment (ps)  Hold of the path (ps)
================================= ============= ===================
placement estimate (M5 wire)      54.0          +11.3
global routes, clocks on M2-M7    72.0          -36.6
global routes, clocks on M4-M7    58.5          +6.5
extracted (S10)                   78.8          -46.4
================================= ============= ===================

Commit a5c3758 keeps the top's clock nets on M4 and above, and starts the
merge regions' gate cones at their clock gates' enables as well as at
their registers' data inputs (11 more gates in each side region, 23 in the
centre one). G7 ran the top's stages of that commit on R8's synthesis and
views to global routing. Hold on global routes went from -53.9 ps on 735
endpoints (G6) to -1.9 ps on 7, and the merge stages' enables passed. The
setup misses moved to the banks' root gate enables (-60.1 ps on banks 0 and
1, -12.5 ps on bank 3): the fill and command valid registers sat in the
south strip and reached the root boxes through 200 um of repeaters. A
variant of G7 with hold repair on global routes added 42 hold buffers and
met hold (+9.5 ps).

Commit e2dbeb6 holds each bank's two valid registers in its root box and
turns hold repair on global routes back on. Its G8 run read setup -14.0 ps
on 4 endpoints on global routes, now from the master port's read inputs
(``m_axi_rid[0]``, ``m_axi_rvalid``) to the valid registers in the north
strip, and hold +9.2 ps.

S10's short from VDD to VSS and all 51 of its DRC faults lie inside the
partitions, within 30 nm of a top-level strap: the core grid was built
while the views still lacked their highest obstruction, so its M5 straps
ran across the banks and its M6 straps across the walker, on the
partitions' own wiring (for the short, bank 0's M5 routes from
``cmd_slot[2]`` and ``fill_data[293]`` under the VSS strap at x = 78.96
um). The router took the straps as fixed wires and did not flag them.
Built with the obstructions in place, the grid keeps 2 to 0 M5 straps over
each bank (in its unobstructed edge strip) and none over the walker, with
the same via arrays on the partitions' supply pins. No M8 pair crossed the
north strip at a 50 um pitch, so its cells over the walker drew through up
to 38 um of M7. A solver probe on S10's inputs, with the grid rebuilt by
the flow's script, read 24.9 mV on VDD and 23.8 mV on VSS at a 48 um pitch
against 45.5 and 39.5 mV, still above the 2% limit (14 mV). Commit 8da0960
makes both changes, and G9 runs its stages to detailed routing.

G9's detailed routing ended with no marker after 6 rounds (823,129 um, 88
minutes for global and detailed routing together). Its setup miss on global
routes, from ``m_axi_rvalid`` to the valid registers, did not come back
after extraction: the routed repair's first reading (run R10) was setup
+4.7 ps and hold -10.6 ps on SPEF, against -60.3 and -46.2 ps for G6.

R10 ran the routed repair on G9's routed database. Its slew step resized 14
drivers and put a buffer after one register, and its timing repair found
no setup violation and inserted 227 hold buffers (hold -10.6 to +10.0 ps on
its estimates). Rerouting the 3,084 nets on and beside the changed cells
went from 7,244 markers to 764 after its second round, and the run was
stopped in its third round so that the sign-off below could finish in the
session. R10 has no repaired database.

S11 took G9's routed database without the repair through fill, final
database and GDS, and ran ``signoff run`` in full on it (6 cores) in the
project's checkout, with the partitions' S9 runs in place.

============================== ================== ==================
Item                           S10 (G6)           S11 (G9)
============================== ================== ==================
setup at SS (func)             -60.3 ps, 4        +11.3 ps
hold at FF (func)              -46.4 ps, 645      -8.9 ps, 7
hold at SS (func)              -3.6 ps, 8         -9.5 ps, 1
port skew at SS (limit 47.2)   50.7 ps            39.9 ps
slew over 0.32 ns at SS        111 pins           213 pins
static drop on VDD (limit 2%)  6.51%              11.24%
LVS shorts                     1                  0
DRC faults (223 windows)       51                 0
wire                           825,403 um         823,130 um
============================== ================== ==================

The verdict was ``SIGNOFF FAIL svx_slice``, with 22 passed. Drc, lvs and
clocks failed only because their pending rows, written for S10, had no
fault left under them, and the rows were removed. Open: slack (hold only, on scan inputs:
``scan_in[12]`` to ``u_merge_west.skid_data[21]/SI`` at SS and seven of
the ring node's chain at FF), electrical (slew on 213 pins, worst
``_21411_/A1`` 0.378 ns at SS), ir, macros and record. The static drop is
now worst at bank 3 (78.7 mV at 483.2, 104.8 um): the banks draw only
through the top's M6 straps now that the top's M5 no longer lies on their
own wiring, which is the likely cause but has not been probed. Power at TT
on the workload is 119.2 mW with the partitions counted at their own runs'
figures (101.4 mW of it).

``make measure-flat-timing``, ``measure-clock-levels`` and
``measure-ir-share`` on S11 with the partitions' S9 runs: flat timing
fails (func setup -40.0 ps on 4 endpoints and hold -16.7 ps on 27 at SS,
hold -9.7 ps on 47 at FF, shift hold -8.9 ps on 3 at FF); the clock levels
fail (the partitions' port registers 100.8 to 115.5 ps from the top's at SS
and 60.8 to 77.3 ps at FF, limit 47.2 ps, worst from the merge stages'
ready registers to the banks' memories); IR share fails for the top
(11.24% on VDD, 11.43% with a bank and 11.63% with the walker).
``make measure-idle-power`` passes: 5.19% (2.116 mW idle against 40.772
mW at full load, limit 15%).

``make scan-shift-svx_slice`` on S11's final netlist: 15 of 16 chains
pass; chain 15 (the ring clock's chain) returns ``scan_in[15]`` after 183
cycles against its 186 stages. It passed on S10's netlist and has not been
traced.

The top's grid under the bumps and the scan shift's flop delay (G10)
--------------------------------------------------------------------

S11's drop was not at the banks' M6 straps. Its solver's current map put
6.8 mA along 24 um of a single 1.6 um M9 strap: each bump feeds its M9
strap at three points, and the current ran along the strap to the next M8
crossing, up to 24 um away with the M8 pairs every 48 um (about 0.25 ohm a
micron of strap). The strips' cells read 27 mV at the west edge rising to
67 mV under the walker, with no cell near a bump below 12 mV, and the banks
read 64 to 79 mV.

A solver probe took S11's database with its signal wires removed, rebuilt
the top's grid with the flow's script and each variant's straps, and solved
it with S11's instance powers, layer resistances and feed points. It read
11.24% on VDD with the old straps, as S11 did, and:

============================================================ ======= =======
Straps (changes from S11's grid)                             VDD     VSS
============================================================ ======= =======
none (VSS as S11 read it)                                    11.24%  8.79%
M8 pairs every 50 um, VDD under the VDD bump rows            8.03%   --
M8 pairs every 12.5 um, 2 um wide, M9 2 um wide              5.19%   5.70%
and M6 pairs every 5.4 um                                    4.22%   --
and M7 pairs every 10.8 um                                   3.21%   --
the same with M8 and M9 1.6 um wide                          3.47%   3.22%
M7 every 10.8 um, M6 every 5.4 um over the banks only,
M8 every 12.5 um, 1.6 um wide                                3.37%   --
and a second M9 set between the bumps' straps                3.14%   3.01%
and a third M9 set (commit 5a73955)                          2.87%   2.80%
two M9 sets and M6 every 2.7 um over the banks               2.90%   --
============================================================ ======= =======

M8 and M9 carry power alone, so their extra straps cost no routing track;
the kit allows them 2 um at most, and the 1.6 um straps keep the via arrays
that S11's DRC passed. M6 over the banks carries few of the top's wires, so
its denser pairs lie there only (a macro grid of the bank's own), and the
pitch of 2.7 um gained too little to pay for a quarter of the layer. M7
pairs every 10.8 um take about 11% of M7's tracks against 6%; G9's global
routes used 8% of M7. What remains lies at the banks, whose whole current
the solver draws along one row of their thin M5 supply straps, and at the
north strip's VSS (about 20 mV), 35 um and more from the nearest VSS bump
row. The probe is a diagnosis only; the sign-off of G10 below judges the
grid.

S11's scan shift failure on chain 15 was a race of the simulation, not of
the netlist. The kit's cell models have no delays, so a flop whose clock
passes a few more zero-delay buffers than its chain neighbour's (the ring
tree's balance pads) takes that neighbour's new output on the same edge.
Commit 5a73955 gives the flops and latches, in the simulation's own copies
of the models, a 50 ps clock to output delay, and leaves the clock gates
without one. ``make scan-shift-svx_slice`` on S11's final netlist then
passed all 16 chains, chain 15 after 186 cycles, and ``make
scan-shift-fails`` still failed the bank's broken chain (1 passed, 1
failed).

Partition views without the partitions' wires
---------------------------------------------

The flat timing and clock level failures of S11 share one cause. The
abstract stage extracted each partition's parasitics but never read them
into the timer (the finish and repair stages write the SPEF and read it
back), so the timing models and the clock latency files were timed with no
wire inside the partition. A session of the walker alone without
parasitics gave its latency file to the digit, and with the final SPEF:

=================== ======================= =======================
Partition, corner   Latency file, late /     With the final SPEF (ps)
                    early (ps)
=================== ======================= =======================
walker, SS          238.1 / 207.5            306.6 / 267.0
walker, FF          140.7 / 123.8            190.9 / 166.9
bank, SS            203.2 / 172.7            264.5 / 226.1
bank, FF            117.2 / 101.3            161.1 / 138.9
=================== ======================= =======================

On S11's data the path from ``u_walker/u_issue.cmd_seq[0]`` to the top's
``cmd_valid[2]`` read +74.5 ps through the old model (as the sign-off did),
-62.1 ps through a model made with the SPEF and -40.0 ps flat: the walker's
clock to output arc was 94 ps short and its clock pin's load 20 ps light.
The hold from the top's ``fill_data`` registers into the walker's
``meta_data`` pins read +78.0, -10.8 and -16.7 ps in the same three views,
because the model's hold arc was 82 ps short. The model made with the SPEF
reads worse than flat because the top derates the model's arcs a second
time (about 18 ps on this arc) and gives them no reconvergence credit.

The top's tree had balanced each partition at FF on the early latency of
the old files, 38 to 43 ps short, so the partitions' registers landed 27 to
44 ps late at FF and 31 to 47 ps late at SS, where the top's own
``fill_data`` registers were 32 ps early. Apart from that, each bank's
``u_line_high`` memory hangs on a leaf of the ungated main tree, ahead of
the register tree's delay buffers, and is clocked 86 to 102 ps ahead of the
top's registers at SS. The latency mean leaves memories out, but the clock
level script counts them. Setup into those memories holds +139.8 ps.

Commit 871d262 reads the final database's SPEF in the abstract stage, and
the views of R8's partitions were made again with it (the latency files
above). G10 was then already past its tree on the old views; G11 runs the
same top on the new ones.

Sign-off of the top on the new grid and views (S12, S13)
--------------------------------------------------------

G10 ran the top's stages of commit 5a73955 on R8's synthesis and on the
partition views as R8 had made them. G11 ran the same stages of commit
871d262 on the views made again with the partitions' parasitics. Both
routed without overflow (890,026 and 904,331 um on global routes). G10's
detailed routing ended with no marker (824,816 um, 85 minutes for global and
detailed routing together). G11's ended its 64 rounds with 2 M2 spacing
markers, where two ``bank_beat`` nets meet bank 1's west edge.

On the new views the top's placement and tree read worse, as the flat
timing of S11 foretold: setup -40.2 ps after the tree (the partitions'
clock to output arcs are now 60 to 90 ps longer) and 2,538 hold endpoints,
whose repair stopped at the resizer's buffer limit (RSZ-0060, 5,106 hold
buffers) with -31.7 ps on 204 of them. Hold repair on global routes then met
hold (+3.9 ps, 155 more buffers), with setup -32.5 ps on the fill valid
registers.

The routed repair ran on both. On G10 it read setup +4.5 ps and hold -19.7
ps on SPEF, resized or buffered 19 slew drivers and inserted 139 hold
buffers. Its router stopped in the third round on a pin without access
(DRT-1231, a scan enable pin beside a new cell, as in R10), started again
without that net's wires, and ended its 64 rounds at 417 markers, 130 on M1
and 210 on M2, most in the north strip. M1 markers lie between cells, where
the router cannot help, so the placement of the new cells against their
neighbours is the first suspect; it has not been traced. On G11 the repair
read setup -13.8 ps and hold -2.9 ps, and took 619 cells and 6,993 nets to
reroute; it was stopped, so that both routed databases could be signed off
without their repair in the session.

S12 and S13 are full ``signoff run`` of G10's and G11's routed databases
with fill, before the repair, the first in the project's checkout (5
cores) and the second in a second checkout of commit de81d05 (4 cores,
where the lock check had no lock to compare). Both judge the partitions
through the views made with their parasitics.

============================== ============== ============== ==============
Item                           S11 (G9)       S12 (G10)      S13 (G11)
============================== ============== ============== ==============
views the top was built on     old            old            with wires
setup at SS (func)             +11.3 ps       -9.6 ps, 1     -1.0 ps, 1
hold at SS (func)              -9.5 ps, 1     -24.1 ps, 60   -6.1 ps, 1
hold at FF (func)              -8.9 ps, 7     -19.4 ps, 144  -6.6 ps, 1
port skew at SS (limit 47.2)   39.9 ps        passes         81.8 ps
slew over 0.32 ns at SS        213 pins       123 pins       304 pins
static drop, VDD (limit 2%)    11.24%         2.87%          2.87%
static drop, VSS               8.79%          2.83%          2.87%
LVS                            passes         passes         passes
router markers                 0              0              2
DRC markers (223 windows)      0              34             32
============================== ============== ============== ==============

Both DRC runs fail on one rule, 'M6 may not bend' (M6.AUX.3), at y =
181.26 um every 5.4 um over the banks: the last of each bank's new M6
supply pairs lies across the upper ends of the bank's M5 supply pins and
0.1 um past them, where the grid builder also left 28 M5 to M6 vias out
(PDN-0110). Via enclosures sticking out below that strap are the likely
bend; the markers have not been viewed in the layout. The pairs'
offset is to be moved so that the last pair lies inside the pins.

The grid did what the probe said: 2.87% on VDD at bank 3 and 2.83 to 2.87%
on VSS in the north strip, from 11.24%. S12 shows what the corrected views
reveal in a top built on the old ones: hold from the top's ``fill_data``
registers into the walker's ``meta_data`` pins (-24.1 ps at SS) and the
ring node's registers at FF (-19.4 ps), and setup from the walker's
``cmd_seq[0]`` to the top's ``cmd_valid[2]`` (-9.6 ps). Built on the new
views, G11 closes those paths and is left with one setup path (``m_axi_rid[0]``
to ``fill_valid[0]``, -1.0 ps) and one hold path from ``scan_in[12]``. Its
tree, balanced on the larger partition latencies, put the root boxes'
``fill_valid`` registers 81.8 ps ahead of the mean of the port registers,
against 39.9 ps in S11. Why the tree's balancing left them there has not
been traced.

The project's own scripts on S13's data (in the second checkout):
``make measure-flat-timing`` reads func setup -7.7 ps at SS on 9
endpoints and hold -2.7 ps at FF on one, with SS hold and shift mode
passing, against -40.0 and -16.7 ps on S11's; the top's own view (S13) and
the flat one now agree within 7 ps. ``make measure-ir-share`` reads the top
at 2.87% on each rail, 3.07% with a bank and 3.26% with the walker.
``make measure-clock-levels`` reads 136.4 to 186.0 ps across the banks'
boundaries at SS, each from a merge stage's ready register to the bank's
``u_line_high`` memory, and 72.1 ps at the walker (its ``cmd_seq[1]`` to
``cmd_valid[3]`` in bank 3's root box). The same scripts on S12's data read
flat setup -11.3 ps and hold -30.4 ps at SS and -31.7 ps at FF, since G10's
tree was balanced on the old views.
``make scan-shift-svx_slice`` on S13's final netlist passed all 16 chains.

Causes found on G10's and G11's data, and the next full run (E1, R11)
---------------------------------------------------------------------

Of the 417 markers that G10's routed repair kept from its fourth round to
its 64th, 248 name a clock net (``clknet_*``, the balancer's ``clkpad_*``
nets and the merge stages' gated clocks), 228 of them on M1 and M2 and 141
against VDD or VSS, in the north strip. The repair had taken off the wires of every net
on every cell within 0.3 um of a changed cell, clock nets among them, and
the router could not bring them back where the new cells stood. The repair
now leaves the clock nets of those neighbours routed; a changed cell's own
nets are still taken off. E1 ran the repair of commit e8e3e6b on R8's
routed bank, in a folder of its own: it resized the same two drivers,
took off 58 nets' wires where R8 took 61, and its router ended with no
marker, as R8's did (49 minutes on 4 threads).

Of S13's 304 slew pins at SS, 302 lie on three nets of 161 to 184 loads
each (``place9268``, ``place9269`` and ``place9334``, driven by ``BUFx6f``
and ``BUFx10``), which the electrical repair had left as single nets. The
top's repair now caps a net at 32 loads; on G11's placement that split 113
nets with 269 buffers.

The ``fill_valid`` registers' port skew is traced in the clock tree
record (K11): the tree's clock wire estimate read the long trunks 60 ps
slow, so their branch was under-padded.

R11 is ``make -j2 signoff`` in a clean clone of commit 310d263 with an empty
build folder, which carries these three changes, the memories hung on
register leaves, and the banks' M6 pairs inside their pins.

R11's partitions (S14, S15)
---------------------------

R11 built the partitions side by side from an empty build folder (the bank
on 4 threads, the walker on 8). The walker repeated R8 to the figure: its
memories already hung on register leaves, its mean port register arrivals
are R8's (SS 306.6 ps late, 267.0 ps early), and ``signoff run`` (S14)
passed in full with setup +0.9 ps, hold +4.1 ps and 39.53 mW, as in S9.

In the bank both memories now hang on leaves of the register tree, 25.0
and 34.6 um from their clock pins, where the nearest leaf of any kind was
21.9 and 13.1 um away on the ungated main tree. The register paths into
the memories now see the memories' clock about 110 ps later than before,
so the hold repair padded the write data: the worst hold at FF is now
+0.5 ps from ``fill_reg_data[367]`` to ``u_line_high``'s ``wd_in[111]``
(+8.2 ps in S9), setup +0.9 ps at SS (``out_ready`` to
``fill_at_pointer``), the cell area 2,567.3 um2 against 2,486.5 and the
wire 170,490 um against 154,310. The bank's routing stage took 170
minutes and its routed repair 76, which resized two drivers
(``place1429`` and ``place1435``, ``BUFx10`` to ``BUFx16f``), routed 53
nets again and ended with no marker after its marker pass. The bank's mean
port register arrivals moved by 2.6 ps at most (SS 267.1 ps late, 228.5
ps early). ``signoff run`` on it failed on its record alone, and
``signoff run --record`` (S15) passed in full and wrote the bank's new
figures to the record.
