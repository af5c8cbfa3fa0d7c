Placement at 943 ps
===================

The first walker placement (P0) missed by 109 ps on 411 endpoints. Every
worst path started at a tag macro and ran through the tag compare into the
wait buffer's slot allocation, which ABC had mapped as a chain of nine
OR gates, and ended at a slot's clock gate::

    u_lookup.g_tag[1].u_tag.u_macro/rd_out[16] (fakeram_32x46)   239.8
    _36910_/Y (OR5x1_ASAP7_75t_SL)                                582.3
    ...
    _36920_/Y (NOR2x1_ASAP7_75t_SL)                               930.4
    u_wait.g_slot[31].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)       960.2
                                                  slack          -109.0

The stock speed script ignores the delay target, so the flow now maps with
Yosys's own ABC script at a target of 720 ps (the period less about 220 ps
for clock-to-output, setup and uncertainty), after generic synthesis with a
Kogge-Stone carry map. The same RTL then placed with no violation.

The first top placement put the east merge stage's rotation flop in the
south strip; its select net, which fans out to 512 muxes, crossed the die
twice (-50.0 ps, 71 slew violations). Placement regions now hold the merge
stages in the north strip and the fill registers in the south strip during
global placement.

===== ====== ======== ======== ================= ==========
Run   Level  WNS (ps) TNS (ps) Failing endpoints Slew viol.
===== ====== ======== ======== ================= ==========
P0    walker -109.0   -7520.4  411               0
P1    walker +0.1     0        0                 0
P0    top    -50.0    -1073.9  45                71
P1    top    +29.1    0        0                 0
P1    bank   +1.1     0        0                 0
===== ====== ======== ======== ================= ==========

The walker's coalescing loop keeps 117 ps in P1, against the 100 ps that
ECO 1 needs::

    reserved path u_lookup.s2_meta[0]$_DFF_P_/QN to u_miss.g_entry[3].way[0]$_DFF_P_/D: slack 117.0 ps, reserve 100 ps

P1 utilization is 46.3% (bank) and 48.7% (walker); SLVT is 1.3%, 5.4% and
0.1% of cells. The worst remaining paths start at partition inputs that
feed logic straight from the port (the bank's ``out_ready``, the walker's
``reg_addr`` and ``core_rst_n``); they have no margin for the clock tree
and are the first RTL change to make before routing. Nothing after
placement was run: no clock tree, hold, routing, fast corner or shift mode.
