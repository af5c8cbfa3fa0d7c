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
