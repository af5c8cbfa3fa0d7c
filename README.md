# Gougere-SVX slice

The block-sparse view expander slice sits between the NoC and one HBM3E
channel controller of the sparse tensor accelerator. It presents
block-sparse tensors as dense shadow address ranges: a dense AXI4 read burst
is split into 64-byte lines, each line is looked up in a cached metadata
bitmap, zero lines are filled locally and non-zero lines are read from their
packed copy in HBM. The slice is built in ASAP7 as a top level with five
hardened partitions (one walker, four assembly banks) and 14 SRAMs.

![placed top level](runs/svx_slice_place.png)

The routed partitions of run R11 are in `runs/svx_bank_final.png` and `runs/svx_walker_final.png`.

The design is **not signed off**. Run R11 built every level from a clean
clone of commit 310d263 with an empty build folder. Both partitions pass
`signoff` in full on it (runs S14 and S15). Its top routed with no marker,
and after its routed repair (run by hand with the repair script of commit
72487c6, since the old one crashed) its sign-off, S16, passes routing, DRC,
clocks, electrical and hold. What the top still misses is setup at SS by
2.4 ps on two endpoints (`s_axi_rready` to the read port's clock gate) and
the static drop, 2.77% on VDD and 2.92% on VSS against its 2% share, with
`macros` and `record` open as listed in `signoff/pending`. The top's
repairs now keep 10 ps of setup margin, and a new top grid read 1.49% and
1.63% in a solver probe (run I1). Run R12, `make -j2 signoff` of commit
e48a60f on R11's partition folders as build cache, carries both and was
still building when this was written. The RTL is frozen at commit 4267c1d
(see RTL freeze in the slice specification).

![routed top level, run R11](runs/svx_slice_final.png)

The routed top above is R11's final database with fill, as S16 signed it
off. The placed top at the head of this page is R11's placement.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, metadata hits | 1000 permille | 1000 permille | bench `test=workload`, runs C1, S4 |
| Zero-line latency from AR | at most 18 cycles | 15 cycles | bench `test=workload`, runs C1, S4 |
| Core clock, setup at SS after routing | 943 ps | bank +0.9 ps (S15), walker +0.9 ps (S14), top -2.4 ps on 2 paths after its routed repair (S16) | runs S14, S15 and S16 |
| Hold at FF after routing | 0 ps | bank +0.5 ps (S15), walker +4.1 ps (S14), top +7.3 ps (S16) | runs S14, S15 and S16 |
| Static drop, partition share | 1% | bank 0.20%, walker 0.39% | runs S15 and S14 |
| Sign-off verdict | SIGNOFF PASS | walker PASS, bank PASS, top FAIL (routing, drc, clocks and electrical failed only on pending rows with nothing left under them, since removed; slack, ir, macros and record open) | runs S14, S15 and S16 |
| Placed cells | about 110,000 | bank 16,666 x 4 and walker 30,218 routed, without fill and taps | run R11, counted from the final netlists |
| SLVT share of cells | at most 28% | bank 1.0%, walker 7.4%, top 0.5% | run S16's data (R11), `make check-targets` at 6_final |
| Utilization | bank 46%, walker 48% | bank 48.8%, walker 50.9% after routing | run S16's data (R11), `make check-targets` at 6_final |
| Channels between partitions | at most 12 um | 11.10 to 11.15 um | run S16's data (R11), `make check-targets` |
| Top outline | 2.5:1 | 524.0 x 209.5 um (2.50:1) | run P1 |
| Power at TT on the workload | (none) | bank 15.6 mW, walker 39.5 mW, top 119.5 mW with the partitions at their own runs' figures | runs S15, S14 and S16 |
| Scan shift through every chain | every chain | top 16 of 16, walker 4 of 4 and bank 2 of 2 on R11's final netlists (the flops with the 50 ps clock to output delay of commit 5a73955) | `make scan-shift` on the data of S16 |
| Mutants caught (top) | 26 of 30, 14 of 20 | passes | run S1 of the top |
| Line and branch coverage | 90% | passes at every level | runs S4, S3, S1 of the top, C2 |
| Ring clock 200 MHz, setup at SS | 5000 ps | top +1,599.0 ps | run S11 of the top |
| Standard-cell idle power against full load, TT | at most 15% | 4.39% (3.604 mW idle, 82.773 mW at full load) | `make measure-idle-power` on the data of S16 |
| Flat timing across the levels | 0 ps | fails: func hold -6.0 ps at FF on 7 endpoints; func setup +2.4 ps at SS, shift passes | `make measure-flat-timing` on the data of S16 |
| Clock levels across boundaries | at most 47.2 ps | fails: 55.4 ps at bank 3 and 65.7 ps at the walker at SS, 48.3 to 54.7 ps at banks 0, 1 and 3 at FF (to their `u_line_low` memories) | `make measure-clock-levels` on the data of S16 |
| IR share of each level | partition 1%, top 2%, top with a partition 3% | fails for the top: 2.77% on VDD and 2.92% on VSS, 3.31% with the walker, 3.12% with a bank; bank 0.20%, walker 0.39% | `make measure-ir-share` on the data of S16 |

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

- The routed repair finished on a top for the first time in R11: 217
  changed cells, none abutting a neighbour, no router marker and no pin
  without access (S16). Its script changed twice on the way, to pad the
  changed cells (commit dd5694b) and to start the incremental global
  routing before any change (commit 72487c6), after the old script crashed
  in the router's callback on R11's database. Both changes reach the
  bank's repair as well, so R12 builds the bank's repair and everything
  after it again.
- The top's static drop is 2.77% on VDD and 2.92% on VSS against its 2%
  share (S16). The top's grid now lays M6 pairs every 7.2 um, M8 pairs
  every 6.25 um, four M9 sets in every 50 um, M8 and M9 2 um wide, and
  centres the banks' M6 pairs on their pins' middle rows; a solver probe on
  S13's database reads 1.49% on VDD and 1.63% on VSS with it (run I1).
  The centred bank pairs and the M7 offset help mainly because the solver
  lumps a bank's current at the middle row of its M5 pins, so that part
  of the gain says less about the silicon than the rest. G13 built a top
  on it to global routing (no overflow, setup -27.5 ps before the routed
  repair), and the DRC deck found nothing on that top without its signal
  wires (S17); no routed top on it has been signed off yet.
- The top's port skew passes (44.1 ps at SS in S16 against 47.2 ps, with
  `fill_valid[3]` the earliest), so the clock wire figures and the fixed
  balancing target of K11 hold after routing. Across the partition
  boundaries the clock levels still fail (S16): the walker's `cmd_valid`
  port register is 65.7 ps from the top's at SS, bank 3's `busy` 55.4 ps,
  and at FF the banks' `u_line_low` memories sit 48.3 to 54.7 ps from the
  merge stages' ready registers.
- Flat timing misses hold at FF by 6.0 ps on 7 endpoints (S16), all inside
  the banks, from `fill_reg_data[367]` and `[431]` to `u_line_high`'s
  write data: the bank's own sign-off read +0.5 ps on the same path
  (S15), with the memory's clock 73 ps later than the fill registers'
  through the register tree's delay buffers. The bank's hold margin on its
  memories' inputs is the place to fix it; the bank's stages before its
  routed repair are not being built again yet.
- The partition views carry no derate: a late cell derate of 1.5 set before
  the bank's slow model was written left the model unchanged, so the top's
  5% is applied once, and no path from a port runs through a memory in
  either partition, so the memories' extra 5% is not lost in the views
  (probes D1 and D2 in `runs/`).
- `make signoff` has not yet ended as one command on one commit. R11 ran
  every stage of it from a clean clone, but its top's routed repair was
  run by hand with a later script, and its partitions' sign-off runs (S14,
  S15) and the top's (S16) were started by hand into the folders that
  `make signoff` uses. R12 runs `make -j2 signoff` of commit e48a60f on
  R11's partition folders: the walker is taken from the cache whole, the
  bank from its routed repair on. Its top's routing alone needs about
  41 GB, so nothing else of size can run beside it.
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
