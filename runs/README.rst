Runs
====

Placement figures are at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks, estimated parasitics, 5% derates, 30 ps setup uncertainty, clock
gates and scan flops in. The SRAM views are typical only and derated by
10%, so paths through a macro are estimates. Hold, overflow and DRC are not
measured before the clock tree and routing. Cell area excludes macros, taps
and fill.

===== ================= ======= ======== ========= ====== ======== === ==========
Run   Stage reached     Level   WNS (ps) TNS (ps)  Hold   Overflow DRC Cell area
                                                   (ps)                (um2)
===== ================= ======= ======== ========= ====== ======== === ==========
P0    placement         walker  -109.0   -7520.4   --     --       --  4,419
P0    placement         top     -50.0    -1073.9   --     --       --  3,369
P1    placement         bank    +1.1     0         --     --       --  2,270
P1    placement         walker  +0.1     0         --     --       --  4,162
P1    placement         top     +29.1    0         --     --       --  3,318
T1    global route      bank    -55.7    -292.1    +7.1   0        --  2,556
T1    global route      walker  -30.6    -10161.5  +9.9   --       --  4,698
S4    sign-off          bank    +24.6    0         +7.9   0        0   2,475
S3    sign-off          walker  -21.4    -44.0     -3.7   0        0   4,700
P2    placement         top     -18.0    -34.7     --     --       --  3,289
K1    clock tree        top     -221.4   -801.7    -63.3  --       --  --
G1    global route      top     --       --        --     stopped  --  --
K7    clock tree        top     -4.6     -4.6      +8.4   --       --  --
G4    global route      top     --       --        --     0        --  --
K8    clock tree        top     +1.3     0         +8.3   --       --  --
R4    detailed route    top     +0.7     0         -26.5  0        0   --
S5    sign-off          bank    +2.4     0         +8.5   0        0   2,486
S6    sign-off          walker  +0.9     0         +4.1   0        0   4,635
K9    clock tree        top     --       --        --     --       --  --
K10   clock tree        top     --       --        --     --       --  --
R5    global route      top     --       --        --     stopped  --  --
R6    global route      top     -1.9     -2.4      +7.1   0        --  --
S8    sign-off          bank    +2.4     0         +8.2   0        0   2,487
S8    sign-off          walker  +0.9     0         +4.1   0        0   4,635
R7    global route      top     -99.5    -1819.8   -35.3  0        --  4,397
R7    detailed route    top     -109.5   --        -16.8  0        0   --
R8    clock tree        top     -1.9     -2.4      +7.1   --       --  4,151
S9    sign-off          bank    +2.4     0         +8.2   0        0   2,487
S9    sign-off          walker  +0.9     0         +4.1   0        0   4,635
G5    placement         top     +9.7     0         --     --       --  3,677
G5    clock tree        top     +0.7     0         +6.9   --       --  4,177
G5    global route      top     --       --        --     stopped  --  --
G6    placement         top     +1.8     0         --     --       --  3,614
G6    clock tree        top     +3.1     0         +4.7   --       --  4,270
G6    global route      top     -70.7    -225.9    -53.9  0        --  4,378
G6    detailed route    top     -60.3    --        -46.2  0        0   --
R9    routed repair     top     --       --        --     --       748 --
S10   sign-off          top     -60.3    -129.9    -46.4  0        51  4,378
G7    placement         top     +1.8     0         --     --       --  3,597
G7    clock tree        top     +0.7     0         +7.9   --       --  4,168
G7    global route      top     -60.1    -137.5    -1.9   0        --  4,268
G7b   global route      top     -68.7    -214.1    +9.5   0        --  4,297
G8    placement         top     +6.4     0         --     --       --  3,626
G8    clock tree        top     -0.7     -0.7      +6.1   --       --  4,203
G8    global route      top     -14.0    -27.8     +9.2   0        --  4,342
G9    global route      top     -27.8    -64.1     +6.3   0        --  4,337
G9    detailed route    top     +4.7     --        -10.6  0        0   --
R10   routed repair     top     --       --        --     --       764 --
S11   sign-off          top     +11.3    0         -8.9   0        0   4,337
G10   placement         top     +6.4     0         --     --       --  3,626
G10   clock tree        top     -0.7     -0.7      +6.1   --       --  4,203
G10   global route      top     -4.1     -5.3      +8.5   0        --  4,350
G10   detailed route    top     +4.5     --        -19.7  0        0   --
G11   placement         top     +0.4     0         --     --       --  3,650
G11   clock tree        top     -40.2    -91.5     -31.7  --       --  4,248
G11   global route      top     -32.5    -39.8     +3.9   0        --  4,407
G11   detailed route    top     --       --        --     0        2   --
S12   sign-off          top     -9.6     --        -19.4  0        34  4,350
S13   sign-off          top     -1.0     --        -6.6   0        32  4,407
K11   clock tree        top     -28.4    -70.5     +7.1   --       --  --
G12   placement         top     +0.6     0         --     --       --  3,649
G12   clock tree        top     -17.3    -22.1     +9.1   --       --  4,204
G12   global route      top     -80.1    -204.5    -3.5   0        --  4,332
R11   placement         top     +1.4     0         --     --       --  3,642
R11   clock tree        top     -29.7    -71.5     +9.5   --       --  4,102
R11   global route      top     -21.2    -47.1     +9.2   0        --  4,271
R11   detailed route    top     -85.9    --        -13.7  0        0   --
G12   detailed route    top     -74.0    --        -14.0  0        0   --
G13   placement         top     +1.4     0         --     --       --  3,642
G13   clock tree        top     -29.7    -71.5     +9.5   --       --  4,102
G13   global route      top     -27.5    -56.0     +6.8   0        --  4,272
S14   sign-off          walker  +0.9     0         +4.1   0        0   4,635
S15   sign-off          bank    +0.9     0         +0.5   0        0   2,567
S16   sign-off          top     -2.4     -2.9      +7.3   0        0   4,291
R12   placement         top     +16.2    0         --     --       --  3,638
R12   clock tree        top     +9.7     0         +8.6   --       --  4,146
R12   global route      top     -14.4    -38.6     +9.9   0        --  4,304
R12   detailed route    top     +3.7     --        -19.2  0        0   --
S18   sign-off          bank    +2.3     0         +0.6   0        0   2,567
S19   sign-off          walker  +0.9     0         +4.1   0        0   4,635
S20   sign-off          top     +7.9     0         +8.8   0        0   4,363
E4    routed repair     bank    +1.3     --        +10.0  --       0   --
S21   sign-off          bank    +1.7     0         +9.9   0        0   2,575
R13   placement         top     +11.6    0         --     --       --  3,641
R13   clock tree        top     +10.4    0         -7.2   --       --  4,127
R13   global route      top     -27.7    -76.5     -0.0   0        --  4,303
R13   detailed route    top     +1.0     --        -6.7   0        0   --
R13   routed repair     top     stopped  --        --     --       881 --
K14   clock tree        top     +1.8     0         +6.8   --       --  4,237
K18   global route      top     -45.2    -81.9     +5.1   0        --  4,382
K18   detailed route    top     --       --        --     0        0   --
R14   global route      bank    +15.0    0         +10.0  0        --  2,479
R14   routed repair     bank    +19.6    0         +6.5   --       0   --
R14   global route      walker  +1.2     0         +10.0  0        --  4,630
R14   detailed route    walker  -1.9     -4.8      +2.4   --       0   --
R14   routed repair     walker  +11.8    0         +2.4   --       --  --
R14   final             walker  +9.8     0         +2.4   --       --  --
R14   sign-off          bank    +3.7     0         +10.0  0        0   2,481
R14   sign-off          walker  +9.5     0         +1.0   0        0   4,630
R14   global route      top     -75.0    -170.8    -1.4   0        --  --
R14   detailed route    top     -78.3    --        -16.6  --       0   --
R14   threshold swaps   top     +5.3     --        -2.3   --       --  --
K18   routed repair     top     +10.8    0         +4.0   --       --  --
R15   global route      bank    +15.0    0         +10.0  0        --  2,479
R15   routed repair     bank    +19.6    0         +6.5   --       0   --
R15   sign-off          bank    +3.7     0         +10.0  0        0   2,481
R15   placement         walker  +19.2    0         --     --       --  --
R15   clock tree        walker  -25.7    -25.7     +9.8   --       --  --
R15   global route      walker  -0.0     -0.0      +10.0  0        --  4,644
R16   sign-off          bank    +3.7     0         +10.0  0        0   2,481
R16   detailed route    walker  --       --        --     --       9   --
R16   global route      walker  -0.4     -0.5      +10.0  0        --  4,646
R16   detailed route    walker  --       --        --     --       0   --
R16   routed repair     walker  +12.3    0         +5.2   --       0   --
R16   sign-off          walker  +19.7    0         +7.2   0        0   4,646
R16   global route      top     -55.2    -118.1    +9.9   0        --  --
R16   detailed route    top     --       --        --     --       4   --
R16   routed repair     top     +10.2    0         +9.2   --       4   --
R16   sign-off          top     +11.7    0         +9.4   0        5   4,301
F20   sign-off          eco1    +3.8     0         +6.1   0        0   4,648
F21   sign-off          eco2    +0.9     0         +6.6   0        0   4,662
R16b  routed repair     top     +10.2    0         +9.2   --       5   --
R16b  sign-off          top     +11.7    0         +9.5   0        5   4,301
R17   global route      top     -13.0    -31.7     +7.5   0        --  4,329
R17   detailed route    top     --       --        --     --       0   --
R17a  routed repair     top     +11.2    0         +4.3   --       0   --
R17a  sign-off          top     +2.0     0         +9.8   0        0   4,329
R17   routed repair     top     +11.2    0         +4.3   --       0   --
R17   final             top     +10.6    0         +4.1   --       --  --
R17   sign-off          top     +3.9     0         +9.9   0        0   4,330
===== ================= ======= ======== ========= ====== ======== === ==========

Sign-off rows are signoff's own figures, at the slow corner for setup and
the fast one for hold, on extracted parasitics. Hold is only measured from
the clock tree on.

====== ==============================================================
Run    What was run
====== ==============================================================
P0     trial placements while the flow was written (walker with the
       stock ABC speed script, top without placement regions)
P1     ``make -j2 place`` from a clean build folder, flow of commit
       5b68eea
C1     ``.ci/run`` in a clean clone of commit 5b68eea with an empty
       build folder and HOME
M0     ``signoff run --only mutants`` before the bench was extended
T1     clock tree and global route on the P1 placements, before the
       chains were stitched, flow of commit 2a3d3c8
R1     ``make final`` of the bank and the walker from synthesis to GDS,
       flow of 2a3d3c8 with the bank's fill bus constraint of 14f6d89,
       bank slew repair and GDS of 644f828
S1-S4  ``signoff run`` in full on R1's partitions (see Routing and the
       first sign-off runs for each run's commit)
P2, K1 the top's floorplan, placement and tree on R1's partition views,
       each stage's flow script run by hand while the bank was built,
       flow of 644f828
G1     the top's routing stage, stopped in global routing
K2     a tree without insertion delay on the P2 placement (probe)
K3     the root clock gates on the port's net and a delay chain ahead of
       the rest of the tree, on the P2 placement (probe)
K4-K7  the top's tree balanced by branch on the P2 placement and R1's
       views, each stage's script run by hand (probes; see the clock tree
       record)
G2-G4  the top's global routing on the K7 tree: G2 as it stood, G3 with
       channel repeaters, G4 with the partitions' obstructions lifted
R2     ``make final-LEVEL abstract-LEVEL`` of the bank and the walker from
       synthesis, RTL of commit 4267c1d, flow of 4a0ca21 from the slew
       repair on
K8, R4 the top from floorplan to detailed routing on R2's views, each
       stage's script run by hand (flow of 4a0ca21); R4's hold figure is on
       global routes, before the repair on the routed database
S5, S6 ``signoff run`` in full on R2's bank (S5) and walker (S6, with
       ``--record``)
C2     ``.ci/run`` in a clean clone of commit 644f828, repeated on
       ad4a972 (C3) and ea236be (C4), each with an empty build folder
       and HOME: 4 passed, 0 failed
K9,    the top's tree balanced at SS (K9) and on the mean of SS late
K10    and FF early arrivals (K10), on R4's placement, the tree stage's
       script run by hand (figures in the clock tree record)
R5, R6 ``make build/svx_slice/6_final.gds`` on R2's views, flow of
       aa71267: R5 with a 100 um wire bound (stopped in global routing),
       R6 with 150 um (ended by the session's stop in detailed routing;
       its setup and hold figures are at the tree)
R7     every level from the checkout of cd2465c on a new machine with an
       empty build folder: ``make final-LEVEL abstract-LEVEL`` of the
       partitions side by side, then ``make final-svx_slice``
S8     ``signoff run --record`` in full on R7's bank and walker
R8     every level from the checkout of 0710b65 on a new machine with an
       empty build folder, as R7; the top's routing stage was stopped in
       global routing
S9     ``signoff run`` in full on R8's bank and walker
G5     the top's floorplan, placement, tree and global routing stages
       of commit ac980e8 on R8's synthesis and partition views, run with
       the flow's scripts into a folder of their own
G6     the same stages of commit f9f3a53 (one region for each merge
       stage's registers and gates) on the same views, then detailed
       routing; the detailed route row is the routed repair's first
       reading on extracted parasitics
R9     the repair on G6's routed database in the build folder (slew,
       timing, rerouting); stopped in its marker passes with 748 router
       markers, so it has no figures on extracted parasitics
S10    fill, final database and GDS of G6's routed database without the
       repair, then ``signoff run`` in full on it (6 cores), from a second
       checkout of commit 324f27b
G7     the top's stages of commit a5c3758 (clock nets on M4 and above,
       enable cones in the merge regions) on R8's synthesis and views, to
       global routing, in a folder of their own
G7b    G7's tree routed again with hold repair on global routes
G8     the same stages of commit e2dbeb6 (valid registers in the root
       boxes, hold repair on global routes), to global routing
G9     the same stages of commit 8da0960 (partition obstructions before
       the grid, M8 pitch 48 um); placement and tree as G8's
       and then detailed routing; the detailed route row is the routed
       repair's first reading on extracted parasitics
R10    the routed repair on G9's routed database, in G9's folder; its
       router read 764 markers after two rounds, stopped in the third on a
       pin without access (DRT-1231), and the run was stopped in the
       router's second start
S11    fill, final database and GDS of G9's routed database without the
       repair, then ``signoff run`` in full on it (6 cores), in the
       project's checkout at commit 8da0960's flow
G10    the top's stages of commit 5a73955 (the grid under the bumps) on
       R8's synthesis and on the partition views as R8 made them, in a
       folder of their own, then the routed repair, fill, final database
       and GDS; the detailed route row is the routed repair's first
       reading on extracted parasitics
G11    the same stages of commit 871d262, on R8's partitions with their
       views made again with their parasitics; the detailed router ended
       its 64 rounds with 2 markers, on M2 at bank 1's west edge; its
       routed repair was stopped in its first rerouting
S12    fill, final database and GDS of G10's routed database without the
       repair, then ``signoff run`` in full on it (5 cores) in the
       project's checkout, with the partition views made with their
       parasitics; its DRC row is the deck's 34 markers, its hold row the
       worst at FF
S13    the same for G11's routed database, in a second checkout of commit
       de81d05 (4 cores); its DRC row is the deck's 32 markers, beside
       the router's 2
K11    the top's tree stage of commit 310d263 (clock wires estimated at
       G11's extracted figures, balancing to a fixed target) on G11's
       placement and views, in a folder of its own
E1     the routed repair of commit e8e3e6b (neighbours' clock nets kept)
       on R8's routed bank, in a folder of its own
R11    ``make -j2 signoff`` in a clean clone of commit 310d263 with an
       empty build folder: the partitions side by side, then the top,
       whose first detailed routing was ended by the out-of-memory killer
       with 2 markers in its stubborn-tile rounds, unsaved; resumed in the
       next session, its routing ended with no marker, and its detailed
       route row is the routed repair's first reading on extracted
       parasitics (hold the worst of the slow and fast corners); the
       repair of commit 310d263 crashed, and the top's repair was run by
       hand with that of commit 72487c6, the rest by ``make``
G12    the top's stages of commit 310d263 on 3 threads, on R8's synthesis
       and the views of G11, in a folder of its own, beside R11's
       partitions, then its routed repair; the detailed route row is the
       repair's first reading on extracted parasitics (hold the worst of
       the slow and fast corners)
S14    ``signoff run`` in full on R11's walker (4 cores), in R11's clone
S15    ``signoff run --record`` in full on R11's bank (4 cores), in R11's
       clone; the same run without ``--record`` just before it failed on
       its record alone (cell area 2,567.3 against 2,486.5 um2 and wire
       170,490 against 154,310 um), since the bank's memories moved to the
       register tree, so the bank's figures were recorded again
E2     the routed repair of commit dd5694b (changed cells padded by a
       site on each side) on G12's routed database, to legalization and
       the sweep of wires, with and without the padding, in a folder of
       its own
E3     the whole routed repair of commit dd5694b on G12's routed
       database, in a folder of its own; ended twice, once by the kernel's
       out-of-memory killer beside R11's routing and once by hand in its
       second round (5,286 markers after the first) to free the cores for
       S16, so it gives no result
S16    ``signoff run`` in full on R11's top after its routed repair, in
       R11's clone, followed by ``check-targets``, ``scan-shift`` and
       ``measure``
S17    ``signoff run --only drc`` on G13's global-routed top, finished
       with fill and no signal wires, in a clone of commit e48a60f
R12    ``make -j2 signoff`` in a clone of commit e48a60f with R11's
       partition folders as its build cache, so that only the bank's
       routed repair and what follows it, and the top, are built again;
       the top's routed repair stopped in its incremental global routing
       (GRT-0116) and was run again by hand with the script of commit
       bad446b, the rest by ``make``; the detailed route row is the
       repair's first reading on extracted parasitics (hold the worst of
       the slow and fast corners)
D1, D2 the bank's slow timing model written from R11's final bank with
       and without derates (D1), and the paths between each partition's
       ports and memories (D2), by probe scripts
I1     a solver probe of the top's grid variants on S13's routed
       database with its signal wires removed and its instance powers
       (4 threads), then a floorplan of the top with the chosen settings
G13    the top's stages of commit 6ab31f6 (the new grid, the routed
       repair's fixes) on 4 threads, on R11's partitions, in a folder of
       its own
S18,   ``signoff run`` in full on R12's bank (S18) and walker (S19), in
S19    R12's clone, as ``make signoff`` runs it
E4     the routed repair of commit 91d2ed8 (the bank's timing repair on
       its routed database) on R12's routed bank, with its finish and
       abstracts, in a folder of its own; its row is the repair's reading
       on its estimates after the repair, and the router's markers at its
       end
S20    ``signoff run`` in full on R12's top after its routed repair, in
       R12's clone, as ``make signoff`` runs it, followed by
       ``check-targets``, ``scan-shift`` and ``measure``; the same run
       with ``--record``, against the pending rows of commit 3419b34, in
       a clone of its own (S20r)
S21    ``signoff run`` in full on E4's bank, in E4's folder
R13    ``make -j2 signoff`` in a clone of commit 91d2ed8 with R12's
       partition folders as its build cache (the bank's routed repair
       built again, then the top from its floorplan), stopped at the end
       of one session in the top's detailed routing and resumed from its
       stamps in the next; its routed repair stopped with DRT-1231 after
       one router round (881 markers)
K12 to The top's tree stage of commit 2cddec4 and its variants on R13's
K17    placement and partition views, in a folder of their own (Clock
       trees and global routing); K14 is the setting committed, and the
       tree stage of T14 repeated it exactly
V0 to  global placement and the global router's resource table of the
V6     top of R13's commit with variants of the partition views and of the
       flow that reads them, in a folder of their own (Routing and the
       first sign-off runs)
T14    the top of commit 9c58d70 built by ``make`` from synthesis on R13's
       partitions, which ``make -o`` was to keep; its detailed routing was
       killed by the kernel's out-of-memory handler after 28 minutes at
       19.1 GB beside other runs, and the second ``make`` rebuilt the bank
       from synthesis instead (the top's synthesis stamp reaches the bank's
       finish stamp, which no ``-o`` named) and was stopped; no routed top
K18    the routing stage of commit 2e6ea28's top, to the end of its
       global routing and repair, on T14's tree stage and R13's
       partitions, in a folder of their own (Clock trees and global
       routing); then routed in detail and extracted, its clock
       arrivals read by ``scripts/clock_arrivals.tcl``; with it, R12's
       tree read on its global routes and on its extraction (probe of the
       same name); its routed repair of commit c652c79 was run up to the
       detailed routing, which was left out
R14    ``make -j2 signoff`` in a clean clone from an empty build folder,
       started on commit 1133687 and moved forward by fast-forward,
       each time before the stages that the new commits touch, and
       started again from its stamps (Routing and the first sign-off
       runs); the routed rows are the flow's readings on the extraction
       of the database of that stage
U1 to  the partitions' tree stage with the memory clocks and scan chains
U9, G8 changed, on copies of R12's partitions (Utilization and its growth)
C2     ``signoff run --only bench,mutants`` at every level after the
       benches' new checks (Mutants)
N1     every SDC read after the memories' Liberty views, before and
       after the units were moved ahead of the clocks (SDC units)
C5     ``.ci/run`` in a clean clone of commit c1efc90 with an empty
       build folder and HOME (passed, 4 of 4 steps; the commit before it,
       9ac3cc6, failed the early run's ``sdc`` check on the walker's reset
       budget)
R15    every level built again from an empty build folder on the
       walker RTL of commit fb6dcbf, by ``make abstract-LEVEL`` and
       ``make final-svx_slice`` in the working checkout, with the
       sign-off runs that ``make signoff`` would start (Routing and the
       first sign-off runs); the walker's first placement, on the 55%
       reset budget, was stopped in its detailed routing
C6     ``.ci/run`` in a clean clone of commit 32c1b98 with an empty
       build folder and HOME (passed, 4 of 4 steps)
C7     ``.ci/run`` in a clean clone of commit a8a69a1 with an empty
       build folder and HOME (passed, 4 of 4 steps); the commits after
       it change only ``README.md`` and ``runs/``
C8     ``.ci/run`` in a clean clone of commit 2b57e42 with an empty
       build folder and HOME (passed, 4 of 4 steps)
C9     ``.ci/run`` in a clean clone of commit ff4b384 with an empty
       build folder and HOME (passed, 4 of 4 steps)
C10    ``.ci/run`` in a clean clone of commit d8dff2f with an empty
       build folder and HOME (passed, 4 of 4 steps); the commit after
       it changes only ``runs/``
R16    every level built again from an empty build folder on the RTL
       of R15, with the round cap and marker passes of commit 32c1b98,
       as R15 was run (Routing and the first sign-off runs); the
       walker's first build, with its tree's non-default rules, was
       stopped in its first marker pass (first ``detailed route``
       row), and the walker of commit 70d45a4, built in a clone of the
       checkout and copied into the build folder, took its place; the
       bank's release run went into a folder of its own
C11    ``.ci/run`` in a clean clone of commit d6575ad with an empty
       build folder and HOME (passed, 4 of 4 steps); the commits after
       it change only the documents, ``runs/`` and ``signoff/pending``
R16b   the routed repair of commit 14c2752 on R16's routed top, and
       ``signoff run -j 4 --record`` on it, in a worktree of that
       commit whose build folder held a copy of R16's top and links to
       R16's partitions (its ``levels`` check found no sign-off run of
       the partitions there)
V7     global routing of R17's tree database with and without the M7
       strap guards over the walker, by hand, in a folder of its own
R17    the top built again from its floorplan on R16's partitions:
       floorplan to tree at commit aa8d7aa, whose routing was stopped
       in its global routing repair; routing at commit 7b31b5a, with
       the stamps of the stages before it written for the new setup
       with their dates kept (the guards are read only by the routing
       stage); a first routed repair at d393bab, stopped in its
       routing; the routed repair of R17a; then the routed repair,
       fill and GDS of commit d6575ad in a worktree of that commit
       whose build folder held a copy of R17's top, moved into the
       build folder afterwards; then ``signoff run -j 8 --record``
       on the top beside ``-j 3 --record`` on each revision's top
       (``eco2``'s was ended by the kernel at 13.6 GB and run again
       with ``-j 5``) (Routing and the first sign-off runs)
R17a   the routed repair, fill and GDS of commit d393bab on R17's
       routed top, and ``signoff run -j 6 --record`` on it
====== ==============================================================

``signoff.csv`` holds the figures that ``signoff run --record`` wrote for
each level, which its ``record`` check compares every later run with: the
walker's from R16, the top's and the revisions' tops' from R17, the bank's
from S15, and the walker revisions' from F20 and F21 (``runs/eco.rst``).

The records in this folder are Placement at 943 ps (P0 to P1), Mutants
(M0 to C1), CI run C1, SDC units (N1), Clock trees and global routing (T1, R1) and Routing
and the first sign-off runs (R1, S1 to S4, P2, K1, G1, K2, K3, and every
run since). The pictures are made by ``flow/lib/image.py``, as ``make
build/LEVEL/final.png`` and ``make build/LEVEL/place.png`` run it: the
final bank of R16 (R14's to the bit) and the final walker of R16, both
after their routed repairs (``svx_bank_final.png``,
``svx_walker_final.png``), the top as
placed in R17 (``svx_slice_place.png``, as R16 placed it) and in G5, the
top as routed, repaired and filled in R17 (``svx_slice_final.png``), and
the partitions
as placed in P1 (``svx_bank_place.png``, ``svx_walker_place.png``).
