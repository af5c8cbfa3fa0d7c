set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/lib/platform.tcl

set signoff_dir $::env(SIGNOFF_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set top svx_slice
set partition_copies {
  u_bank0 svx_bank
  u_bank1 svx_bank
  u_bank2 svx_bank
  u_bank3 svx_bank
  u_walker svx_walker
}

proc fail {reason} {
  global measure_name
  puts "$measure_name: FAIL ($reason)"
  exit 1
}

proc need_file {file} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  return $file
}

proc file_text {file} {
  set stream [open [need_file $file]]
  set text [read $stream]
  close $stream
  return $text
}

# files that an SDC sources, itself first
proc sourced_files {sdc} {
  global project_dir
  set found {}
  set files [list $sdc]
  while {[llength $files]} {
    set files [lassign $files file]
    lappend found $file
    foreach line [split [file_text $file] "\n"] {
      if {[regexp {^\s*source\s.*\s(\S+\.tcl)\]} $line -> sourced]} {
        lappend files [file dirname $file]/$sourced
      } elseif {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
        lappend files $sourced
      }
    }
  }
  return $found
}

# A partition's constraints on its own inner pins and cells would be lost in
# the flat session, so any that the top does not read too fail the run.
proc check_partition_constraints {master top_sdc} {
  global project_dir mode
  set shared {}
  foreach file [sourced_files $top_sdc] {
    lappend shared [file_text $file]
  }
  set inner {}
  foreach file [sourced_files $project_dir/constraints/${master}_$mode.sdc] {
    set text [file_text $file]
    if {$text in $shared} {
      continue
    }
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|create_generated_clock|set_case_analysis|set_clock_latency|set_data_check|set_clock_gating_check|set_timing_derate|set_clock_uncertainty|set_clock_transition)\M} $line]
          && ![regexp {get_ports|all_inputs|all_outputs} $line]} {
        lappend inner "[file tail $file]: [string trim $line]"
      }
    }
  }
  if {[llength $inner]} {
    fail "constraint inside $master not carried to the flat session: [lindex $inner 0]"
  }
}

proc read_levels {} {
  global signoff_dir corner top partition_copies memory_masters
  suppress_msg 1212
  foreach lib [corner_liberty $corner] {
    read_liberty [need_file $lib]
  }
  foreach {master lef lib} [memory_views $memory_masters] {
    read_liberty [need_file $lib]
  }
  foreach level [concat [lsort -unique [dict values $partition_copies]] $top] {
    read_verilog [need_file $signoff_dir/$level/layout/final.v]
  }

  # Taps and other physical cells have no Liberty view and become empty
  # boxes. Any other unknown cell fails.
  suppress_msg 198 199
  link_design $top
  set unknown {}
  foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && [$instance liberty_cell] eq "NULL"} {
      set master [get_property $instance ref_name]
      if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend unknown $master
      }
    }
  }
  if {[llength $unknown]} {
    fail "no Liberty view for [lsort -unique $unknown]"
  }
}

# The reference of the top's port budgets. At sign-off the partitions are
# blocks, whose registers the mean clock arrival leaves out, so the budgets
# count from the top's own registers; the flat session keeps that reference
# rather than the mean of the whole hierarchy, which the partitions' later
# trees pull about 50 ps later at the slow corner (a trial on the first
# sign-off of the top: 30 port paths short of setup by up to 60 ps and 118
# of hold, every one to or from a port). The constraints call this in place
# of the sign-off's own choice when a session defines it: the register clock
# pin of the top nearest the mean of the top's registers, midway between
# early and late arrival.
proc ::svx_port_edge {clock_name} {
  set_propagated_clock [get_clocks $clock_name]
  set arrivals {}
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[llength [split $name /]] != 2} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # In shift a register that the test clock path leaves unclocked reads an
    # infinite arrival, which would make the mean undefined.
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) >= 1e20 || abs($late) >= 1e20} {
      continue
    }
    lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
  }
  if {[llength $arrivals] == 0} {
    fail "no register of the top on $clock_name for the port budgets"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set best ""
  foreach entry [lsort -index 0 $arrivals] {
    lassign $entry name arrival
    if {$best eq "" || abs($arrival - $mean) < $best_off} {
      set best $name
      set best_off [expr {abs($arrival - $mean)}]
    }
  }
  puts "port budgets of $clock_name count from $best, [format %.1f $best_off] from the mean of [llength $arrivals] registers of the top"
  return [list -clock $clock_name -reference_pin [get_pins $best]]
}

proc read_constraints {} {
  global project_dir top mode partition_copies
  set sdc $project_dir/constraints/${top}_$mode.sdc
  if {[info exists ::env(TOP_SDC)] && $::env(TOP_SDC) ne ""} {
    set sdc $::env(TOP_SDC)
  }
  foreach master [lsort -unique [dict values $partition_copies]] {
    check_partition_constraints $master $sdc
  }

  # The clocks are propagated through the built trees, as at sign-off, and
  # the port budgets count from the top's own registers (see port_edge).
  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  set_propagated_clock [all_clocks]
  set_cmd_units -time ps -capacitance fF
  return $sdc
}

# The SPEF is read after the constraints, because a load set later would be
# timed without it.
# The sign-off names its parasitics by corner as SS, TT and FF.
proc spef_name {corner} {
  set names {slow SS typical TT fast FF}
  if {![dict exists $names $corner]} {
    error "no parasitics for corner $corner"
  }
  return [dict get $names $corner].spef
}

proc read_parasitics {} {
  global signoff_dir corner top partition_copies
  read_spef [need_file $signoff_dir/$top/parasitics/[spef_name $corner]]
  foreach {instance master} $partition_copies {
    read_spef -path $instance [need_file $signoff_dir/$master/parasitics/[spef_name $corner]]
  }
}

# Drivers with no load get no wire and are left out, as at sign-off.
proc unannotated_loaded_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    fail "report_parasitic_annotation gave no count"
  }
  set missing {}
  set seen 0
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    incr seen
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name not found"
    }

    # a driver on no net has no load
    if {$net ni {"" NULL} && [load_count $net $name] > 0} {
      lappend missing $name
    }
  }
  if {$seen < $listed} {
    fail "read $seen of $listed unannotated drivers"
  }
  if {[regexp {Found (\d+) partially unannotated drivers} $text -> partial] && $partial > 0} {
    lappend missing "$partial partially annotated"
  }
  return $missing
}

proc load_count {net driver} {
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_full_name $pin] eq $driver} {
      continue
    }
    if {([$pin is_leaf] && [get_property $pin direction] eq "input")
        || ([$pin is_top_level_port] && [get_property $pin direction] eq "output")} {
      incr loads
    }
  }
  $pins finish
  return $loads
}
