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
(runs S9 of the bank and of the walker), with the figures of R2 and R7. The
top's last routed, repaired and streamed database (run R4) and its only full
sign-off run (S2 of the top: 23 checks pass, setup and hold among them;
macros, electrical, clocks, ir, drc, lvs and record fail, as listed in
`signoff/pending`) were lost with an earlier machine. R7 routed the top on
the current flow with no router marker but lost about 100 ps of setup on
global routes; R8's tree database showed why (gates that synthesis names
were placed in the far strip, see the routing record), and run G5 of the
top with those gates held in the regions of their registers is the flow's
current state of the top. The RTL is frozen at commit 4267c1d (see RTL
freeze in the slice specification).

![routed top level, run R4](runs/svx_slice_final.png)

The routed top above is R4's, the last that was routed to the end.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, metadata hits | 1000 permille | 1000 permille | bench `test=workload`, runs C1, S4 |
| Zero-line latency from AR | at most 18 cycles | 15 cycles | bench `test=workload`, runs C1, S4 |
| Core clock, setup at SS after routing | 943 ps | bank +2.4 ps, walker +0.9 ps (S8, S9), top +5.8 ps on the routed database before its repair | runs S8 and S9 of the bank and walker, R4 |
| Hold at FF after routing | 0 ps | bank +8.2 ps, walker +4.1 ps (S8, S9), top -57.5 ps on 441 endpoints before its repair | runs S8, S9, R4 |
| Static drop, partition share | 1% | bank 0.20%, walker 0.39% | runs S8 (S9 passed the same check) |
| Sign-off verdict | SIGNOFF PASS | walker PASS, bank PASS, top FAIL (7 checks) | runs S8 and S9 of the walker and bank, S2 of the top |
| Placed cells | about 110,000 | bank 15,555 x 4 and walker 30,212 routed | runs S8 |
| SLVT share of cells | at most 28% | bank 1.1%, walker 7.4% | run R2, `make check-targets` at 6_final |
| Utilization | bank 46%, walker 48% | bank 48.1%, walker 50.9% after routing | run R2, `make check-targets` at 6_final |
| Channels between partitions | at most 12 um | 11.1 um | run P1 |
| Top outline | 2.5:1 | 524.0 x 209.5 um (2.50:1) | run P1 |
| Power at TT on the workload | (none) | bank 15.5 mW, walker 39.5 mW | runs S8 |
| Scan shift through every chain | every chain | walker 4 of 4 and bank 2 of 2 on the final netlists of R7 and of R8; top not run | `make scan-shift-LEVEL` |
| Mutants caught (top) | 26 of 30, 14 of 20 | passes | run S1 of the top |
| Line and branch coverage | 90% | passes at every level | runs S4, S3, S1 of the top, C2 |
| Ring clock 200 MHz, idle power, flat timing, clock levels, IR share | see the limits | not measured: they need the routed top | |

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

- The top has not been routed and signed off on the current flow. The
  flow's fixes for S2's failures (M9 straps under the bumps, a cut pitch
  over the walker, clock pads per cluster balanced on both corners, a wire
  bound and a second electrical repair, neighbours rerouted in the routed
  repair, the slew limit on partition pins) are not yet judged by a
  sign-off run. R7 lost about 100 ps of setup on global routes on the root
  gates' enables and the merge stages' select, whose gates the placer had
  put in the far strip; G5 holds those gates in their regions, but its
  regions packed the north strip's gates into a 7 um band and its global
  routing did not converge (stopped; routing record). The enables' work terms still come up from the south strip
  once (+19.0 to +27.5 ps on G5's tree).
- The routed repair's slew step now finds its drivers under their database
  names and upsizes gates or buffers registers and partition outputs; on
  R8's bank it did what the old step did, and it has not yet run on a
  routed top.
- The top's scan shift run, flat timing, clock levels, IR share and idle
  power have run only as a trial on S2's data, which failed flat timing,
  clock levels and IR share.
- `make signoff` has not been run as one command; R7 and R8 ran its steps
  from an empty build folder, the partitions to sign-off and the top to
  detailed routing (R7) or global routing (R8).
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
