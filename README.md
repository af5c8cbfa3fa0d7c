# Gougere-SVX slice

The block-sparse view expander slice sits between the NoC and one HBM3E
channel controller of the sparse tensor accelerator. It presents
block-sparse tensors as dense shadow address ranges: a dense AXI4 read burst
is split into 64-byte lines, each line is looked up in a cached metadata
bitmap, zero lines are filled locally and non-zero lines are read from their
packed copy in HBM. The slice is built in ASAP7 as a top level with five
hardened partitions (one walker, four assembly banks) and 14 SRAMs.

![placed top level](runs/svx_slice_place.png)

The routed bank and walker of run R16, on the current RTL, are in
`runs/svx_bank_final.png` and `runs/svx_walker_final.png`.

The design is **not signed off**. The walker's view match changed after the
RTL freeze (commit fb6dcbf, see RTL freeze in the slice specification), so
every level is being built again on it, in run R16 (`runs/routing.rst`),
which started from an empty build folder. In R16 both partitions pass
`signoff` in full on the current RTL: the bank with setup +3.7 ps at SS,
hold +10.0 ps at FF and 15.5 mW (R14's and R15's bank to the figure), and
the walker with setup +19.7 ps, hold +7.2 ps, 39.4 mW, 0.39% drop and port
skew 44.1 ps against 47.2 ps. The walker's tree now has no non-default
rules, which took its detailed routing from more than 2.5 hours and nine
markers left to 11 minutes and none. The top of R16 was still being built
when this was written, so no top of the current RTL is judged.

The last top with a full sign-off is R12 (commit e48a60f, on the RTL before
the view match change): it passes setup (+7.9 ps at SS), hold (+8.8 ps at
FF), the static drop (1.49% on VDD, 1.57% on VSS against 2%), routing, DRC
and electrical, and misses the port skew at one register (`fill_valid[3]`,
49.6 ps after the mean at SS against 47.2 ps). The top's tree now has a
trunk for each strip, repeats its wires every 60 um, balances every branch,
the partitions included, on the mean of SS and FF, and is balanced again on
the global routes. On R14's routed top the port registers lay within -16.2
to +20.9 ps of their mean at SS and -7.4 to +16.8 ps at FF. The routed
repairs swap thresholds before they add cells, since a swap keeps every
wire (`runs/routing.rst`, R14).

The functional revisions `eco1` and `eco2` are specified, reviewed,
patched and verified at RTL, and their physical ECO is scripted on the
routed walker (`runs/eco.rst`); the hand-off views build with `make
handoff`. The RTL is frozen at commit 4267c1d, with one change since, in the walker's
view match (fb6dcbf, see RTL freeze in the slice specification).

![routed top level, run R12](runs/svx_slice_final.png)

The routed top above is R12's final database with fill, as S20 judged
it. The placed top at the head of this page is R12's placement.

## Targets and measured results

| Target | Limit | `base` | `eco1` | `eco2` | Run |
|---|---|---|---|---|---|
| Sustained rate, metadata hits | 1000 permille | 1000 permille | not measured | not measured | bench `test=workload` in R16's bank and walker sign-off runs, on the current RTL |
| Zero-line latency from AR | at most 18 cycles | 15 cycles | not measured | not measured | bench `test=workload` in R16's bank and walker sign-off runs, on the current RTL |
| Core clock, setup at SS after routing | 943 ps | bank +3.7 ps, walker +19.7 ps (R16); top +7.9 ps after its routed repair (S20, R12, on the RTL before fb6dcbf) | walker +3.8 ps (F20, on R16's walker) | walker +0.9 ps (F21, on F20) | R16's sign-off runs of the partitions, S20 (R12) |
| Hold at FF after routing | 0 ps | bank +10.0 ps, walker +7.2 ps (R16); top +8.8 ps (S20, R12, on the RTL before fb6dcbf) | walker +6.1 ps (F20) | walker +6.6 ps (F21) | R16's sign-off runs of the partitions, S20 (R12) |
| Static drop, partition share | 1% | bank 0.33%, walker 0.39% (R16) | not built | not built | R16's sign-off runs of the partitions |
| Static drop, top | 2% | 1.49% on VDD, 1.57% on VSS, worst at the walker | not built | not built | run S20 |
| Sign-off verdict | SIGNOFF PASS | bank and walker PASS in R16 (the figures of `runs/signoff.csv`), and the bank's release run PASS; top not judged on the current RTL, and FAIL in R12: 27 passed, `clocks` (port skew) and `macros` open on their pending rows, `record` written for the first time (S20r; S20, against its commit's rows, failed routing, drc, electrical, slack and ir only on rows with nothing left under them) | walker PASS, 29 checks, in the run that recorded its row (F20); the run before failed `record` alone | walker PASS, 29 checks (F21) | R16's partition runs, S20 and S20r (R12) |
| Placed cells | about 110,000 | bank 16,664 x 4, walker 30,212 and top 29,679 standard cells routed, without fill and taps (126,547 in all) | not built | not built | run R12, as `make check-targets` counts them at 6_final |
| SLVT share of cells | at most 28% | bank 1.0%, walker 7.4%, top 0.4% | not built | not built | run S20's data (R12), `make check-targets` at 6_final |
| Utilization | bank 46%, walker 48% (+/- 2 points), measured at the floorplan | bank 45.5%, walker 48.1% at the floorplan; 48.8% and 50.9% after routing, the growth by kind in `runs/utilization.rst` | not built | not built | R12's data, `make check-targets` |
| Channels between partitions | at most 12 um | 11.10 to 11.15 um | as `base` (the top's layout is kept) | as `base` | run S20's data (R12), `make check-targets` |
| Top outline | 2.5:1 | 524.0 x 209.5 um (2.50:1) | as `base` | as `base` | run P1 |
| Power at TT on the workload | (none) | bank 15.5 mW, walker 39.4 mW (R16); top 119.7 mW with the partitions at their own runs' figures (S20, R12, on the RTL before fb6dcbf) | not built | not built | R16's sign-off runs of the partitions, S20 (R12) |
| Scan shift through every chain | every chain | walker 4 of 4 and bank 2 of 2 on R16's final netlists; top 16 of 16 on R12's (the flops with the 50 ps clock to output delay of commit 5a73955) | walker 4 of 4 (F20) | walker 4 of 4 (F21) | `make scan-shift-svx_walker` and `scan-shift-svx_bank` on R16's data, `make eco-scan-shift-eco1` and `eco-scan-shift-eco2`; `make scan-shift` on the data of S20 |
| Mutants caught | 26 of 30, 14 of 20 at each level | top 27 of 30 and 19 of 20, walker 29 of 30 and 20 of 20, bank 29 of 30 and 19 of 20 | walker 30 of 30 and 20 of 20 | walker 30 of 30 and 20 of 20 | `base` in run C5 on the current RTL, as in C2; the revisions in their sign-off bench runs (`runs/eco_function.rst`) |
| Line and branch coverage | 90% | passes at every level (walker 99.5% lines and 98.9% branches, bank 92.6% and 93.9%, top 98.8% and 98.4%) | walker 99.5% lines, 98.9% branches | walker 99.5% lines, 98.9% branches | run C5 on the current RTL |
| Ring clock 200 MHz, setup at SS | 5000 ps | top +1,599.0 ps | not built | not built | run S11 of the top |
| Standard-cell idle power against full load, TT | at most 15% | 4.55% (3.676 mW idle, 82.955 mW at full load) | not built | not built | `make measure-idle-power` on the data of S20 |
| Flat timing across the levels | 0 ps | fails: func hold -3.9 ps at FF on 4 endpoints, one in each bank, at `u_line_high`'s write data; func setup +2.7 ps at SS, shift passes; with the bank's routed hold repair (E4) in place of R12's bank, func hold at FF passes at +5.0 ps (probe) | not built | not built | `make measure-flat-timing` on the data of S20; the probe by `scripts/flat_timing.sh` on S21's bank with S20's top and S19's walker |
| Clock levels across boundaries | at most 47.2 ps | fails: 106.4 ps at the walker (its `u_issue.cmd_valid` to the top's `cmd_valid[2]`), 58.2 to 62.2 ps at banks 2 and 3 and 59.5 ps at bank 0 at SS; 107.2 ps at the walker and 63.8 to 67.5 ps at banks 2 and 3 at FF | not built | not built | `make measure-clock-levels` on the data of S20 |
| IR share of each level | partition 1%, top 2%, top with a partition 3% | passes: top 1.49% on VDD and 1.57% on VSS, 1.96% with the walker, 1.77% with a bank; bank 0.20%, walker 0.39% | not built | not built | `make measure-ir-share` on the data of S20 |

The revisions of the walker after netlist freeze stand as follows
(`runs/eco_function.rst` and `runs/eco.rst`):

| | `base` | `eco1` | `eco2` |
|---|---|---|---|
| Change | frozen RTL (4267c1d, view match of fb6dcbf) | a lookup that hits the line whose tag update is being written proceeds instead of replaying | an SLVERR metadata read installs nothing, its waiters return zero lines, and STATUS bit 1 is set until cleared |
| Bench, coverage, mutants (walker) | 12 of 12 runs, 99.5% lines, 98.9% branches, 29 of 30 and 20 of 20 | 12 of 12, 99.5%, 98.9%, 30 of 30 and 20 of 20 | 12 of 12, 99.5%, 98.9%, 30 of 30 and 20 of 20 |
| Synthesized walker | 25,227 cells | 25,248 cells | 25,272 cells, one new flop |
| Coalescing loop, setup at SS | +120.8 ps (R16's routed walker) | +119.6 ps (F20) | not measured |
| Physical ECO | -- | F20 on R16's walker: 35 cells added (0.12%), 8 removed, none moved, 108 nets rerouted, routed in the database with no marker | F21 on F20: 295 cells added (0.97%, limit 1%), 145 removed, 757 nets rerouted, no marker |
| Sign-off | see above | walker PASS (F20), top not run on R16 | walker PASS (F21), top not run on R16 |

Sign-off figures are `signoff`'s own, on extracted parasitics. The SRAM
timing views are typical only and are derated by 10%, so every figure that
passes through a macro is an estimate, and so are power and drop, which
count each SRAM at the figure that the limits state. The runs are described
in `runs/`.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs
`signoff run --only lock,design,bench,coverage,mutants` at every level,
synthesis and global placement of the walker with the floorplan and scan
chain check, `signoff run --early` at every level, the four-state
simulation, and the SDC units check.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap, placement and scan stitching of every level into `build/LEVEL/` |
| `make final` | clock tree, routing, the routed repair of slew and timing at every level, fill and GDS of every level, the top on the partitions' routed views |
| `make signoff` | every level to GDS, `signoff run` at every level (each partition as soon as it is built, beside the top's build under `make -j2`), then `check-targets`, `scan-shift` and `measure`, then the revisions; `SIGNOFF_JOBS` sets signoff's own job count (4) and `SIGNOFF_RECORD=1` records the figures in `runs/signoff.csv` |
| `make scan-shift` | a shift through every chain of each level's final netlist (Icarus) |
| `make measure` | flat timing, clock skew and insertion across levels, IR share and idle power, from the sign-off runs |
| `make sim` | the top-level testbench, every run |
| `make model` | the two Murphi models of the miss path (needs rumur; outside CI) |
| `make xcheck` | four-state simulation of the RTL (Icarus) |
| `make check-targets` | SLVT share, utilization and channel widths (`CHECK_TARGETS_STAGE=6_final` for the routed levels) |
| `make check-sdc-units` | every SDC of every level and mode read after the memories' Liberty views (ns, pF), which must still give its clocks in ps |
| `make stage-times` | wall time and peak memory of every stage run so far |
| `make sim-eco1`, `make sim-eco2` | every bench run on a revision's patched tree (`eco/`); `sim-eco1-before` and `sim-eco2-before` show the directed runs failing on the revision before |
| `make model-eco1`, `make model-eco2` | the Murphi models with a revision's rules |
| `make eco1`, `make eco2` | a revision's walker from the routed walker before it, by the functional ECO script |
| `make handoff` | the views for chip integration (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) of every level and revision built, into `build/handoff/` |
| `make ci` | the CI checks |

Tools: `signoff` (the project's sign-off command, which must be installed
on the machine), Yosys with read_slang, OpenROAD with OpenSTA, KLayout,
Verilator, Icarus Verilog, and rumur for `make model`. Each of the
project's own checks has a target that shows it failing on a bad input:
`check-floorplan-fails`, `check-targets-fails`, `xcheck-fails`,
`check-sdc-units-fails`, `scan-shift-fails` and `measure-fails`. The ASAP7 platform is read where it lies in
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
| Integration notes | pins by edge and layer, clocks and insertion delays, port budgets, power feed and drop shares, resets, scan chains, revisions and known limitations |

## Open items

Every unmet sign-off item and target stands in `signoff/pending`. Beyond
those:

- R16, the build of every level on the current RTL, is not complete. Both
  partitions pass sign-off. The top of R16 was still in its detailed
  routing when this was written (4 markers after its 7th round), so no
  top of the current RTL is judged, and the project's scripts that read
  the top (flat timing, clock levels, IR share, idle power, check-targets,
  the top's scan shift) have not run on R16. Of the revisions, `eco1` is
  built and judged on R16's walker (F19, FAIL) and `eco2` is not built.
- Detailed routing now stops at 12 rounds and routes the nets that its
  markers name again, up to three times. Those marker passes have run only
  on R16's first walker, whose first pass (10 nets) went from 780 markers
  to 66 in three rounds before it was stopped; no build has yet ended in
  them.
- The bank's detailed routing takes 83 minutes on 4 threads, 10 to 15
  minutes a round at first. Whether the non-default rules of its tree cost
  it time, as they cost the walker's, is not checked, and the bank keeps
  them.
- The walker's port skew at SS, 44.1 ps against 47.2 ps, leaves 3.1 ps.
- The walker's `core_rst_n` reaches about 1,500 registers through a chain
  of ten `BUFx16f` slew buffers (280 ps from the pin buffer to the last
  gate in R15), which is why it takes the near inputs' 40% budget; a
  reset tree of its own is not built.
- The top's tree, balanced again on its global routes, has no sign-off run
  yet. On R14's routed top, before its routed repair, the port registers
  lie within -16.2 to +20.9 ps of their mean at SS and -7.4 to +16.8 ps at
  FF (`scripts/clock_arrivals.tcl` on the extraction, against 47.2 ps).
  Its global routes still took 1,465 hold buffers for 1,439 end points
  under the 10 ps margin (K18: 304). Before repair 689 of K13's hold misses
  lay on paths from input ports, which the constraints time from the
  register nearest the mean clock arrival with no minimum delay, so a
  register that takes an input directly needs a buffer whatever the tree's
  balance. Since the routed repair now swaps thresholds first (795 cells of
  R14's top to a slower threshold for hold), the repair on the global
  routes could leave hold to it; that has not been tried.
- Flat timing has not been measured on a top built on the bank's routed
  hold repair.
- The partition views' covered top layer makes the global router take the
  layer above out of its resources over the partition (probes V1 to V5 in
  `runs/routing.rst`): M7 over the walker read 2,128,418 with the views as
  written and 2,670,873 with the top layer lifted, and 2,458,546 with the
  top layer given as drawn. A flow that reads the views so (V6) took more
  than twice as long in global routing and had not ended after 40 minutes,
  so the top still reads views without their top layer
  (`svx_slice:macros`).
- The top adds 15,135 cells to its netlist by R14's routed database, before
  its routed repair: 1,869 clock tree cells, trunks and balance pads, 6,212
  hold buffers, 5,810 repair and channel buffers, 30 scan and lockup cells
  and 1,214 taps and others, 31,076 standard cells in all (`make
  check-targets` at the 5_route stage; R12's final database had 5,440 hold
  buffers). The balanced tree has not cut the hold buffers: most of them
  come at the tree stage and on the global routes, on paths from input
  ports (see above). The count after the routed repair and by path is
  not made.
- The utilization target is met where it is measured, at the floorplan.
  Routed in R14, the bank grows 2.6 points after it (48.1%, its hold
  buffers down from R12's 1,435 to 238) and the walker 2.8 points (50.9%
  before its routed repair), whose 2,558 hold buffers on its data
  memories' write data stay (`runs/utilization.rst`).
- `make signoff` has not yet ended as one command on one commit. R14
  was that run on the RTL before fb6dcbf, and was stopped in the top's
  routed repair. A marker beside a partition or a memory now releases only
  its own net (commit 3a17bc7), and the routed repair's detailed routing
  stops at 20 rounds (3d236d9); neither has run on a top yet. The routed
  repairs' threshold swaps leave the clock leaves they slow at RVT, which
  sign-off's `clocks` check has read only on R14's walker.
- Mutants that survive: in the top's draw, three root-gate enables and
  hold-off counts, which only hold a clock gate open and which no port
  shows (a bench that looks inside the design is refused by the sign-off's
  design check); in the walker's base draw, one wait-buffer bit; in the
  bank's draw, the low macro's write during a drain read and one stall
  flag, which the bank's 4-deep queue never reaches. At a release the bank
  counts only the slice bench: R14's release run caught 25 of 30 (FAIL),
  and with the fetch-line check of commit ce2a989 a release run of the bank
  passes at 26 of 30 and 17 of 20 (again in R16, SIGNOFF PASS), the walker's at 29 of 30 and 20 of 20
  (`runs/eco_function.rst`). The top has no release run.
- Both revisions now route their changed nets in the database among every
  other wire, as the routed repair does (commit 2ecbd94), and both walkers
  pass sign-off: `eco1` (F20) with setup +3.8 ps and hold +6.1 ps, `eco2`
  (F21) with setup +0.9 ps and hold +6.6 ps. `eco2` adds 0.97% of the
  walker's cells against the 1% limit. The earlier way, with every other
  wire held, left corner-spacing faults on every revision that it built
  (F10 to F19) and is kept as `ECO_ROUTE=held` (`runs/eco.rst`). ECO 2's
  changed mechanism (the stale bit at the fill) has had no design review of
  its own.
- The revisions' gate-level simulation, the top's sign-off bench on the
  revisions, and an `eco2` run that holds a metadata read across an
  invalidate are not run yet. No hand-off views of a revision exist yet.
- The partition views carry no derate: a late cell derate of 1.5 set before
  the bank's slow model was written left the model unchanged, so the top's
  5% is applied once, and no path from a port runs through a memory in
  either partition, so the memories' extra 5% is not lost in the views
  (probes D1 and D2 in `runs/`).
- The scan shift simulation has no clock tree delays (its flops and latches
  get a 50 ps clock to output delay, the rest none), so it cannot show a
  missing lockup latch; the floorplan check counts them instead.
- The four-state simulation compiles a copy of two walker files in which
  Icarus-incompatible part-selects are rewritten.
