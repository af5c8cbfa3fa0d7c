# Gougere-SVX slice

The block-sparse view expander slice sits between the NoC and one HBM3E
channel controller of the sparse tensor accelerator. It presents
block-sparse tensors as dense shadow address ranges: a dense AXI4 read burst
is split into 64-byte lines, each line is looked up in a cached metadata
bitmap, zero lines are filled locally and non-zero lines are read from their
packed copy in HBM. The slice is built in ASAP7 as a top level with five
hardened partitions (one walker, four assembly banks) and 14 SRAMs.

![placed top level](runs/svx_slice_place.png)

The design is **not signed off**. The RTL, the testbench and every level's
placement exist at full size; clock trees, routing, GDS and the full
`signoff` run are the next stage of work.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, metadata hits | 1000 permille | 1000 permille | bench `test=workload`, run C1 |
| Zero-line latency from AR | at most 18 cycles | 15 cycles | bench `test=workload`, run C1 |
| Core clock, setup at SS after placement | 943 ps, within 47 ps | bank +1.1 ps, walker +0.1 ps, top +29.1 ps | run P1 |
| Placed cells | about 110,000 | 102,884 (bank 14,114 x 4, walker 25,873, top 20,555) | run P1 |
| SLVT share of cells | at most 28% | bank 1.3%, walker 5.4%, top 0.1% | run P1 |
| Utilization | bank 46%, walker 48% | bank 46.3%, walker 48.7% | run P1 |
| Channels between partitions | at most 12 um | 11.1 um | run P1 |
| Top outline | 2.5:1 | 524.0 x 209.5 um (2.50:1) | run P1 |
| Mutants caught (top) | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | run C1 |
| Mutants caught (walker, bank) | 26 of 30, 14 of 20 | walker passes; bank 29 of 30, 19 of 20 | run C1 |
| Line and branch coverage | 90% | passes at every level | separate coverage run |
| Ring clock 200 MHz, hold, IR drop, idle power, DRC, LVS | see the limits | not measured yet | |

Placement figures are with ideal clocks and estimated parasitics, before
the clock tree and routing. The SRAM timing views are typical only and are
derated by 10%, so every figure that passes through a macro is an estimate.
The runs are described in `runs/`.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs
`signoff run --only lock,design,bench,mutants` at every level, synthesis and
global placement of the walker with the floorplan and scan check, `signoff
run --early` at every level, and the four-state simulation.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap and placement of every level into `build/LEVEL/` |
| `make sim` | the top-level testbench, every run |
| `make model` | the two Murphi models of the miss path (needs rumur; outside CI) |
| `make xcheck` | four-state simulation of the RTL (Icarus) |
| `make check-targets` | SLVT share, utilization and channel widths of the placed levels |
| `make ci` | the CI checks |

Tools: `signoff` (the project's sign-off command, which must be installed
on the machine), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
and rumur for `make model`. The ASAP7 platform is read where it lies in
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

Every unmet sign-off item stands in `signoff/pending`. Beyond those:

- Clock trees, routing, fill, GDS, abstracts from routed partitions and the
  full `signoff run` at every level have not been run.
- Scan chains are not yet stitched (flops are swapped for scan flops), so
  the scan shift simulation does not exist yet.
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
