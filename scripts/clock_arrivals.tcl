# clock arrivals of a top database: each branch of core_clk as the balance
# reads it, and every register that a port reaches through logic
source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/lib/clock_balance.tcl

read_views_corners {slow fast}
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# parasitics
# A database without a parasitics file is read on its global routes. A
# parasitics file that does not exist yet is extracted and written first.
if {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
  if {![file exists $::env(SPEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(SPEF)
  }
  # The extraction annotates one corner in memory, so it is read back for
  # both.
  read_spef $::env(SPEF)
} else {
  set_estimated_rc
  estimate_parasitics -global_routing
}

# branches
set balance_partition_latency [read_partition_latencies]
set out [open $::env(OUT) w]
puts $out "Clock core_clk: branches"
close $out
balance_report [balance_branches core_clk] $::env(OUT)

# port registers
# The walk stops at a register's data pin and at a clock gate, and a
# register's own clock pin is not a data pin.
proc port_registers {net direction depth} {
  set found {}
  if {$depth > 12 || $net == "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {$direction == "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    if {[$inst findITerm CLK] != "NULL"} {
      if {[[$iterm getMTerm] getName] != "CLK" && ![string match ICG* [$master getName]]} {
        lappend found $inst
      }
      continue
    }
    foreach other [$inst getITerms] {
      if {$direction == "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend found {*}[port_registers [$other getNet] $direction [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set out [open $::env(OUT) a]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[string match scan_* $name] || [string match ring_* $name] || $name in {core_clk ring_clk test_mode core_rst_n}} {
    continue
  }
  set direction [expr {[$bterm getIoType] == "INPUT" ? "in" : "out"}]
  foreach inst [lsort -unique [port_registers [$bterm getNet] $direction 0]] {
    set clock [get_pins "[$inst getName]/CLK"]
    puts $out [format "port register %-3s %-24s %-50s slow %7.1f fast %7.1f" $direction $name [$inst getName] \
      [get_property $clock arrival_max_rise] [get_property $clock arrival_min_rise]]
  }
}
close $out
