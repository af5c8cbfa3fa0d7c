Utilization after placement
===========================

The bank's outline is sized for 46% and the walker's for 48%, from the
synthesized netlist with its scan flops, the macros and the taps, and the
die-area goals (bank 12,800 um2, walker 23,100 um2) hold the outlines
there. R12's final databases read 48.8% and 50.9%, which failed the
targets when ``scripts/check_targets.py`` measured them at ``6_final``.
The check now measures the target on each level's floorplan database and
gives the checked stage's figure beside it, with the growth split by kind
of cell. On R12's final databases it reads:

============================ ================= =================
Figure                       Bank              Walker
============================ ================= =================
Utilization at the floorplan 45.5%             48.1%
Utilization at ``6_final``   48.8%             50.9%
Clock tree cells             +1.46 points      +1.15 points
Hold buffers                 +0.89 (1,435)     +0.90 (2,676)
Repair buffers               +1.11             +1.22
Scan and lockup cells        +0.13             +0.06
Taps and others              -0.27             -0.46
============================ ================= =================

The hold buffers are the part of this growth that is set by where the
memories and the scan chains sit on the clock tree. The runs below start from copies of R12's
partition folders. The limits files gained only the die-area goals since
R12, which synthesis does not read, so the synthesis stamps were rewritten
rather than synthesizing again. Every run stops at the clock tree
(``4_cts``), where the flow repairs setup and hold on estimated parasitics.

Cause
-----

U1 is the flow with the memory clock pins' handling moved into
``flow/lib/memory_clock.tcl``. Its databases are R12's ``4_cts`` byte for
byte. The bank's tree took 1,306 hold buffers and the walker's 2,518. Of
these, 1,146 in the bank and 2,145 in the walker end at a memory's write
data, and 166 and 97 at a scan input.

Each memory hangs on the nearest leaf of the register tree, which the tree
builder puts behind a chain of delay buffers so that the ungated registers
land with the gated ones. The write data comes from registers on a gated
branch (the bank's ``fill_reg_data``, the walker's ``u_lookup.fill_data``)
that arrive earlier, and the memory's own hold time is 50 ps. In the bank
the write data registers' mean arrival at FF is 142.4 ps and the memory's
171.6 ps. One of its write data paths in U1, with its launch and capture
clocks::

    0.36  146.62 ^ fill_reg_data[256]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   58.66  205.28 ^ fill_reg_data[256]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
   14.55  114.20 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
   ...
   19.96  193.61 ^ u_line_high.u_macro/clk (fakeram7_64x256)
   50.00  251.61   library hold time

Every scan input that took hold buffers sits where a chain passes from one
leaf of the tree to another (143 of 143 in run U2a's bank). The chains are stitched at placement, before
the tree exists, in bands across each branch, and 1,391 of the bank's
3,513 links between flops (1,874 of 5,486 in the walker) cross leaves.

Fix
---

``memory_clock.tcl`` now measures, once the tree is built, how far each
memory's clock lags the mean of the registers that launch its write data
at FF. A memory whose write data misses hold on its register leaf is
clocked instead from the nearest leaf that drives clock gates alone,
through a chain of its own buffers, of the length that brings it nearest
those registers. A chain that leaves the setup slack into the memory at SS
under the level's setup margin is refused, and so is one that does not
halve the lag. In the bank, ``u_line_high`` takes one buffer from
``delaynet_4_core_clk`` (lag 29.3 ps to -1.1 ps at FF) and ``u_line_low``
three from ``clknet_leaf_17_core_clk`` (29.1 ps to 6.5 ps).

Once the tree is built, ``restitch_scan_by_leaf`` in
``flow/lib/scan_stitch.tcl`` stitches each run of a chain between lockup
latches again, leaf by leaf, with the run's first and last flops kept. The
latches, ports and chain lengths stay as placed. Leaf changes along the
chains fall from 1,391 to 436 in the bank and from 1,874 to 658 in the
walker. The top's chains run through its partitions and are left alone.

The way to the rule went through these runs:

===== ======= ==================================================================
Run   Level   Change and outcome
===== ======= ==================================================================
U1    both    the move alone, identical to R12
U2a   bank    memory buffers on the register trunk's net, placed at the memories:
              340 hold buffers, but the trunk's wire slowed every register and
              the tree's skew grew by 11.0 ps
U2    both    void, its stage script was changed while it ran
U3    both    buffers beside the trunk's nearest load, chains by leaf: 502 hold
              buffers, the memories still 14 ps late at FF, since the wire after
              the buffer does not scale with the corner
U4    bank    lag read at FF, one level at a time up the register branch: 130
              hold buffers, skew +4.4 ps (two taps on ``core_clk_regs``)
U5    both    chains from the nearest gate leaf: bank 191 hold buffers, skew
              -0.4 ps, but the walker took tree nets with dummy inverters as
              gate leaves
U6    both    gate leaves tested by their loads: the walker's tag memories moved
              (lag 13.7 to 4.7 ps, input setup 65.6 to 24.3 ps) with no write
              data hold to repair
U7    both    only memories whose write data misses hold move, and only when the
              lag halves
U8    both    U7's rule with the scripts as committed, bank identical to U7
G8    both    U8 to global routing, with the repair on global routes
U9    walker  U8's rule with the setup bound at 0 ps in place of the margin, in
              a copy of the scripts: no data memory moved, identical to U8
===== ======= ==================================================================

The walker's data memories stay on their register leaves. They sit between
the lookup, whose chip enable reaches them with 27.6 to 44.4 ps at SS, and
the popcount, which leaves them with 20.3 to 78.0 ps, against a setup
margin of 20 ps. Any earlier clock trades the one for the other, and no
chain that halves their lag keeps the setup slack into them above zero
(U9)::

    Startpoint: u_lookup.s1_meta[2]$_DFF_P_
    Endpoint: u_lookup.g_data[0].u_data.u_macro
                     49.7    6.4 1197.5 ^ u_lookup.g_data[0].u_data.u_macro/ce_in (fakeram7_64x256)
                                   27.7   slack (MET)

    Startpoint: u_lookup.g_data[0].u_data.u_macro
    Endpoint: u_offset.s3_count[70]$_SDFF_PP0_
                                   23.2   slack (MET)

Their 2,127 write data hold buffers (0.71 points) stay until the write
data registers or the lookup's enable path change.

Results at the clock tree
-------------------------

Hold buffers are counted by what the chain that they form ends at. Slack
and skew are the stage report's, with estimated parasitics. Memory slacks
are the worst over the named pins, hold at FF and setup at SS.

========================================= ========== ========== ========== ==========
Figure                                    Bank U1    Bank U8    Walker U1  Walker U8
========================================= ========== ========== ========== ==========
Hold buffers at memory write data         1,063      69         2,120      2,127
Hold buffers at scan inputs               83         34         72         30
Hold buffers at both                      83         2          25         11
Other hold buffers                        77         77         301        302
Cell area (um2)                           2,557.2    2,475.7    4,616.1    4,612.8
Utilization at the floorplan              45.5%      45.5%      48.1%      48.1%
Utilization at ``4_cts``                  48.7%      48.0%      50.8%      50.8%
Worst setup slack (ps)                    +13.0      +13.8      +0.7       +0.7
Worst hold slack (ps)                     +9.8       +10.0      +10.0      +10.0
Clock skew, setup (ps)                    214.93     214.93     215.11     215.11
========================================= ========== ========== ========== ==========

The bank's memories, U1 against U8:

=========================================== ============= ============= ============= =============
Figure (ps)                                 high, U1      high, U8      low, U1       low, U8
=========================================== ============= ============= ============= =============
Clock arrival at FF (write data registers)  171.6 (142.4) 141.7 (142.4) 179.2 (150.3) 156.9 (150.3)
Write data hold at FF                       +10.0         +10.8         +9.8          +10.1
Address hold at FF                          +21.4         +47.0         +15.1         +32.2
Read paths' setup at SS                     +368.4        +441.9        +342.8        +375.6
Setup into the memory at SS                 +133.5        +162.6        +134.9        +198.7
Read paths' hold at FF                      +204.9        +178.6        +213.5        +194.9
=========================================== ============= ============= ============= =============

On global routes, after the repair there, G8 against R12's ``5_1_grt``:

================================ ========== ========== ========== ==========
Figure                           Bank R12   Bank G8    Walker R12 Walker G8
================================ ========== ========== ========== ==========
Hold buffers                     1,306      217        2,518      2,558
Hold buffers at scan inputs      166        66         97         63
Utilization                      48.8%      48.1%      50.9%      50.9%
Worst setup slack (ps)           +13.8      +15.0      +8.3       +1.2
Worst hold slack (ps)            +8.0       +10.0      +10.0      +10.0
Global route wire (um)           201,984    186,188    363,656    364,785
Overflow                         0          0          0          0
================================ ========== ========== ========== ==========

The walker's worst setup on global routes fell by 7.1 ps, to +1.2 ps from
``u_issue.cmd_kind[0]`` through the counter increment to
``u_regs.counter[159]``, a path whose launch clock arrives 61 ps after
its capture clock. Both runs end under the walker's 20 ps repair margin,
and the cause of the difference was not traced.

``make check-floorplan-LEVEL CHECK_STAGE=4_cts`` passes every scan chain
item on U8 in both partitions. Its utilization item, which reads the
checked stage, fails there as it does on U1 (bank 48.0% against 48.7%,
walker 50.8% both).

``make scan-shift-LEVEL``, on netlists written from U8's ``4_cts``
databases with the placement's chain reports, shifts every chain through
(the bank's 2 and the walker's 4, 1,387 to 1,793 cycles).

``make check-targets-fails`` passes on R12's final databases, each of its
five bad inputs failing its own item, among them a bank floorplan 5 points
over its target and a bank database with cells of no known kind.

Routed in R14
-------------

R14 built both partitions with the memory clocks and scan chains of U8
from an empty build folder and routed them with no marker. ``make
check-targets`` on their final databases (the bank after its routed
repair, the walker before the routed repair that commit 73591a7 added):

============================ ================= =================
Figure                       Bank              Walker
============================ ================= =================
Utilization at the floorplan 45.5%             48.1%
Utilization at ``6_final``   48.1% (R12 48.8%) 50.9% (R12 50.9%)
Clock tree cells             +1.47 points      +1.15 points
Hold buffers                 +0.15 (238)       +0.86 (2,558)
Repair buffers               +1.11             +1.23
Scan and lockup cells        +0.13             +0.06
Taps and others              -0.27             -0.46
============================ ================= =================

The bank's hold buffers fell from R12's 1,435 to 238 and its growth after
the floorplan from 3.3 to 2.6 points. The walker's stay as in R12,
because its data memories stay on their register leaves (U9).

Not run
-------

The walker's final figure after its routed repair, and the sign-off of
both partitions as built in R14, are not yet known.
