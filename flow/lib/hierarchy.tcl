yosys -import
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source $flow_dir/$design/setup.tcl

# Cells and memories come from Liberty, so that the search below stops at
# them and finds only the project's own modules.
foreach lib [corner_liberty slow] {
  read_liberty -lib $lib
}
foreach {master lef lib} [memory_views $memory_masters] {
  read_liberty -lib $lib
}

# Every source file below the level, the partitions' too, since their ports
# are read even where they stay black boxes.
read_slang --keep-hierarchy -D SYNTHESIS --ignore-assertions -y rtl -Y .sv --top $design rtl/$design.sv
set files {}
foreach module [tee -q -s result.string select -list-mod A:src] {
  regexp {^([^:]+):} [rtlil::get_attr -mod -string $module src] -> file
  if {[lsearch $files $file] < 0} {
    lappend files $file
  }
}

# Synchronizers are listed from this level's own logic, without the
# partitions, whose flops are not on this level's chains.
yosys design -reset
foreach lib [corner_liberty slow] {
  read_liberty -lib $lib
}
foreach {master lef lib} [memory_views $memory_masters] {
  read_liberty -lib $lib
}
set blackbox_args {}
foreach partition $partitions {
  lappend blackbox_args --blackboxed-module $partition
}
read_slang --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$blackbox_args \
  -y rtl -Y .sv --top $design rtl/$design.sv
set synchronizers {}
foreach module [tee -q -s result.string select -list-mod A:src] {
  foreach excluded $scan_exclude_modules {
    if {[regexp "^${excluded}\\\$${design}\\.(.*)\$" $module -> path]} {
      lappend synchronizers $path.
    }
  }
}

set out [open $build_dir/files.txt w]
puts $out [join [lsort $files] "\n"]
close $out
set out [open $build_dir/synchronizers.txt w]
puts $out [join [lsort $synchronizers] "\n"]
close $out
