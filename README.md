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

The design is **not signed off**. Run R11 is `make -j2 signoff` from a
clean clone of commit 310d263 with an empty build folder. It rebuilt both
partitions, and both pass `signoff` in full on it: the walker with the
figures of R8 (run S14), the bank with its memories now clocked from the
register tree and its figures recorded again (run S15). R11's top routed
globally without overflow and its detailed router was down to 2 markers
when the kernel's out-of-memory killer ended it (32.3 GB, with a second
top session beside it), so `make signoff` stopped there and resumes from
the top's routing stage on its content stamps. The
last full sign-off of the top is S13, on G11's routed database before its
routed repair: setup misses by 1.0 ps on one path and hold by 6.6 ps on
one scan input, the static drop is 2.87% on each rail against 2%, DRC
fails on 32 M6 bends at the ends of the banks' M6 supply pairs (moved
since), routing on 2 router markers and clocks on port skew; these and
slew, macros and record are listed in `signoff/pending`. The causes of the
port skew, of most slew pins and of the routed repair's markers were found
on G10's and G11's data and fixed in the flow (see Open items); R11's top
carries the fixes, and G12 ran the top's stages with them beside R11. The
RTL is frozen at commit 4267c1d (see RTL freeze in the slice
specification).

![routed top level, run S12](runs/svx_slice_final.png)

The routed top above is G10's routed database with fill, as S12 signed it
off, before the routed repair. The placed top at the head of this page is
R11's placement.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, metadata hits | 1000 permille | 1000 permille | bench `test=workload`, runs C1, S4 |
| Zero-line latency from AR | at most 18 cycles | 15 cycles | bench `test=workload`, runs C1, S4 |
| Core clock, setup at SS after routing | 943 ps | bank +0.9 ps (S15), walker +0.9 ps (S14), top -1.0 ps on 1 path on the routed database before its repair (S13) | runs S14 and S15 of the walker and bank, S13 of the top |
| Hold at FF after routing | 0 ps | bank +0.5 ps (S15), walker +4.1 ps (S14), top -6.6 ps on 1 scan input before its repair (S13) | runs S14, S15, S13 of the top |
| Static drop, partition share | 1% | bank 0.20%, walker 0.39% | runs S15 and S14 |
| Sign-off verdict | SIGNOFF PASS | walker PASS, bank PASS, top FAIL (drc, routing and clocks failed; slack, electrical, ir, macros and record open) | runs S14 and S15 of the walker and bank, S13 of the top |
| Placed cells | about 110,000 | bank 16,666 x 4 and walker 30,218 routed, without fill and taps | run R11, counted from the final netlists |
| SLVT share of cells | at most 28% | bank 1.1%, walker 7.4% | run R2, `make check-targets` at 6_final |
| Utilization | bank 46%, walker 48% | bank 48.1%, walker 50.9% after routing | run R2, `make check-targets` at 6_final |
| Channels between partitions | at most 12 um | 11.1 um | run P1 |
| Top outline | 2.5:1 | 524.0 x 209.5 um (2.50:1) | run P1 |
| Power at TT on the workload | (none) | bank 15.6 mW, walker 39.5 mW, top 119.5 mW with the partitions at their own runs' figures | runs S15, S14, S13 of the top |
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

- The top's routed repair has not yet finished on a top. On G10's routed
  database its router ended 64 rounds with 417 markers, 248 of them on
  clock nets whose wires the repair had taken off around its new cells;
  the repair now leaves the neighbours' clock nets routed (on R8's bank,
  run E1, it still ends with no marker). On G12's routed database, which
  the detailed router left with no marker, the repair resized or buffered
  9 slew drivers and added or resized 229 cells for timing; its router
  stopped again on a pin without access (DRT-1231, a scan input beside the
  new cells) and was routing again when the session ended. 139 of its 238
  changed cells abutted a neighbour after legalization, which padded no
  cell. The repair now keeps a free site on each side of every changed
  cell (commit dd5694b; none abut in run E2), but no repair of a top has
  yet been seen to finish with it. The top's sign-off (S12, S13) is
  therefore of routed databases before the repair.
- The top's static drop is 2.87% on VDD and VSS against its 2% share (S13).
  The top's grid now lays M6 pairs every 7.2 um, M8 pairs every 6.25 um,
  four M9 sets in every 50 um, M8 and M9 2 um wide, and centres the banks'
  M6 pairs on their pins' middle rows; a solver probe on S13's database
  reads 1.49% on VDD and 1.63% on VSS with it (run I1). DRC has not been
  run on it, and its first routed top (G13) is not yet built past global
  routing.
- The root boxes' `fill_valid` registers were 81.8 ps ahead of the port
  registers' mean at SS (S13, limit 47.2 ps), because the tree's clock
  wire estimate read their long trunk 60 ps slow and the balancer chased
  a rising target. The top now estimates its clock wires at the figures
  extracted from G11 and balances to a fixed target (run K11); the port
  skew after routing is measured only by the top's next sign-off. The
  input paths from `m_axi_rid` to these registers cross a bank unbuffered
  and read -80.1 ps on G12's global routes and -21.2 ps on R11's.
- Each bank's memories now hang on leaves of the register tree (R11); the
  clock level script has not yet been run on them.
- The partition views carry no derate: a late cell derate of 1.5 set before
  the bank's slow model was written left the model unchanged, so the top's
  5% is applied once, and no path from a port runs through a memory in
  either partition, so the memories' extra 5% is not lost in the views
  (probes D1 and D2 in `runs/`).
- The banks' M6 supply pairs were moved inside the banks' M5 pins after
  S13's DRC; a floorplan of the top shows the grid's missing vias gone, but
  DRC has not been run on it.
- `make signoff` has not yet ended as one command. R11 started it from a
  clean clone with an empty build folder; its partitions took about four
  hours side by side (the bank's routing 170 minutes and its routed repair
  76, on 4 threads), and the top takes two to three more (its routing stage alone needs about
  32 GB) before the three
  sign-off runs, so it runs across sessions on the build cache, which its
  content stamps allow. S14 and S15 are the partitions' sign-off runs made
  by hand in R11's clone while its top was built, into the folders that
  `make signoff` uses.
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
