include = "signoff/svx_slice.limits.toml"
design = "$build/eco2/svx_slice/design.json"

# The top keeps its own layout and netlist, and reads the walker of eco2:
# its views, its GDS (streamed into the top's) and its RTL in the bench.
[vars]
build = "build"

# The locked cells figure is twice the requirements' estimate of 12,000 cells
# for the top, so the size check allows three times that estimate.

[files]
synth = "$build/svx_slice/synth.v"
odb = "$build/svx_slice/6_final.odb"
gds = "$build/eco2/svx_slice/6_final.gds"

[frozen]
start = "$build/svx_slice/6_final.v"
keep = ["ports", "netlist", "clock_tree"]

[[mode]]
name = "func"
sdc = ["$build/revisions/eco2/constraints/svx_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/revisions/eco2/constraints/svx_slice_shift.sdc"]

# clocks, resets, scan and shift ports
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["core_rst_n", "ring_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In func the scan inputs carry nothing (scan_en holds every chain's first
# flop on its functional input) and are held steady, so they take 5% of the
# period outside, the least that the sign-off accepts for a timed input.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 5.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# memories inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

# hardened partitions
[[macro]]
name = "svx_walker"
lef = "$build/eco2/svx_walker/svx_walker.lef"
gds = "$build/eco2/svx_walker/6_final.gds"
lib = { slow = "$build/eco2/svx_walker/timing_slow.lib", typical = "$build/eco2/svx_walker/timing_typical.lib", fast = "$build/eco2/svx_walker/timing_fast.lib" }
report = "$build/signoff/svx_walker_eco2/report.json"

[[macro]]
name = "svx_bank"
lef = "$build/svx_bank/svx_bank.lef"
gds = "$build/svx_bank/6_final.gds"
lib = { slow = "$build/svx_bank/timing_slow.lib", typical = "$build/svx_bank/timing_typical.lib", fast = "$build/svx_bank/timing_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location into the top's four chains after global placement, and the scan outputs that the RTL ties low are moved onto the chains' ends"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one leaf clock net to another goes through a latch that is transparent while the clock is low, so that a shift holds under the skew between the branches"

# ports that the interface leaves unread or constant
[[allow]]
what = "unread_input"
names = ["s_axi_wdata", "s_axi_wstrb"]
reason = "every write is answered with SLVERR, so write data and strobes are never read"

[[allow]]
what = "unread_input"
names = ["s_axi_arlock", "s_axi_arcache", "s_axi_arprot", "s_axi_arqos", "s_axi_arregion", "s_axi_awaddr", "s_axi_awlen", "s_axi_awsize", "s_axi_awburst", "s_axi_awlock", "s_axi_awcache", "s_axi_awprot", "s_axi_awqos", "s_axi_awregion", "m_axi_rlast"]
reason = "the interface description marks these AXI4 fields as ignored; write bursts are closed by WLAST and every master read is one beat"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every master read is a single 64-byte INCR beat of an aligned line, so length, size, burst and the low six address bits are fixed"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp"]
reason = "every write is answered with SLVERR"

# ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle*"]
reason = "the request toggle of a ring access, taken into the core by u_ring_access.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_access.acknowledge_toggle*"]
reason = "the acknowledge toggle of a ring access, taken back to the ring side by u_ring_node.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2_reg*"]
reason = "the synchronized core reset, which the ring node reads through u_ring_node.u_core_sync to answer busy while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write*", "u_ring_node.request_address*", "u_ring_node.request_data*"]
reason = "the access is held on the ring side from the request toggle until the acknowledge returns, and the core loads it only once the synchronized toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_access.reply_error*", "u_ring_access.reply_data*"]
reason = "the reply is held on the core side from the acknowledge toggle, and the ring node loads it only once the synchronized acknowledge equals its request toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous resets, asserted at once and released through the two-flop reset synchronizers of their own clock"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Each rail has a 16 um bump every 50 um in both directions, VSS staggered
# half a pitch from VDD on a die of about 500 x 200 um. The bumps sit on the
# M9 straps of their rail, which are fed at three points under each pad.
[power.sources]
VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0], ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0], ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0], ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0], ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0], ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0], ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0], ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0], ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0], ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0], ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0], ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0], ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0], ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0], ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0], ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0],
  ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0], ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0], ["M9", 275.0, 119.0], ["M9", 275.0, 125.0], ["M9", 275.0, 131.0], ["M9", 275.0, 169.0], ["M9", 275.0, 175.0], ["M9", 275.0, 181.0],
  ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0], ["M9", 325.0, 69.0], ["M9", 325.0, 75.0], ["M9", 325.0, 81.0], ["M9", 325.0, 119.0], ["M9", 325.0, 125.0], ["M9", 325.0, 131.0], ["M9", 325.0, 169.0], ["M9", 325.0, 175.0], ["M9", 325.0, 181.0],
  ["M9", 375.0, 19.0], ["M9", 375.0, 25.0], ["M9", 375.0, 31.0], ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0], ["M9", 375.0, 119.0], ["M9", 375.0, 125.0], ["M9", 375.0, 131.0], ["M9", 375.0, 169.0], ["M9", 375.0, 175.0], ["M9", 375.0, 181.0],
  ["M9", 425.0, 19.0], ["M9", 425.0, 25.0], ["M9", 425.0, 31.0], ["M9", 425.0, 69.0], ["M9", 425.0, 75.0], ["M9", 425.0, 81.0], ["M9", 425.0, 119.0], ["M9", 425.0, 125.0], ["M9", 425.0, 131.0], ["M9", 425.0, 169.0], ["M9", 425.0, 175.0], ["M9", 425.0, 181.0],
  ["M9", 475.0, 19.0], ["M9", 475.0, 25.0], ["M9", 475.0, 31.0], ["M9", 475.0, 69.0], ["M9", 475.0, 75.0], ["M9", 475.0, 81.0], ["M9", 475.0, 119.0], ["M9", 475.0, 125.0], ["M9", 475.0, 131.0], ["M9", 475.0, 169.0], ["M9", 475.0, 175.0], ["M9", 475.0, 181.0],
]
VSS = [
  ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0], ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0], ["M9", 50.0, 144.0], ["M9", 50.0, 150.0], ["M9", 50.0, 156.0],
  ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0], ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0], ["M9", 100.0, 144.0], ["M9", 100.0, 150.0], ["M9", 100.0, 156.0],
  ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0], ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0], ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0],
  ["M9", 200.0, 44.0], ["M9", 200.0, 50.0], ["M9", 200.0, 56.0], ["M9", 200.0, 94.0], ["M9", 200.0, 100.0], ["M9", 200.0, 106.0], ["M9", 200.0, 144.0], ["M9", 200.0, 150.0], ["M9", 200.0, 156.0],
  ["M9", 250.0, 44.0], ["M9", 250.0, 50.0], ["M9", 250.0, 56.0], ["M9", 250.0, 94.0], ["M9", 250.0, 100.0], ["M9", 250.0, 106.0], ["M9", 250.0, 144.0], ["M9", 250.0, 150.0], ["M9", 250.0, 156.0],
  ["M9", 300.0, 44.0], ["M9", 300.0, 50.0], ["M9", 300.0, 56.0], ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0], ["M9", 300.0, 144.0], ["M9", 300.0, 150.0], ["M9", 300.0, 156.0],
  ["M9", 350.0, 44.0], ["M9", 350.0, 50.0], ["M9", 350.0, 56.0], ["M9", 350.0, 94.0], ["M9", 350.0, 100.0], ["M9", 350.0, 106.0], ["M9", 350.0, 144.0], ["M9", 350.0, 150.0], ["M9", 350.0, 156.0],
  ["M9", 400.0, 44.0], ["M9", 400.0, 50.0], ["M9", 400.0, 56.0], ["M9", 400.0, 94.0], ["M9", 400.0, 100.0], ["M9", 400.0, 106.0], ["M9", 400.0, 144.0], ["M9", 400.0, 150.0], ["M9", 400.0, 156.0],
  ["M9", 450.0, 44.0], ["M9", 450.0, 50.0], ["M9", 450.0, 56.0], ["M9", 450.0, 94.0], ["M9", 450.0, 100.0], ["M9", 450.0, 106.0], ["M9", 450.0, 144.0], ["M9", 450.0, 150.0], ["M9", 450.0, 156.0],
]

[[mutants.keep]]
module = "svx_reset_sync"
reason = "its asynchronous assertion is its function: the port gating must fall with core_rst_n, before any clock edge, which the mutant simulation's synchronous model of the flops does not keep"
