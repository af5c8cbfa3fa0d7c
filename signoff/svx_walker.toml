include = "signoff/svx_walker.limits.toml"
design = "designs/svx_walker.json"

# The locked cells figure is twice the requirements' estimate of 22,000 cells
# for the walker, so the size check allows three times that estimate.

[files]
synth = "build/svx_walker/synth.v"
odb = "build/svx_walker/6_final.odb"
gds = "build/svx_walker/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svx_walker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svx_walker_shift.sdc"]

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
