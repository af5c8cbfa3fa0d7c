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
`runs/svx_bank_final.png` and `runs/svx_walker_final.png`; the top is R17's,
built again on them.

The design is **not signed off**. The walker's view match changed after the
RTL freeze (commit fb6dcbf, see RTL freeze in the slice specification), so
every level was built again on it, in run R16 (`runs/routing.rst`), from an
empty build folder. Both partitions pass `signoff` in full: the bank with
setup +3.7 ps at SS, hold +10.0 ps at FF and 15.5 mW, and the walker with
setup +19.7 ps, hold +7.2 ps, 39.4 mW, 0.39% drop and port skew 44.1 ps
against 47.2 ps. Both revisions of the walker pass as well (F20 and F21,
`runs/eco.rst`).

The top was built again in run R17, on R16's partitions, after R16's top
failed on four router faults and four slew pins (`runs/routing.rst`, R17).
R17's top passes 28 checks and is open on one, `macros`, which stands on
its pending row (the top reads the partitions' views without their
highest obstruction layer): SIGNOFF OPEN. It passes setup (+3.9 ps at SS),
hold (+9.9 ps at FF), the port skew (26.4 ps), the static drop (1.53% on
VDD, 1.57% on VSS against 2%), routing, DRC, LVS, the slew limit,
equivalence and the bench. Flat timing across the levels
passes (setup +10.6 ps at SS, hold +1.8 ps at FF), and the clock levels
across the boundaries do not (68.2 ps at bank 2 at SS against 47.2 ps).

The functional revisions `eco1` and `eco2` are specified, reviewed,
patched and verified at RTL, and their physical ECO is scripted on the
routed walker (`runs/eco.rst`); the hand-off views build with `make
handoff`. The RTL is frozen at commit 4267c1d, with one change since, in the walker's
view match (fb6dcbf, see RTL freeze in the slice specification).

![routed top level, run R17](runs/svx_slice_final.png)

The routed top above is R17's final database with fill, as its sign-off
run judged it. The placed top at the head of this page is R17's placement,
which is R16's.

## Targets and measured results

| Target | Limit | `base` | `eco1` | `eco2` | Run |
|---|---|---|---|---|---|
| Sustained rate, metadata hits | 1000 permille | 1000 permille | not measured | not measured | bench `test=workload` in R16's bank and walker sign-off runs, on the current RTL |
| Zero-line latency from AR | at most 18 cycles | 15 cycles | not measured | not measured | bench `test=workload` in R16's bank and walker sign-off runs, on the current RTL |
| Core clock, setup at SS after routing | 943 ps | bank +3.7 ps, walker +19.7 ps, top +3.9 ps | walker +3.8 ps (F20, on R16's walker) | walker +0.9 ps (F21, on F20) | R16's sign-off runs of the partitions, R17's of the top |
| Hold at FF after routing | 0 ps | bank +10.0 ps, walker +7.2 ps, top +9.9 ps | walker +6.1 ps (F20) | walker +6.6 ps (F21) | R16's sign-off runs of the partitions, R17's of the top |
| Static drop, partition share | 1% | bank 0.33%, walker 0.39% (R16) | walker 0.39% (F20) | walker 0.39% (F21) | R16's sign-off runs of the partitions, F20 and F21 |
| Static drop, top | 2% | 1.53% on VDD, 1.57% on VSS | 1.57% (the top of R17 with F20's walker) | 1.57% (the top of R17 with F21's walker) | R17's sign-off runs of the tops |
| Sign-off verdict | SIGNOFF PASS | bank and walker PASS (the figures of `runs/signoff.csv`), and the bank's release run PASS; top (R17) OPEN: 28 passed, `macros` open on its pending row | walker PASS, 29 checks, in the run that recorded its row (F20); top OPEN: 29 passed, `macros` open on its pending row (setup +3.9 ps, hold +9.9 ps) | walker PASS, 29 checks (F21); top OPEN: 29 passed, `macros` open on its pending row (setup +3.9 ps, hold +9.9 ps) | R16's sign-off runs of the partitions, R17's of the tops |
| Placed cells | about 110,000 | bank 15,470 x 4, walker 30,318 and top 29,277 standard cells (121,475 in all) | walker 30,345 (F20) | walker 30,495 (F21) | R16's partitions and R17's top, as `make check-targets` counts them at 6_final |
| SLVT share of cells | at most 28% | bank 1.1%, walker 9.1%, top 1.0% | not built | not built | R16's partitions and R17's top, `make check-targets` at 6_final |
| Utilization | bank 46%, walker 48% (+/- 2 points), measured at the floorplan | bank 45.5%, walker 48.1% at the floorplan; 48.1% and 51.0% after routing, the growth by kind in `runs/utilization.rst` | not built | not built | R16, `make check-targets` |
| Channels between partitions | at most 12 um | 11.10 to 11.15 um | as `base` (the top's layout is kept) | as `base` | R17, `make check-targets` |
| Top outline | 2.5:1 | 524.0 x 209.5 um (2.50:1) | as `base` | as `base` | run P1 |
| Power at TT on the workload | (none) | bank 15.5 mW, walker 39.4 mW, top 119.5 mW with the partitions at their own runs' figures | walker 39.4 mW (F20) | walker 39.4 mW (F21) | R16's sign-off runs of the partitions, R17's of the top, F20 and F21 |
| Scan shift through every chain | every chain | walker 4 of 4, bank 2 of 2 on R16's final netlists and top 16 of 16 on R17's | walker 4 of 4 (F20) | walker 4 of 4 (F21) | `make scan-shift-svx_walker`, `scan-shift-svx_bank` and `scan-shift-svx_slice` on R16's and R17's data, `make eco-scan-shift-eco1` and `eco-scan-shift-eco2` |
| Mutants caught | 26 of 30, 14 of 20 at each level | top 27 of 30 and 19 of 20, walker 29 of 30 and 20 of 20, bank 29 of 30 and 19 of 20 | walker 30 of 30 and 20 of 20 | walker 30 of 30 and 20 of 20 | `base` in run C5 on the current RTL, as in C2; the revisions in their sign-off bench runs (`runs/eco_function.rst`) |
| Line and branch coverage | 90% | passes at every level (walker 99.5% lines and 98.9% branches, bank 92.6% and 93.9%, top 98.8% and 98.4%) | walker 99.5% lines, 98.9% branches | walker 99.5% lines, 98.9% branches | run C5 on the current RTL |
| Ring clock 200 MHz, setup at SS | 5000 ps | top +1,599.0 ps | not built | not built | run S11 of the top |
| Standard-cell idle power against full load, TT | at most 15% | 5.09% (3.888 mW idle, 82.714 mW at full load) | not built | not built | `make measure-idle-power` on R16's sign-off runs of the partitions and R17's of the top |
| Flat timing across the levels | 0 ps | passes: func setup +10.6 ps at SS, hold +1.8 ps at FF; shift passes | not built | not built | `make measure-flat-timing` on R16's sign-off runs of the partitions and R17's of the top |
| Clock levels across boundaries | at most 47.2 ps | fails: 51.0 to 68.2 ps at the banks at SS (the top's `fill_data[38]` register to each bank's `fill_reg_data[38]`), 59.8 ps at the walker; 61.1 to 68.6 ps at the banks at FF | not built | not built | `make measure-clock-levels` on R16's sign-off runs of the partitions and R17's of the top |
| IR share of each level | partition 1%, top 2%, top with a partition 3% | passes: top 1.53% on VDD and 1.57% on VSS, 1.96% with the walker, 1.89% with a bank; bank 0.33%, walker 0.39% | not built | not built | `make measure-ir-share` on R16's sign-off runs of the partitions and R17's of the top |

The revisions of the walker after netlist freeze stand as follows
(`runs/eco_function.rst` and `runs/eco.rst`):

| | `base` | `eco1` | `eco2` |
|---|---|---|---|
| Change | frozen RTL (4267c1d, view match of fb6dcbf) | a lookup that hits the line whose tag update is being written proceeds instead of replaying | an SLVERR metadata read installs nothing, its waiters return zero lines, and STATUS bit 1 is set until cleared |
| Bench, coverage, mutants (walker) | 12 of 12 runs, 99.5% lines, 98.9% branches, 29 of 30 and 20 of 20 | 12 of 12, 99.5%, 98.9%, 30 of 30 and 20 of 20 | 12 of 12, 99.5%, 98.9%, 30 of 30 and 20 of 20 |
| Synthesized walker | 25,227 cells | 25,248 cells | 25,272 cells, one new flop |
| Coalescing loop, setup at SS | +120.8 ps (R16's routed walker) | +119.6 ps (F20) | not measured |
| Physical ECO | -- | F20 on R16's walker: 35 cells added (0.12%), 8 removed, none moved, 108 nets rerouted, routed in the database with no marker | F21 on F20: 295 cells added (0.97%, limit 1%), 145 removed, 757 nets rerouted, no marker |
| Sign-off | see above | walker PASS (F20); top on R17 OPEN, 29 passed, `macros` open on its pending row | walker PASS (F21); top on R17 OPEN, 29 passed, `macros` open on its pending row |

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

- R17's top routes clean, but only because nothing stubborn was left: its
  detailed routing stops at round 6 and its routed repair at round 5, and
  it runs no marker pass, since the router's first stubborn-tile round grew
  past 35 GB on R16's top and was ended by the kernel three times, and a
  marker pass on the top is a routing of the whole die (`runs/routing.rst`,
  R16 and R17). A marker left at those rounds stays a fault. Over the
  walker the top's M7 straps are widened as routing obstructions to the
  wide spacing, which costs detailed routing one track beside each outer
  strap edge there; elsewhere the global router still counts a track
  beside a wide strap that the spacing table takes.
- R17's top reads setup +3.9 ps at SS on the path from `s_axi_rready` to
  `u_slave_r`'s skid clock gate, where the flow's own report read +10.6
  ps; the difference between the flow's and the sign-off's readings of
  that path is not traced.
- The routed repair checks no slew after its changes: the sign-off run is
  the check (R16 and R17a each missed on a pin that it had changed).
- The integration notes still give R12's figures (insertion delays, port
  budgets, drop shares, scan chains), which have not been read again on
  R16 or R17.
- Detailed routing stops at 12 rounds on the partitions and routes the
  nets that its markers name again, up to three times. Those marker passes
  have not yet ended on any build: both partitions and both revisions
  routed clean within their rounds, and on the top each pass is a routing
  of the whole die.
- The bank's detailed routing takes 83 minutes on 4 threads, 10 to 15
  minutes a round at first. Whether the non-default rules of its tree cost
  it time, as they cost the walker's, is not checked, and the bank keeps
  them.
- The walker's port skew at SS, 44.1 ps against 47.2 ps, leaves 3.1 ps.
- The walker's `core_rst_n` reaches about 1,500 registers through a chain
  of ten `BUFx16f` slew buffers (280 ps from the pin buffer to the last
  gate in R15), which is why it takes the near inputs' 40% budget; a
  reset tree of its own is not built.
- The top's tree, balanced again on its global routes, passes the port
  skew at sign-off on R17 (26.4 ps), but the clock levels across the
  boundaries miss by up to 21 ps (`clock-levels` in `signoff/pending`):
  the banks' port registers sit 16 to 33 ps after the top's at SS on the
  mean, and the walker's 23 ps. R17's final database holds 4,766 hold
  buffers. In K13 most of
  the top's hold misses lay on paths from input ports, which the
  constraints time from the register nearest the mean clock arrival with
  no minimum delay; R17's are not traced by path.
- The partition views' covered top layer makes the global router take the
  layer above out of its resources over the partition (probes V1 to V5 in
  `runs/routing.rst`): M7 over the walker read 2,128,418 with the views as
  written and 2,670,873 with the top layer lifted, and 2,458,546 with the
  top layer given as drawn. A flow that reads the views so (V6) took more
  than twice as long in global routing and had not ended after 40 minutes,
  so the top still reads views without their top layer
  (`svx_slice:macros`).
- The utilization target is met where it is measured, at the floorplan.
  Routed in R16, the bank grows 2.6 points after it (48.1%) and the walker
  2.9 points (51.0%), 2,762 of whose cells are hold buffers (`make
  check-targets` at 6_final). In R14 the walker's lay on its data
  memories' write data (`runs/utilization.rst`).
- `make signoff` has not yet ended as one command on one commit. R16 ran
  its steps by hand in the working checkout, and several of its stages
  were run again after the flow changed; R17's top was routed at one
  commit and repaired at a later one, in a worktree of that commit, and
  the stamps of stages whose results a change did not touch were written
  again with their dates kept (`runs/routing.rst`, R16 and R17). No build
  has yet run from an empty build folder on the current commit.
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
