# units
# Times are in ps and capacitances in fF. They are set before the first
# clock, so that the order in which a session reads Liberty files (the
# memories' views are in ns and pF, the cells' in ps and fF) changes no value.
set_cmd_units -time ps -capacitance fF

# clock
set period [dict get {func 943 shift 10000} $sdc_mode]
create_clock -name core_clk -period $period [get_ports core_clk]

# test pins
# Case analysis holds scan_en and test_mode at 0 in func and at 1 in shift, so
# that each mode times the paths that it uses.
set test_value [dict get {func 0 shift 1} $sdc_mode]
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

source [file join [file dirname [info script]] svx_derate.tcl]

# drivers and loads
# The drivers are left out while timing views are written (svx_timing_view set
# to 1), because a view would count the clock pin's driver into every arc.
if {!([info exists ::svx_timing_view] && $::svx_timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set clock_edge [at_mean_arrival core_clk]

# Ports driven straight from a top register near the partition take 40%.
# Their logic inside ends at a clock gate near the root of the tree, or
# decodes the register block's address, and needs the larger share.
set near_ports {out_ready mem_ar_ready reg_valid reg_write reg_addr* reg_wdata*}
set inputs {}
set near_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name in {scan_en test_mode}} {
    continue
  }
  set near 0
  foreach pattern $near_ports {
    if {[string match $pattern $name]} {
      set near 1
    }
  }
  if {$near} {
    lappend near_inputs $port
  } else {
    lappend inputs $port
  }
}
set_input_delay -max [expr {0.55 * $period}] {*}$clock_edge $inputs
set_input_delay -min 0 {*}$clock_edge $inputs
set_input_delay -max [expr {0.40 * $period}] {*}$clock_edge $near_inputs
set_input_delay -min 0 {*}$clock_edge $near_inputs

set outputs {}
foreach port [all_outputs] {
  if {[get_name $port] ne "busy"} {
    lappend outputs $port
  }
}
set_output_delay -max [expr {0.55 * $period}] {*}$clock_edge $outputs
set_output_delay -min 0 {*}$clock_edge $outputs

# busy ends at the top's root clock gate, which is clocked ahead of this
# partition's own tree, so the top keeps a larger share of the cycle
set_output_delay -max [expr {0.60 * $period}] {*}$clock_edge [get_ports busy]
set_output_delay -min 0 {*}$clock_edge [get_ports busy]
