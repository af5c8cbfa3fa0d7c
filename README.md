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
The top was placed and routed on the current flow in run G6 (one region for
each merge stage's registers and gates; global routing without overflow,
detailed routing with no marker), and its routed database went through
fill and GDS and a full `signoff run` before its routed repair (run S10 of
the top): 20 checks pass; slack fails (setup -60.3 ps on 4 clock gate
enables, hold -46.4 ps at FF on 645 endpoints) and electrical, macros,
clocks, ir, lvs and drc are open, as listed in `signoff/pending`; levels
failed there only because the partitions' own runs were not yet in that
checkout's build folder, and passed when run alone with them. The routed
repair of that database (run R9) met setup and hold on its own estimates
but left 748 router markers in the north strip, and was stopped in its
marker passes. The RTL is frozen at commit 4267c1d (see RTL freeze in the
slice specification).

![routed top level, run S11](runs/svx_slice_final.png)

The routed top above is G9's routed database with fill, as S11 signed it
off, before the routed repair. The placed top at the head of this page is
G9's placement.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, metadata hits | 1000 permille | 1000 permille | bench `test=workload`, runs C1, S4 |
| Zero-line latency from AR | at most 18 cycles | 15 cycles | bench `test=workload`, runs C1, S4 |
| Core clock, setup at SS after routing | 943 ps | bank +2.4 ps, walker +0.9 ps (S8, S9), top -60.3 ps on 4 clock gate enables of the merge stages, on the routed database before its repair | runs S8 and S9 of the bank and walker, S10 of the top |
| Hold at FF after routing | 0 ps | bank +8.2 ps, walker +4.1 ps (S8, S9), top -46.4 ps on 645 endpoints before its repair | runs S8, S9, S10 of the top |
| Static drop, partition share | 1% | bank 0.20%, walker 0.39% | runs S8 (S9 passed the same check) |
| Sign-off verdict | SIGNOFF PASS | walker PASS, bank PASS, top FAIL (slack and levels fail; electrical, macros, clocks, ir, drc, lvs and record open) | runs S8 and S9 of the walker and bank, S10 of the top |
| Placed cells | about 110,000 | bank 15,555 x 4 and walker 30,212 routed | runs S8 |
| SLVT share of cells | at most 28% | bank 1.1%, walker 7.4% | run R2, `make check-targets` at 6_final |
| Utilization | bank 46%, walker 48% | bank 48.1%, walker 50.9% after routing | run R2, `make check-targets` at 6_final |
| Channels between partitions | at most 12 um | 11.1 um | run P1 |
| Top outline | 2.5:1 | 524.0 x 209.5 um (2.50:1) | run P1 |
| Power at TT on the workload | (none) | bank 15.5 mW, walker 39.5 mW, top 18.1 mW with the partitions counted only as far as their views state | runs S8, S10 of the top |
| Scan shift through every chain | every chain | walker 4 of 4 and bank 2 of 2 on the final netlists of R7 and of R8; top 16 of 16 on the final netlist of S10 | `make scan-shift-LEVEL` |
| Mutants caught (top) | 26 of 30, 14 of 20 | passes | run S1 of the top |
| Line and branch coverage | 90% | passes at every level | runs S4, S3, S1 of the top, C2 |
| Ring clock 200 MHz, setup at SS | 5000 ps | top +1,752.2 ps | run S10 of the top |
| Standard-cell idle power against full load, TT | at most 15% | 5.42% (2.227 mW idle, 41.074 mW at full load) | `make measure-idle-power` on the data of S10 |
| Flat timing across the levels | 0 ps | fails: func setup -63.8 ps at SS, hold -46.4 ps at FF; shift hold -29.8 ps at FF | `make measure-flat-timing` on the data of S10 |
| Clock levels across boundaries | at most 47.2 ps | fails: 115.4 to 142.8 ps at SS, 55.8 to 105.5 ps at FF | `make measure-clock-levels` on the data of S10 |
| IR share of each level | partition 1%, top 2%, top with a partition 3% | fails for the top: 6.51% on VDD, 6.90% with the walker; bank 0.20%, walker 0.39% | `make measure-ir-share` on the data of S10 |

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

- The top's routed repair does not finish on the current flow: on G6's
  routed database (run R9) its 1,417 hold buffers and 13 resized cells
  left 748 router markers in the north strip, over the centre stage above
  the walker and the west stage, which eight rounds of the router did not
  reduce; its marker passes were stopped. The repair judges the new nets on
  wire load models (it reads the extracted parasitics without estimating),
  and one of its routing runs stopped on a pin without access
  (`DRT-1231`), which cost about 55 minutes. The top's sign-off (S10) is
  therefore of the routed database before the repair.
- The four setup failures of S10 are the merge stages' clock gate enables.
  The floorplan's cones start at the registers' data pins and not at a
  clock gate's enable, so the gate that merges the stage's ready registers
  with the banks' `out_valid` stays free and was placed in the south strip;
  the root gates' enables pass at sign-off but take `fill_valid` and
  `cmd_valid` from near the middle of the south strip (routing record).
- S10's LVS short (VDD to VSS to two signal nets that run to the pins of
  banks 0 and 1 in their channel) appeared on a database whose detailed
  routing ended with no marker, and has not been traced further.
- The top's IR drop (6.51% on VDD against 2%) is worst at the north edge
  over the centre stage; the grid of the strips has not been revisited.
- S10 was run from a second checkout of the same commit outside the
  project's own folder, where `signoff` found no locked limits to compare
  (lock not applicable); CI compares them at every commit.
- `make signoff` has not been run as one command; R7 and R8 ran its steps
  from an empty build folder, the partitions to sign-off, and G6, R9 and
  S10 ran the top's stages by hand with the flow's scripts.
- `measure-fails` was seen to fail each script only on stand-in data made
  from placed databases; flat timing and the clock-level script have not
  yet been seen to pass.
- The scan shift simulation runs without delays, so it cannot show a missing
  lockup latch; the floorplan check counts them instead.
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
