set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib/platform.tcl

set level $::env(LEVEL)
source $flow_dir/$level/setup.tcl
set level_dir $::env(LEVEL_DIR)
set out_dir $::env(OUT_DIR)
set task $::env(TASK)

proc fail {message} {
  utl::error FLW 1 $message
}

proc need {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
  return $file
}

# OpenSTA warns and carries on where an SDC command matches nothing, which
# would leave a view without that constraint, so such a warning fails here.
proc read_checked_sdc {file} {
  utl::teeStringBegin
  read_sdc [need $file]
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line {WARNING STA-[0-9]+.*not found} $log]
  if {$unmatched > 0} {
    fail "$unmatched constraints of $file match nothing"
  }
}

# The partitions' views of this revision, as pairs of master and folder.
set partition_dirs [expr {[info exists ::env(PARTITION_DIRS)] ? $::env(PARTITION_DIRS) : {}}]

proc read_corner {corner {scene ""}} {
  global memories partition_dirs
  suppress_message STA 1212
  set option [expr {$scene == "" ? {} : [list -corner $scene]}]
  foreach lib [corner_liberty $corner] {
    read_liberty {*}$option [need $lib]
  }
  foreach {master lef lib} [memory_views [dict keys $memories]] {
    read_liberty {*}$option [need $lib]
  }
  foreach {master folder} $partition_dirs {
    read_liberty {*}$option [need $folder/timing_$corner.lib]
  }
}

# views of one corner
if {$task == "model"} {
  set corner $::env(CORNER)
  read_corner $corner
  read_db [need $level_dir/6_final.odb]

  # A timing model counts the driving cell of every input into its arcs,
  # the clock port's too, so the drivers are dropped while the constraints
  # are read. The partitions' SDC leaves them out on its own when
  # svx_timing_view is set, the top's does not.
  set ::svx_timing_view 1
  set ::clock_tree_built 1
  set ::dropped_drivers 0
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {
    incr ::dropped_drivers
  }
  read_checked_sdc $::env(FUNC_SDC)
  rename ::set_driving_cell {}
  rename ::handoff_set_driving_cell ::set_driving_cell
  puts "driving cells left out: $::dropped_drivers commands"
  set_propagated_clock [all_clocks]

  read_spef [need $level_dir/6_final.spef]
  set lib_file $out_dir/${level}_[dict get {slow ss fast ff typical tt} $corner].lib
  write_timing_model -library_name ${level}_$corner $lib_file

  # input slew limit
  # The model gives its inputs no slew limit, so the level above would not
  # see a slow edge at a pin. Each input takes the kit's cell limit of
  # 320 ps, as the partitions' own views do.
  set in [open $lib_file]
  set text [read $in]
  close $in
  if {![regexp {\n\s*time_unit\s*:\s*"1ps"\s*;} $text]} {
    fail "no time unit of 1ps in $lib_file"
  }
  set inputs [regsub -all {\n(\s*)direction\s*:\s*input\s*;} $text "&\n\\1max_transition : 320;" text]
  if {$inputs == 0} {
    fail "no input pin in $lib_file"
  }
  set out [open $lib_file w]
  puts -nonewline $out $text
  close $out
  puts "slew limit of 320 ps on $inputs input pins of $lib_file"

  if {$corner == "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  }
}

# constraints of one mode
# The budgets are set against the register nearest the mean clock arrival,
# which the SDC finds in the session, so the written file names that
# register as the reference pin. The slow and fast corners are loaded, as
# in the final stage of the flow, so the register is the one nearest the
# mean at both.
if {$task == "sdc"} {
  set mode $::env(MODE)
  define_corners slow fast
  read_corner slow slow
  read_corner fast fast
  read_db [need $level_dir/6_final.odb]
  set ::clock_tree_built 1
  read_checked_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner slow [need $level_dir/6_final.spef]
  read_spef -corner fast $level_dir/6_final.spef
  set sdc_file $out_dir/${level}_$mode.sdc
  write_sdc -no_timestamp -digits 4 $sdc_file

  # write_sdc gives its values in the session's units without naming them,
  # so the units go at the head of the file. It also lists the derates of
  # the library cells in an order that changes from run to run, so they are
  # sorted to keep the file the same for the same design.
  set in [open $sdc_file]
  set lines [split [read $in] "\n"]
  close $in
  set places [lsearch -all -regexp $lines {^set_timing_derate }]
  set derates [lsort [lmap place $places {lindex $lines $place}]]
  foreach place $places derate $derates {
    lset lines $place $derate
  }
  set out [open $sdc_file w]
  puts $out "set_units -time ps -capacitance fF"
  puts -nonewline $out [join $lines "\n"]
  close $out
}
