# Gougere-SVX slice

The block-sparse view expander slice sits between the NoC and one HBM3E
channel controller of the sparse tensor accelerator. It presents
block-sparse tensors as dense shadow address ranges: a dense AXI4 read burst
is split into 64-byte lines, each line is looked up in a cached metadata
bitmap, zero lines are filled locally and non-zero lines are read from their
packed copy in HBM. The slice is built in ASAP7 as a top level with five
hardened partitions (one walker, four assembly banks) and 14 SRAMs.

![placed top level](runs/svx_slice_place.png)

The routed partitions are in `runs/svx_bank_final.png` and `runs/svx_walker_final.png`.

The design is **not signed off**. Run R8 built every level again from the
checkout on a new machine; both partitions pass `signoff` in full on it
(runs S9 of the bank and of the walker), with the figures of R2 and R7.
The top was placed and routed twice on the current flow, with its power
grid under the bumps: G10 on the partition views as R8 made them, and G11
on views made again with the partitions' parasitics (the earlier views had
none, which hid 60 to 90 ps inside the partitions from the top). Both
routed databases went through fill and GDS and a full `signoff run` before
their routed repair (runs S12 and S13 of the top). On G11 (S13) setup
misses by 1.0 ps on one path and hold by 6.6 ps on one scan input; the
static drop is 2.87% on each rail against 2% (11.24% in S11). DRC fails on
32 M6 bends at the ends of the banks' new M6 supply pairs, routing on 2
router markers and clocks on port skew; these and slew, macros and record
are listed in `signoff/pending`. The routed repair does not yet finish on the top. The
RTL is frozen at commit 4267c1d (see RTL freeze in the slice
specification).

![routed top level, run S12](runs/svx_slice_final.png)

The routed top above is G10's routed database with fill, as S12 signed it
off, before the routed repair. The placed top at the head of this page is
G9's placement, which G10 repeated.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, metadata hits | 1000 permille | 1000 permille | bench `test=workload`, runs C1, S4 |
| Zero-line latency from AR | at most 18 cycles | 15 cycles | bench `test=workload`, runs C1, S4 |
| Core clock, setup at SS after routing | 943 ps | bank +2.4 ps, walker +0.9 ps (S8, S9), top -1.0 ps on 1 path on the routed database before its repair | runs S8 and S9 of the bank and walker, S13 of the top |
| Hold at FF after routing | 0 ps | bank +8.2 ps, walker +4.1 ps (S8, S9), top -6.6 ps on 1 scan input before its repair | runs S8, S9, S13 of the top |
| Static drop, partition share | 1% | bank 0.20%, walker 0.39% | runs S8 (S9 passed the same check) |
| Sign-off verdict | SIGNOFF PASS | walker PASS, bank PASS, top FAIL (drc, routing and clocks failed; slack, electrical, ir, macros and record open) | runs S8 and S9 of the walker and bank, S13 of the top |
| Placed cells | about 110,000 | bank 15,555 x 4 and walker 30,212 routed | runs S8 |
| SLVT share of cells | at most 28% | bank 1.1%, walker 7.4% | run R2, `make check-targets` at 6_final |
| Utilization | bank 46%, walker 48% | bank 48.1%, walker 50.9% after routing | run R2, `make check-targets` at 6_final |
| Channels between partitions | at most 12 um | 11.1 um | run P1 |
| Top outline | 2.5:1 | 524.0 x 209.5 um (2.50:1) | run P1 |
| Power at TT on the workload | (none) | bank 15.5 mW, walker 39.5 mW, top 119.5 mW with the partitions at their own runs' figures | runs S8, S13 of the top |
| Scan shift through every chain | every chain | walker 4 of 4 and bank 2 of 2 on the final netlists of R7 and of R8; top 16 of 16 on the final netlists of S10, S11 and S13 (S11's and S13's with the flops' 50 ps clock to output delay of commit 5a73955; without it chain 15 returned after 183 cycles on S11's against 186) | `make scan-shift-LEVEL` |
| Mutants caught (top) | 26 of 30, 14 of 20 | passes | run S1 of the top |
| Line and branch coverage | 90% | passes at every level | runs S4, S3, S1 of the top, C2 |
| Ring clock 200 MHz, setup at SS | 5000 ps | top +1,599.0 ps | run S11 of the top |
| Standard-cell idle power against full load, TT | at most 15% | 5.19% (2.116 mW idle, 40.772 mW at full load) | `make measure-idle-power` on the data of S11 |
| Flat timing across the levels | 0 ps | fails: func setup -7.7 ps at SS on 9 endpoints, hold -2.7 ps at FF on 1; shift passes | `make measure-flat-timing` on the data of S13 |
| Clock levels across boundaries | at most 47.2 ps | fails: 136.4 to 186.0 ps at the banks (to their `u_line_high` memories) and 72.1 ps at the walker at SS, 54.5 to 90.4 ps at FF | `make measure-clock-levels` on the data of S13 |
| IR share of each level | partition 1%, top 2%, top with a partition 3% | fails for the top: 2.87% on VDD and VSS, 3.26% with the walker, 3.07% with a bank; bank 0.20%, walker 0.39% | `make measure-ir-share` on the data of S13 |

Sign-off figures are `signoff`'s own, on extracted parasitics. The SRAM
timing views are typical only and are derated by 10%, so every figure that
passes through a macro is an estimate, and so are power and drop, which
count each SRAM at the figure that the limits state. The runs are described
in `runs/`.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs
`signoff run --only lock,design,bench,coverage,mutants` at every level,
synthesis and global placement of the walker with the floorplan and scan
chain check, `signoff run --early` at every level, and the four-state
simulation.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap, placement and scan stitching of every level into `build/LEVEL/` |
| `make final` | clock tree, routing, the bank's slew repair, fill and GDS of every level, the top on the partitions' routed views |
| `make signoff` | `make final` and the partitions' views, `signoff run` at every level, then `check-targets`, `scan-shift` and `measure` |
| `make scan-shift` | a shift through every chain of each level's final netlist (Icarus) |
| `make measure` | flat timing, clock skew and insertion across levels, IR share and idle power, from the sign-off runs |
| `make sim` | the top-level testbench, every run |
| `make model` | the two Murphi models of the miss path (needs rumur; outside CI) |
| `make xcheck` | four-state simulation of the RTL (Icarus) |
| `make check-targets` | SLVT share, utilization and channel widths (`CHECK_TARGETS_STAGE=6_final` for the routed levels) |
| `make ci` | the CI checks |

Tools: `signoff` (the project's sign-off command, which must be installed
on the machine), Yosys with read_slang, OpenROAD with OpenSTA, KLayout,
Verilator, Icarus Verilog, and rumur for `make model`. Each of the
project's own checks has a target that shows it failing on a bad input:
`check-floorplan-fails`, `check-targets-fails`, `xcheck-fails`,
`scan-shift-fails` and `measure-fails`. The ASAP7 platform is read where it lies in
`$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and can
be a link to a cache folder.

## Documents

The documents are in `doc/`, in reStructuredText.

| Document | Contents |
|---|---|
| Slice specification | levels, sizes, partition interfaces, pipeline, miss rules, latency, clocks, resets, drop split and scan |
| Interface of the slice | ports, registers, ring frames, reset behaviour and the outcome where requests meet |
| Design review | review findings, fixes and the tests that cover them |
| Model check of the miss path | the Murphi models, their properties and findings |
| Timing constraints | port budgets, derates and timing exceptions |

## Open items

Every unmet sign-off item and target stands in `signoff/pending`. Beyond
those:

- The top's routed repair does not finish. On G10's routed database it
  inserted 139 hold buffers and resized or buffered 19 slew drivers, and
  its router stopped in the third round on a scan enable pin without
  access (DRT-1231, as in R10), started again and ended 64 rounds with
  417 markers, 130 of them on M1 between cells in the north strip. The
  top's sign-off (S12, S13) is therefore of the routed databases before
  the repair.
- The top's static drop is 2.87% on VDD and VSS against its 2% share (S13).
  The worst points are bank 3, whose whole current the solver draws along
  one row of the bank's thin M5 supply straps, and the north strip's VSS,
  35 um and more from the nearest VSS bump row.
- Built on the corrected partition views, the top's tree put the root
  boxes' `fill_valid` registers 81.8 ps ahead of the port registers' mean
  at SS (S13, limit 47.2 ps); G10's tree, on the old views, passed. Not yet
  traced.
- Each bank's `u_line_high` memory hangs on a leaf of the bank's ungated
  main tree, ahead of the register tree's delay buffers, and is clocked
  about 110 ps ahead of the bank's registers at SS. Setup into it holds
  +139.8 ps, but the clock level script counts it. A bank rebuild is needed
  to move it.
- The partition views carry the partitions' 5% derates in their arcs, and
  the top derates them again (about 18 ps on a 370 ps arc), which is
  pessimistic.
- The partitions' stamps now differ from those of R8, because the
  floorplan, grid, routing and abstract scripts changed, so the next
  `make` rebuilds them from their floorplans on. Their views in the build
  cache were made again by hand with the corrected abstract script.
- The banks' M6 supply pairs were moved inside the banks' M5 pins after
  S13's DRC; a floorplan of the top shows the grid's missing vias gone, but
  DRC has not been run on it.
- `make signoff` has not been run as one command. It needs about three
  hours for the partitions side by side, two to three for the top and one
  for each sign-off, more than one working session, so it will run across
  sessions on the build cache, which its content stamps allow. R7 and R8
  ran its steps from an empty build folder, the partitions to sign-off,
  and G10 and G11 ran the top's stages by hand with the flow's scripts.
- `measure-fails` was seen to fail each script only on stand-in data made
  from placed databases; flat timing and the clock-level script have not
  yet been seen to pass.
- The scan shift simulation has no clock tree delays (its flops and latches
  get a 50 ps clock to output delay, the rest none), so it cannot show a
  missing lockup latch; the floorplan check counts them instead.
- Mutants that survive: in the top's draw, root-gate enables, hold-off
  counts and the walker's busy term, which only hold a clock gate open, and
  the pseudo-LRU reset, which changes only the replacement order that the
  interface does not specify; in the bank's draw, a write to the low macro
  during a drain read and one stall flag, which the bank-level bench never
  reaches.
- The four-state simulation compiles a copy of two walker files in which
  Icarus-incompatible part-selects are rewritten.
- The locked size limits give `cells` as twice the requirements' estimates
  (bank 38,000 against 19,000, walker 44,000 against 22,000, top 24,000
  against 12,000), so the synthesis size check is looser than the
  specification's estimate.
