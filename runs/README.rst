Runs
====

Placement figures are at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks, estimated parasitics, 5% derates, 30 ps setup uncertainty, clock
gates and scan flops in. The SRAM views are typical only and derated by
10%, so paths through a macro are estimates. Hold, overflow and DRC are not
measured before the clock tree and routing. Cell area excludes macros, taps
and fill.

===== ================= ======= ======== ======== ==== ======== === ==========
Run   Stage reached     Level   WNS (ps) TNS (ps) Hold Overflow DRC Cell area
                                                                    (um2)
===== ================= ======= ======== ======== ==== ======== === ==========
P0    placement         walker  -109.0   -7520.4  --   --       --  4,419
P0    placement         top     -50.0    -1073.9  --   --       --  3,369
P1    placement         bank    +1.1     0        --   --       --  2,270
P1    placement         walker  +0.1     0        --   --       --  4,162
P1    placement         top     +29.1    0        --   --       --  3,318
===== ================= ======= ======== ======== ==== ======== === ==========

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
====== ==============================================================

The records in this folder are Placement at 943 ps (P0 to P1), Mutants
(M0 to C1) and CI run C1, with the layout pictures of the three levels as
placed in P1.
