Clock trees and global routing
==============================

The first trees (T1) were built on the P1 placements, before the chains were
stitched. Both partitions then missed setup only on paths that start at an
input port. In the bank, ``out_ready`` reaches the enables of the output
queue's entry gates, and those gates sit near the root of a 297 ps tree::

    Startpoint: out_ready (input port clocked by core_clk)
    Endpoint: u_queue.g_entry[0].u_gate.u_cell (rising clock gating-check end-point clocked by core_clk)
                      296.6  296.6   clock network delay (propagated)
                      518.7  815.2 ^ input external delay
                             997.5   data arrival time
                      117.7 1060.7   clock network delay (propagated)
                                     slack  -36.4

The walker lost 30 ps at global routing on the register block's writes
(``reg_addr`` decoded into the view registers) and 28 ps on the gate of the
master AR register (``mem_ar_ready``). Each of these inputs is driven from a
register at the top beside the partition, so they now take 40% of the period
outside instead of 55%, as the constraints page derives. The RTL was left as
it is, because registering ``out_ready`` inside the bank would let the bank
push a line after the merge stage has dropped its ready.

The first full run of the bank (R1) built the tree with the chains stitched
and hold repaired with the scan enable free. It inserted 1,690 hold buffers,
522 of them in chains from the fill inputs to their registers at the east
pin edge. Global routing then needed 43 extra rounds to clear overflow there,
and the incremental global route after repair had not ended after 25 minutes
in ``mazeRouteMSMD``, so the run was stopped. The fill bus comes from the R
register in the south strip, at least 100 um away, so the bank now takes 10%
of the period as the fill inputs' least delay outside, and their hold is
repaired at the top.

===== ====== ========= ========= ============ ============= ==============
Run   Level  Setup     Hold      Hold buffers Global route  Note
             (ps)      (ps)      at the tree  extra rounds
===== ====== ========= ========= ============ ============= ==============
T1    bank   -36.4     +10.2     --           0             at the tree
T1    bank   -55.7     +7.1      --           0             at global route
T1    walker -7.2      +9.8      --           --            at the tree
T1    walker -30.6     +9.9      --           --            at global route
R1a   bank   +7.6      +10.0     1,690        43            stopped
R1    bank   +7.6      +10.0     153          3
R1    walker -0.2      +10.0     3,624        3
===== ====== ========= ========= ============ ============= ==============

Slack is at the slow corner and hold at the fast one, with estimated
parasitics, both with 10 ps of hold margin in the repair.

The top's tree, balanced by branch
----------------------------------

Runs K4 to K7 built the top's tree on the P2 placement and the partition
views of R1, each stage's script run by hand while the partitions were
rebuilt. The partitions' root clock gates are taken off the clock before
the tree is built and hung on the clock port's net after it, each with a
``BUFx12`` beside it to drive the wire down the channel to its partition.
Every branch of the clock (a clock gate and the registers below it, a root
gate and its partition's registers at their own mean arrival, or the
registers on one net of the tree) is then measured, and the early ones are
delayed by a chain of pad buffers at their root until all are within 8 ps
of the latest (``clock_balance.tcl``).

===== ============================== ========== ========= ============ =========
Run   Tree                           Setup (ps) Hold (ps) Hold buffers Pads
===== ============================== ========== ========= ============ =========
K1    balanced by the tree builder   -221.4     -63.3     4,631 (out)  --
K4    pads, balanced at the slow     -238.5     -34.4     4,672 (out)  208
      corner
K5    pads, balanced at the fast     -254.2     +7.4      4,420        200
      corner, no insertion delay
K6    as K5, scan inputs static in   -377.3     +7.9      4,205        --
      func, reset and hold-off
      registers beside the root
      gates
K7    as K6, one reset register a    -4.6       +8.4      4,176        285
      partition
===== ============================== ========== ========= ============ =========

Figures are the tree stage's own, after repair, with estimated parasitics.
K4 balanced the branches to 630 to 652 ps at the slow corner, but at the
fast one the partitions' registers then ran 30 to 60 ps ahead of the top's,
because the branches do not scale alike between corners (the top's gated
branches from 0.51 to 0.59 of their slow arrival, the partitions' from 0.49
to 0.55), and hold repair ran out of buffers on the 512-bit buses from the
banks into the merge stages. Balanced at the fast corner (K5), the branches
lay within 249 to 283 ps of early arrival there, and hold was met.

K5 still missed setup on two kinds of path. The scan inputs of the east
banks' chains, which enter on the west edge, were timed in func with 30% of
the period outside and a wire of up to 450 um (-254.2 ps); in func they
carry nothing, and they are now timed as static inputs. The root gates'
enables missed by up to 117 ps, because each gate is clocked ahead of the
top's registers by its partition's own insertion delay, and the enable came
from a reset register 190 um away::

    Startpoint: bank_rst_n[0]$_DFF_P_
    Endpoint: u_gate_bank0.u_cell (rising clock gating-check end-point clocked by core_clk)
                      518.2  518.2   clock network delay (propagated)
                             1076.9   data arrival time
                      135.4 1078.4   clock network delay (propagated)
                             -117.4   slack (VIOLATED)

K6 held each partition's reset register and hold-off count in the root
gate's box, and missed by 377 ps at the east banks: synthesis had merged the
six equal reset registers into one, which the box of bank 0 then held. The
RTL now keeps one reset register a partition (K7).

The top's global routing
------------------------

Global routing of K7's tree (run G2) was stopped after 14 extra rounds, at
about 45 s a round. After two rounds its overflow was 22,671, and 14,201 of
the 18,067 items in the congestion report lay over the walker, where the
router reported no capacity: the fill bus runs from the registers in the
south strip to the banks on both sides of the walker, and each bit's
Steiner tree had its trunk at the height of the bank pins, across the
walker. Each net from a strip to both bank pairs now takes a repeater in
the strip at the mouth of each pair's channel (1,006 repeaters on 507 nets),
which cut the overflow after two rounds to 6,583 (G3). Of what was left,
most lay on 17 nets that cross the walker from north to south, which the
router laid on M3 and M5 over it.

A probe showed why: with the walker's view obstructing M6, the router also
took M7 over the walker out of its resources. Its M7 resources were 2,263,310
with the view as written and 2,841,540 with the M6 obstruction lifted from
the view and put back as a routing obstruction of the top, which blocks M6
alone; the banks' M5 obstruction likewise halved M6 over them. The top now
reads views without each partition's highest obstruction layer and restores
it as its own obstruction after the power grid. Global routing of the same
tree then ended with no overflow after 13 extra rounds (G4).

===== ================================= ================= ================
Run   Change                            Overflow after    Result
                                        two rounds
===== ================================= ================= ================
G2    (K7 tree)                         22,671            stopped, round 14
G3    channel repeaters                 6,583             stopped, round 25
G4    partition obstructions lifted     2,536 (probe,     0 after 13 rounds
                                        walker only)
===== ================================= ================= ================

Balancing at both corners (K9, K10, R6)
---------------------------------------

The top's first sign-off run (S2 of the top) measured a port skew of 83.8 ps
at SS on 446 of its 1,294 port registers, the fill registers early: K8 had
balanced the tree at the fast corner, and the branches' delays do not scale
alike between corners. It also measured 152.6 ps of clock slew at TT on 20
pins of ``u_merge_centre``, where one delay pad drove registers 185 um
apart. Each branch now gets one pad chain for every 20 um cluster of its
root pins.

K9 balanced the tree at the slow corner alone. The top's branches then
spread 18 ps at SS but 43 ps at FF, and the rounds that bring the
partitions' clock pins to the top's registers kept chasing each other. K10
balanced the top's registers on the mean of the slow corner's late arrival
and the fast corner's early arrival, and the partitions at the fast corner
to the top registers' mean. The port registers then lay within -11 to
+22 ps of the mean at SS and -12 to +17 ps at FF, on the tree's estimated
parasitics.

===== ========================= ================= ================= =====
Run   Balanced at               Port registers    Port registers    Pads
                                at SS (ps)        at FF (ps)
===== ========================= ================= ================= =====
K8    FF                        (84 ps skew at    --                248
                                sign-off, S2)
K9    SS                        18 spread on the  43 spread on the  --
                                top's branches    top's branches
K10   mean of SS late, FF early -11 to +22        -12 to +17        --
R6    mean of SS late, FF early -17 to +22        -11 to +13        528
===== ========================= ================= ================= =====

R6 is K10's balancing in a full top run with the pads per cluster: its tree
stage ended with setup -1.9 ps on 2 endpoints and hold +7.1 ps, with 27,929
cells, the partitions' registers about 15 ps early at FF. K9 and K10 were
tree stages run by hand on the placement of R4; their figures are the
stage's own.

Clock wire estimate and a fixed target (K11)
--------------------------------------------

S13 of the top measured the root boxes' ``fill_valid`` registers 81.8 ps
ahead of the port registers' mean at SS (5 of 1,295 over the 47.2 ps
limit), though the tree stage of G11 had balanced their branch within 33 ps
of the others at the slow corner. Their clock comes down a trunk of its
own: ``clkbuf_3_7_0_core_clk`` drives 159 um of M5 to ``clkbuf_4_15_0``,
which drives 203 um to a wire buffer ahead of four pads. Read again with
the tree stage's estimate and with G11's extracted parasitics at the slow
corner, the register's clock arrives at 490.1 ps and 430.4 ps: the two
trunk stages alone read 56 ps slower estimated, because the estimate loads
their drivers with 29.0 and 36.7 fF where the extracted nets load them with
13.7 and 23.7 fF (wire and pins, as the timer reports them). The merge stages' registers, on short trunks, read the same both ways
(588.4 ps estimated, 591.5 ps extracted for
``u_merge_centre.out_data[204]``), so the estimate left the ``fill_valid``
branch under-padded.

Measured over G11's routed clock nets (the routed length of each net from
its wires, its capacitance and resistance from the final SPEF), the 18
clock nets over 100 um read 0.121 fF/um and 17.8 ohm/um, the 15 over 150 um
0.114 fF/um, against the kit's M5 figures of 0.172 fF/um and 19.3 ohm/um
that the tree was estimated with. All 1,326 clock nets together read 0.173
fF/um, so the kit's figure holds for the short leaf nets but not for the
trunks. The top now estimates its clock wires at 0.12 fF/um and 0.018
kohm/um (``clock_wire_rc`` in the top's settings); a 30 um leaf net loses
about 1.5 fF by it.

The balancing rounds of G11 also chased their own target: the latest
branch, the registers' target, rose from 407.2 ps to 440.9 ps over the six
rounds, with 41 branches still padded in the last. The target is now the
latest branch of the first round.

K11 ran the tree stage of commit 310d263 on G11's placement and partition
views, in a folder of its own:

===== ============== ========== ======= ========= ========== ==============
Run   Rounds to      Pads       Setup   Hold      Hold       Top branches
      converge                  (ps)    (ps)      buffers    at SS (ps)
===== ============== ========== ======= ========= ========== ==============
G11   not in 6       445        -40.2   -31.7     5,106      552.8 to 595.0
                                                  (limit)
K11   5              310        -28.4   +7.1      4,421      450.7 to 485.4
===== ============== ========== ======= ========= ========== ==============

Setup and hold are the tree stage's own figures after its repair, on
estimated parasitics; the branch figures are its balance report's. K11's
three failing endpoints are ``fill_valid[0]``, ``fill_valid[1]`` and
``u_slave_r.u_gate_skid``'s enable. Whether the ``fill_valid`` registers now
meet the port skew limit after routing is measured only by the next
sign-off of the top.

Trunks by strip and clock wires measured on the new grid (K12 to K17)
---------------------------------------------------------------------

S20 of the top (R12's data) failed the port skew at ``fill_valid[3]``, and
the clock-level script found the walker's registers 48 ps ahead of the
top's at SS. Both have one cause in the tree and one in its estimate.

The 16 registers at the north-east root boxes (``cmd_valid[2:3]``,
``fill_valid[2:3]``, ``bank_rst_n[2:3]`` and the hold-off counts of banks 2
and 3) hang on a branch that the tree builder laid down the channel beside
bank 2 to a buffer in the south strip and back up: ``clkbuf_3_7_0`` at
(346, 183) drives ``clkbuf_4_15_0`` at (346, 25), whose net climbs 160 um on
M5 to a repeater in the north strip. The partitions fill the middle of the
die, so a branch point there is legalized into one strip or the other. At
FF these registers read 344 to 368 ps in S20's data, against 280 to 300 ps
for the rest of the top.

The estimate hid it. On R12's extraction (``scripts/clock_wire_rc.py`` on
its routed DEF and SPEF), the 39 clock nets of 40 um or more read 25.6
ohm/um and 0.171 fF/um, against the 18 ohm/um and 0.12 fF/um taken on the old
grid. With R12's tree and both estimates, the clock pin of ``cmd_valid[0]``
and of ``cmd_valid[2]`` read at FF:

============================ ============== ==============
Parasitics                   cmd_valid[0]   cmd_valid[2]
============================ ============== ==============
estimate, 18 ohm/um, 0.12 fF 272.0 ps       304.1 ps
estimate, 26 ohm/um, 0.17 fF 307.1 ps       394.2 ps
global routes                318.4 ps       374.3 ps
extracted (S20)              308.8 ps       389.7 ps
============================ ============== ==============

R13's tree, read again with the measured figures, puts the walker 54 ps
ahead of the top's registers at SS and the top's branches over 56 ps there,
as S20 measured on R12 (48 ps).

The top now gives each strip's sinks of ``core_clk`` a trunk buffer of its
own before the tree is built, builds the tree below the trunks, repeats its
wires every 60 um, and estimates them at 26 ohm/um and 0.17 fF/um. The
probes ran the tree stage on R13's placement and partition views, in a
folder of their own. The figures are the balance report's, in ps from the
mean of the top's branches of 20 sinks or more, SS late and FF early:

===== ================================ ============== =============== =============== ===== ==========
Run   Tree and balance                 Top branches   Banks           Walker          Pads  Hold
                                       SS / FF        SS / FF         SS / FF               buffers
===== ================================ ============== =============== =============== ===== ==========
R13   builder's tree, partitions at    504-560 /      -43 to -12 /    -54 / -27       361   64, -7.2 ps
      FF (read at 26 ohm/um)           256-309        -1 to +13                             left
K12   trunks, 0.155 fF/um, partitions  431-462 /      +46 to +70 /    -4 / +6         286   3,684
      at FF                            230-253        +52 to +65
K14   trunks, 0.17 fF/um, 60 um        559-581 /      -15 to -11 /    -5 / -1         446   3,788
      repeats, all on the mean         284-304        +12 to +17
K15   as K14, partitions at FF         441-471 /      +56 to +97 /    -17 / -7        227   2,284
                                       229-249        +50 to +66
K16   as K14, all at FF                550-606 /      -51 to -33 /    -4 / -1         480   79, -7.8 ps
                                       295-304        -3 to +4                              left
K17   as K14, 0.7 of FF and 0.3 of SS  598-630 /      -59 to -55 /    -50 / -23       530   4,358
                                       305-323        -10 to -5
===== ================================ ============== =============== =============== ===== ==========

With the trunks the top's own tree is faster, and the banks' branches, fed
over about 290 um of wire from the clock port to their mid-height clock
pins, became the latest. Balanced at FF alone (K15 and K12), they then run
50 to 100 ps after the top. K14 balances every branch, the partitions
included, on the mean of the two corners, and puts every partition within
17 ps of the top at both corners. It is the top's setting now. No tree
stage has met both corners within 10 ps, because a wire's delay does not
scale between corners and a buffer's does.

Hold buffers rise from R12's 3,023 at the tree stage to K14's 3,788. R13's
repair stopped after 64 buffers with 7.2 ps left (RSZ-0064), so its count
does not compare. Before repair 701 of K13's 789 hold misses (K13 is K14
without the 60 um repeats) were on paths from input ports, which the
constraints time from the register nearest the mean clock arrival with no
minimum delay, so every register that takes an input and lies after that
register at FF needs a buffer. K16, balanced at FF alone, needed 79. The
count falls only with a tighter spread at FF, which K16 pays for with 56 ps
at SS.

None of these trees is routed yet. T14 built K14's tree again by ``make``
and routed it globally before its detailed routing was lost (Routing and
the first sign-off runs). Read on the global routes (``estimate_parasitics
-global_routing``, the top's and the partitions' branches as the balance
report gives them), it does not hold the tree stage's figures:

===== ================= ================= ================ ================
Run   Top branches      Top branches      Banks            Walker
      SS (ps)           FF (ps)           SS / FF          SS / FF
===== ================= ================= ================ ================
R13   515 to 565        267 to 291        -61 to +16 /     -66 / -32
                                          -11 to +45
T14   528 to 624        270 to 317        -48 to -27 /     -25 / -13
                                          -11 to +8
===== ================= ================= ================ ================

The partitions lie closer to the top's registers than in R13, but the top's
own branches spread over 96 ps at SS: the south strip's branches
(``u_master_ar``'s gates, ``_24799_``) read 528 to 541 ps and the north
strip's 600 to 624 ps. The south trunk's feed runs about 200 um down a
channel on M5 and M7, whose figures are lighter than the 26 ohm/um and
0.17 fF/um averaged over every clock net of 40 um or more, so the tree stage
padded the north strip against a south strip that it read too late. The
next step is to estimate the feeds at the long nets' own figures (R12's
nets over 100 um read 17.3 ohm/um and 0.155 fF/um) or to balance once more
on the global routes.

Balancing again on the global routes (K18)
------------------------------------------

Before the tree can be balanced on the global routes, the global routes'
estimate must hold against the extraction. R12's tree, read on R12's
global routes and on the extraction of its routed database, gives every
branch 26.1 ps later on the global routes at SS, with a standard deviation
of 5.8 ps over its 51 branches, and 16.1 ps later at FF (4.7 ps). Only
one branch differs by more than 10 ps from that offset: the one of 9
registers whose wire ran north, south and north again (R12's port skew
miss), which the global routes read 29 ps too late against the rest. The
spread between branches, which is all that balancing needs, therefore
holds on the global routes to about 6 ps, where the tree stage's wire
estimate missed by 60 to 90 ps.

The routing stage now balances the tree once more right after global
routing (``route_clock_balance``). It reads the branches on the global
routes, pads the early ones to the latest on the mean of SS and FF, as
the tree stage does, and routes the pads' nets incrementally before the
routes are repaired. A pad buffer needs the legalizer's rows, which a
session that has not placed yet lacks (signal 8 in ``pointOffMacro`` on
the first try), so the legalizer runs once before the pads go in.

K18 ran the routing stage of commit 2e6ea28 to the end of its global
routing and repair, on T14's tree stage and R13's partitions. Global
routing took 3.5 minutes with no overflow (894,518 um). The balance
took four rounds and 73 pads on ``core_clk`` (29 on ``ring_clk``):

===== ============== ============== ============== ============
Run   Top branches   Top branches   Banks and      Banks and
      SS (ps)        FF (ps)        walker at SS   walker at FF
===== ============== ============== ============== ============
T14   528 to 624     270 to 317     -48 to -25     -13 to +8
K18   612 to 642     311 to 328     -21 to +3      +1 to +11
===== ============== ============== ============== ============

The partition columns give each partition's mean register arrival against
the mean of the top's registers. The top's branches now spread over 30 ps
at SS and 17 ps at FF, and every partition lies within 21 ps of the top.
The latest branch rose from 470.6 to 484.5 ps on the mean of the corners,
because the pads load the nets above it.

The repairs that follow in the same stage left setup at -45.2 ps on 3
end points (``m_axi_rvalid`` to ``fill_valid[0]`` and ``fill_valid[1]``):
the setup repair reached +10.2 ps, and the second electrical pass, which
buffers the wires that legalization stretched, took it back. Hold needed
304 buffers on the global routes and ended at +5.1 ps. The routed repair
works on the extraction after detailed routing, as in R12, whose global
routes read -14.4 ps. K18 was not routed in detail, because the
partitions of R14 were routing beside it.

The port registers' arrivals were read with ``scripts/clock_arrivals.tcl``
(every register that a port reaches through logic, clock gates left out)
and ``scripts/port_skew.py``. On R12's final database and extraction the
script finds ``fill_valid[3]`` 45.8 ps after the mean at SS and 72.2 ps at
FF, where the sign-off's ``clocks`` check of S20 read 49.6 and 76.5 ps, so
it tracks the check to about 4 ps:

===== ===================== ================== ==================
Run   Parasitics            SS, from the mean  FF, from the mean
===== ===================== ================== ==================
R12   extraction            -33.5 to +45.8     -13.0 to +72.2
T14   global routes         -51.1 to +46.5     -23.6 to +24.0
K18   global routes         -13.3 to +18.4     -6.4 to +10.6
===== ===================== ================== ==================

K18's 1,292 port registers lie within 19 ps of their mean at both corners
on the global routes, against the 47.2 ps limit and the 35 ps aimed at.

K18 was then routed in detail by the same routing stage (48 minutes at 8
threads, 21.1 GB, no marker) and extracted, before any routed repair:

===== ===================== ================== ==================
Run   Parasitics            SS, from the mean  FF, from the mean
===== ===================== ================== ==================
K18   extraction            -14.5 to +27.6     -7.6 to +20.4
===== ===================== ================== ==================

The top's branches spread over 40 ps at SS and 27 ps at FF on the
extraction, the banks lie 1 to 14 ps before the top's mean at SS and 8 to
18 ps after it at FF, and the walker 7 and 6 ps after it. The latest port
register is ``u_slave_write.id_queue[17]`` at SS and ``fill_valid[0]`` at
FF. The port registers are inside the 35 ps aimed at, at both corners,
before the routed repair; that repair changes no clock net. K18 has no
sign-off run, so the check's own figure is not known.

