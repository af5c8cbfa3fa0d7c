include = "signoff/svx_bank.limits.toml"
design = "designs/svx_bank.json"

# The locked cells figure is twice the requirements' estimate of 19,000 cells
# for a bank, so the size check allows three times that estimate.

[files]
synth = "build/svx_bank/synth.v"
odb = "build/svx_bank/6_final.odb"
gds = "build/svx_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svx_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svx_bank_shift.sdc"]

# port budgets
[[timing.port]]
name = ["busy"]
output_pct = [0.0, 60.0]

# the fill bus, whose hold is repaired at the top
[[timing.port]]
name = ["fill_*"]
input_pct = [10.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# inputs from a top register near the partition
[[timing.port]]
name = ["out_ready"]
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

# the walker's tag memory, which the bench simulates around the bank
[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location into the two chains after global placement, and the scan outputs that the RTL ties low are moved onto the chains' ends"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one leaf clock net to another goes through a latch that is transparent while the clock is low, so that a shift holds under the skew between the branches"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# the bank's own ports: busy, latency and the boundary handshakes, which the
# slice's ports do not show
[[extra_bench]]
top = "svx_bank_tb"
files = ["tb/svx_bank_tb.sv"]
plusargs = ["+test=order", "+test=random", "+test=stream", "+test=latency", "+test=busy", "+test=reset"]
