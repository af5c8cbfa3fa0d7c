# Gougere-SVX slice

The block-sparse view expander slice sits between the NoC and one HBM3E
channel controller of the sparse tensor accelerator. It presents
block-sparse tensors as dense shadow address ranges: a dense AXI4 read burst
is split into 64-byte lines, each line is looked up in a cached metadata
bitmap, zero lines are filled locally and non-zero lines are read from their
packed copy in HBM. The slice is built in ASAP7 as a top level with five
hardened partitions (one walker, four assembly banks) and 14 SRAMs.

![placed top level](runs/svx_slice_place.png)

The routed bank of run R12 and the routed walker of R11 (which R12 took
unchanged from its cache) are in `runs/svx_bank_final.png` and
`runs/svx_walker_final.png`.

The design is **not signed off**. Run R12, `make -j2 signoff` of commit
e48a60f on R11's partition folders as build cache, built the bank again
from its routed repair and the top from its floorplan. Both partitions
pass `signoff` in full on it (S18 and S19). The top's routed repair
stopped in its incremental global routing (GRT-0116) and was run again by
hand with the script of commit bad446b, which lets that routing end over
capacity and leaves the check to the detailed router; the rest ran as
`make signoff` runs it. The top's sign-off, S20, passes setup (+7.9 ps at
SS), hold (+8.8 ps at FF), the static drop on the new grid (1.49% on VDD,
1.57% on VSS against 2%), routing, DRC and electrical. What the top still
misses is the port skew at SS, TT and FF, from one register
(`fill_valid[3]`, 49.6 ps after the mean at SS against 47.2 ps). The same
run again with `--record` against the current pending rows (S20r) passed
27 items and recorded the top's figures for the first time, leaving
`clocks` and `macros` open as listed in `signoff/pending`. The RTL is
frozen at commit 4267c1d (see RTL freeze in the slice specification).

![routed top level, run R12](runs/svx_slice_final.png)

The routed top above is R12's final database with fill, as S20 judged
it. The placed top at the head of this page is R12's placement.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, metadata hits | 1000 permille | 1000 permille | bench `test=workload`, runs C1, S4 |
| Zero-line latency from AR | at most 18 cycles | 15 cycles | bench `test=workload`, runs C1, S4 |
| Core clock, setup at SS after routing | 943 ps | bank +2.3 ps (S18), walker +0.9 ps (S19), top +7.9 ps after its routed repair (S20) | runs S18, S19 and S20 (R12) |
| Hold at FF after routing | 0 ps | bank +0.6 ps (S18; +9.9 ps with the bank's routed hold repair, S21), walker +4.1 ps (S19), top +8.8 ps (S20) | runs S18 to S21 |
| Static drop, partition share | 1% | bank 0.20%, walker 0.39% | runs S18 and S19 |
| Static drop, top | 2% | 1.49% on VDD, 1.57% on VSS, worst at the walker | run S20 |
| Sign-off verdict | SIGNOFF PASS | walker PASS, bank PASS, top FAIL: 27 passed, `clocks` (port skew) and `macros` open on their pending rows, `record` written for the first time (S20r; S20, against its commit's rows, failed routing, drc, electrical, slack and ir only on rows with nothing left under them) | runs S18, S19, S20 and S20r |
| Placed cells | about 110,000 | bank 16,664 x 4, walker 30,212 and top 29,679 standard cells routed, without fill and taps (126,547 in all) | run R12, as `make check-targets` counts them at 6_final |
| SLVT share of cells | at most 28% | bank 1.0%, walker 7.4%, top 0.4% | run S20's data (R12), `make check-targets` at 6_final |
| Utilization | bank 46%, walker 48% | bank 48.8%, walker 50.9% after routing | run S20's data (R12), `make check-targets` at 6_final |
| Channels between partitions | at most 12 um | 11.10 to 11.15 um | run S20's data (R12), `make check-targets` |
| Top outline | 2.5:1 | 524.0 x 209.5 um (2.50:1) | run P1 |
| Power at TT on the workload | (none) | bank 15.6 mW, walker 39.5 mW, top 119.7 mW with the partitions at their own runs' figures | runs S18, S19 and S20 |
| Scan shift through every chain | every chain | top 16 of 16, walker 4 of 4 and bank 2 of 2 on R12's final netlists (the flops with the 50 ps clock to output delay of commit 5a73955) | `make scan-shift` on the data of S20 |
| Mutants caught (top) | 26 of 30, 14 of 20 | passes | run S1 of the top |
| Line and branch coverage | 90% | passes at every level | runs S4, S3, S1 of the top, C2 |
| Ring clock 200 MHz, setup at SS | 5000 ps | top +1,599.0 ps | run S11 of the top |
| Standard-cell idle power against full load, TT | at most 15% | 4.55% (3.676 mW idle, 82.955 mW at full load) | `make measure-idle-power` on the data of S20 |
| Flat timing across the levels | 0 ps | fails: func hold -3.9 ps at FF on 4 endpoints, one in each bank, at `u_line_high`'s write data; func setup +2.7 ps at SS, shift passes; with the bank's routed hold repair (E4) in place of R12's bank, func hold at FF passes at +5.0 ps (probe) | `make measure-flat-timing` on the data of S20; the probe by `scripts/flat_timing.sh` on S21's bank with S20's top and S19's walker |
| Clock levels across boundaries | at most 47.2 ps | fails: 106.4 ps at the walker (its `u_issue.cmd_valid` to the top's `cmd_valid[2]`), 58.2 to 62.2 ps at banks 2 and 3 and 59.5 ps at bank 0 at SS; 107.2 ps at the walker and 63.8 to 67.5 ps at banks 2 and 3 at FF | `make measure-clock-levels` on the data of S20 |
| IR share of each level | partition 1%, top 2%, top with a partition 3% | passes: top 1.49% on VDD and 1.57% on VSS, 1.96% with the walker, 1.77% with a bank; bank 0.20%, walker 0.39% | `make measure-ir-share` on the data of S20 |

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
| `make final` | clock tree, routing, the routed repairs (the bank's slew and timing, the top's slew and timing), fill and GDS of every level, the top on the partitions' routed views |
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

- The top's routed repair in R12 changed 584 cells (573 for timing, most
  of them for hold at 612 endpoints, the worst at a scan input) and took the
  wires off 5,582 nets, twice R11's. Its incremental global routing then
  ended over capacity, which stopped the first try (GRT-0116); since
  commit bad446b it may end so, and the detailed router cleared the
  8,040 markers that followed in seven rounds. Where the overflow lay was
  not reported, since the incremental routing writes no congestion report.
- The top's grid of commit 6ab31f6 (M6 pairs every 7.2 um, M8 pairs every
  6.25 um, four M9 sets in every 50 um, M8 and M9 2 um wide, the banks' M6
  pairs centred on their pins' middle rows) meets the 2% share in S20.
  The centred bank pairs and the M7 offset help mainly because the solver
  lumps a bank's current at the middle row of its M5 pins, so that part
  of the gain says less about the silicon than the rest.
- The top's port skew fails in S20 at a single register, `fill_valid[3]`,
  now the latest of 1,295 (49.6 ps at SS, 76.5 ps at FF), where R11's top
  on the old grid passed at 44.1 ps with the same register the earliest.
  Its arrival scales less from SS to FF than the others', so more of its
  path is wire. What made it later is not known yet: R12's top differs
  from R11's in its grid and in its repairs' setup margin, which moved its
  placement. The tree's clock wire figures (0.12 fF/um, 0.018 kohm/um)
  were taken from G11's extraction on the old grid, and R12's long clock
  nets have not been measured against them. Across the partition
  boundaries the clock levels fail more widely than in S16: the top's
  registers sit 48 ps later on average than the walker's at SS, and the
  walker's `u_issue.cmd_valid` is 106.4 ps from the top's `cmd_valid[2]`.
  The top's tree is not yet balanced to the partitions' insertion delays
  closely enough.
- Flat timing misses hold at FF by 3.9 ps on 4 endpoints in R12 (S20's
  data), one in each bank, from `fill_reg_data[367]` or `[431]` to
  `u_line_high`'s write data. The bank's routed repair now repairs hold on
  its extracted parasitics (commit 91d2ed8); on R12's bank it took the
  bank's own hold at FF from +0.6 to +9.9 ps (E4, S21), and flat timing
  with that bank in R12's place passes at +5.0 ps. No top has been built on
  that bank yet: R13, `make -j2 signoff` of commit 91d2ed8 on R12's
  partition folders, was running when this was written.
- The partition views carry no derate: a late cell derate of 1.5 set before
  the bank's slow model was written left the model unchanged, so the top's
  5% is applied once, and no path from a port runs through a memory in
  either partition, so the memories' extra 5% is not lost in the views
  (probes D1 and D2 in `runs/`).
- `make signoff` has not yet ended as one command on one commit. R12 ran
  it on commit e48a60f with R11's partition folders as cache, and it
  stopped in the top's routed repair (GRT-0116); the repair was run again
  by hand with commit bad446b's script, and the three sign-off runs and
  the scripts were started by hand with the commands that `make signoff`
  uses. The top's routing alone needs about 36 to 41 GB, so nothing else
  of size can run beside it.
- `measure-fails` was seen to fail each script only on stand-in data made
  from placed databases. Flat timing was seen to pass once, at FF in
  `func` on the E4 probe's data, and the IR share on S20's; the
  clock-level script has not yet been seen to pass.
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
