include = ["signoff/svx_walker.limits.toml", "$build/eco1/svx_walker/frozen.toml"]
design = "$build/eco1/svx_walker/design.json"

# The revision is read from the build folder that make eco-signoff names
# with -D build=... The patch step writes frozen.toml there with the
# frozen.except list: each cell that the patch took away and each register
# that it added, with the reason beside it.
[vars]
build = "build"

# The locked cells figure is twice the requirements' estimate of 22,000 cells
# for the walker, so the size check allows three times that estimate.

[files]
synth = "$build/eco1/svx_walker/synth.v"
odb = "$build/eco1/svx_walker/6_final.odb"
gds = "$build/eco1/svx_walker/6_final.gds"

# Only the changed cones may differ from the base walker. New cells are
# placed in free sites beside them, and no other cell moves.
[frozen]
start = "$build/svx_walker/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the patch takes away the gates of the old cones that no load reads any more, and each new register joins an existing leaf clock net, as frozen.toml gives beside each name"

# At most 1% of the walker's cells may be added or moved.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 1.0

[[mode]]
name = "func"
sdc = ["$build/revisions/eco1/constraints/svx_walker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/revisions/eco1/constraints/svx_walker_shift.sdc"]

# port budgets
[[timing.port]]
name = ["busy"]
output_pct = [0.0, 60.0]

# the metadata bus, whose hold is repaired at the top
[[timing.port]]
name = ["meta_*"]
input_pct = [10.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# inputs from a top register near the partition
[[timing.port]]
name = ["mem_ar_ready", "reg_valid", "reg_write", "reg_addr*", "reg_wdata*", "core_rst_n"]
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location into the four chains after global placement, and the scan outputs that the RTL ties low are moved onto the chains' ends"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one leaf clock net to another goes through a latch that is transparent while the clock is low, so that a shift holds under the skew between the branches"

# address bits that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["ar_addr[0]", "ar_addr[1]", "ar_addr[2]", "ar_addr[3]", "ar_addr[4]", "ar_addr[5]"]
reason = "the low six address bits of a burst are ignored, since every beat is a whole 64-byte line"

[[allow]]
what = "constant_output"
names = ["mem_ar_addr[0]", "mem_ar_addr[1]", "mem_ar_addr[2]", "mem_ar_addr[3]", "mem_ar_addr[4]", "mem_ar_addr[5]"]
reason = "every master read is 64-byte aligned, so the low six address bits are 0"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
