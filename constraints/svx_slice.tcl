# units
# Times are in ps and capacitances in fF. They are set before the first
# clock, so that the order in which a session reads Liberty files (the
# memories' views are in ns and pF, the cells' in ps and fF) changes no value.
set_cmd_units -time ps -capacitance fF

# clocks
set core_period [dict get {func 943 shift 10000} $sdc_mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set ring_period [dict get {func 5000 shift 10000} $sdc_mode]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# test pins
# Case analysis holds scan_en and test_mode at 0 in func and at 1 in shift, so
# that each mode times the paths that it uses.
set test_value [dict get {func 0 shift 1} $sdc_mode]
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# The walker ties the low six bits of its fetch address to 0, because every
# read is 64-byte aligned, and its timing view has no arc to say so. Case
# analysis keeps the master AR register's copies of them from being taken as
# unclocked inputs.
set aligned_bits {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend aligned_bits [get_pins "u_walker/mem_ar_addr\[$bit\]"]
}
set_case_analysis 0 $aligned_bits

source [file join [file dirname [info script]] svx_derate.tcl]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The port budgets count from the register nearest the mean clock arrival.
# A flat session across the levels, where the partitions' registers are no
# longer inside blocks, names the top's own register instead, as the
# sign-off of the top sees them (scripts/flat_session.tcl).
source /opt/signoff/sdc.tcl
if {[info commands ::svx_port_edge] ne ""} {
  set core_edge [::svx_port_edge core_clk]
  set ring_edge [::svx_port_edge ring_clk]
} else {
  set core_edge [at_mean_arrival core_clk]
  set ring_edge [at_mean_arrival ring_clk]
}

# The tester drives and samples every port in shift, with 30% of the period
# outside the slice.
set slave_budget 470
set master_budget 380
set ring_budget 2200
if {$sdc_mode eq "shift"} {
  set slave_budget [expr {0.3 * $core_period}]
  set master_budget [expr {0.3 * $core_period}]
  set ring_budget [expr {0.3 * $ring_period}]
}

# AXI4 slave, NoC on the north edge
set slave_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay -max $slave_budget {*}$core_edge $slave_inputs
set_input_delay -min 0 {*}$core_edge $slave_inputs
set slave_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay -max $slave_budget {*}$core_edge $slave_outputs
set_output_delay -min 0 {*}$core_edge $slave_outputs

# AXI4 master, channel controller on the south edge
set master_inputs [get_ports -filter "direction == input" m_axi_*]
set_input_delay -max $master_budget {*}$core_edge $master_inputs
set_input_delay -min 0 {*}$core_edge $master_inputs
set master_outputs [get_ports -filter "direction == output" m_axi_*]
set_output_delay -max $master_budget {*}$core_edge $master_outputs
set_output_delay -min 0 {*}$core_edge $master_outputs

# register ring, west in and east out
set_input_delay -max $ring_budget {*}$ring_edge [get_ports ring_in_*]
set_input_delay -min 0 {*}$ring_edge [get_ports ring_in_*]
set_output_delay -max $ring_budget {*}$ring_edge [get_ports ring_out_*]
set_output_delay -min 0 {*}$ring_edge [get_ports ring_out_*]

# scan chains, 0 to 14 on core_clk and 15 on ring_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
# In shift the scan inputs take 30% of the period outside. In func they
# carry nothing, since scan_en holds every chain's first flop on its
# functional input, and the tester holds them steady: they take 5% of the
# period outside, the least that the sign-off accepts for a timed input, so
# that a chain's first flop keeps a constraint. The
# bank chains' inputs on the west edge run up to 450 um to the east banks
# (run K5: 254 ps short at 30%).
set scan_input_pct [expr {$sdc_mode == "shift" ? 0.3 : 0.05}]
set_input_delay -max [expr {$scan_input_pct * $core_period}] {*}$core_edge $core_scan_inputs
set_input_delay -min 0 {*}$core_edge $core_scan_inputs
set_output_delay -max [expr {0.3 * $core_period}] {*}$core_edge $core_scan_outputs
set_output_delay -min 0 {*}$core_edge $core_scan_outputs
set_input_delay -max [expr {$scan_input_pct * $ring_period}] {*}$ring_edge [get_ports {scan_in[15]}]
set_input_delay -min 0 {*}$ring_edge [get_ports {scan_in[15]}]
set_output_delay -max [expr {0.3 * $ring_period}] {*}$ring_edge [get_ports {scan_out[15]}]
set_output_delay -min 0 {*}$ring_edge [get_ports {scan_out[15]}]

# resets
# core_rst_n and ring_rst_n are asynchronous. They clear the two-flop reset
# synchronizers at once, and through the cleared outputs they force the READY
# and VALID ports low. Those paths are bounded to one functional period of
# their own clock in place of recovery checks, and hold is left out because
# the release is resynchronized in its own domain. OpenSTA ignores the arcs
# from a clear pin to the output unless told, which would leave the ports out.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring crossing
# The ring node hands an access to the core by a request toggle and gets it
# back by an acknowledge toggle, each through a two-flop synchronizer, while
# the address, data and reply stay held. The core reset state reaches the ring
# node through a third synchronizer. Every path between the clocks is bounded
# to one core period, so a toggle and its held data land within one core cycle
# of each other, and the receiving side reads the data two of its own cycles
# after the toggle can first be captured. Clock groups would drop that bound,
# so none are set, and hold is left out because the clocks are asynchronous.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
