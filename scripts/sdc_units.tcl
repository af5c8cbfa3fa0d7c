# Reads the memories' Liberty views (ns, pF) ahead of the cells' (ps, fF),
# links one level's netlist and reads one of its SDC files, which must give
# the clock periods in ps whatever the order of the Liberty files.
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/lib/platform.tcl

proc fail {message} {
  puts "sdc units FAIL: $message"
  exit 1
}

set level $::env(LEVEL)
set netlist $::env(NETLIST)
if {![file exists $netlist]} {
  fail "no netlist $netlist"
}

# memories first
foreach {master lef lib} [memory_views $memory_masters] {
  read_liberty $lib
}
foreach lib [corner_liberty slow] {
  read_liberty $lib
}
read_verilog $netlist
link_design $level

# expected periods by mode, in ps
set expected {
  func {core_clk 943 ring_clk 5000}
  shift {core_clk 10000 ring_clk 10000}
}

set mode $::env(MODE)
set sdc $::env(SDC)
if {![file exists $sdc]} {
  fail "no SDC $sdc"
}
read_sdc $sdc

# periods are read back in ps, the unit of this report
set_cmd_units -time ps
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "$sdc creates no clock"
}
foreach clock $clocks {
  set name [get_name $clock]
  set period [get_property $clock period]
  if {![dict exists $expected $mode $name]} {
    fail "$sdc: clock $name has no expected period in $mode"
  }
  set want [dict get $expected $mode $name]
  puts [format "%s %s %s: %.2f ps (expected %d ps)" $level $mode $name $period $want]
  if {abs($period - $want) > 0.01} {
    fail "$sdc gives $name a period of $period ps, not $want ps"
  }
}
puts "sdc units PASS: $sdc"
exit 0
