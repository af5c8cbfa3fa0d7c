yosys -import
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/$design/setup.tcl

# libraries
set liberty_args {}
set dont_use_args {}
foreach lib [corner_liberty slow] {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
foreach {master lef lib} [memory_views $memory_masters] {
  read_liberty -lib $lib
}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# elaboration
set files [split [string trim [read [open $build_dir/files.txt]]] "\n"]
set blackbox_args {}
foreach partition $partitions {
  lappend blackbox_args --blackboxed-module $partition
}
read_slang -D SYNTHESIS --ignore-assertions --compat vcs {*}$blackbox_args --top $design {*}$files
setattr -unset init
hierarchy -check -top $design

# A hardened partition is placed as it was built, so its instances keep no
# parameter values, which the elaboration copies onto them.
foreach partition $partitions {
  foreach cell [tee -q -s result.string select -list $design/t:$partition] {
    set dump [tee -q -s result.string dump $cell]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
      setparam -unset $name $cell
    }
  }
}

# generic synthesis
# The Kogge-Stone carry map and the missing adder cells keep carry chains
# short, and ABC runs once, at the end, with the real cells.
synth -flatten -top $design -noabc -run :fine -extra-map $platform_dir/../common/lcu_kogge_stone.v
synth -top $design -noabc -run fine:check -extra-map $platform_dir/../common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire t:\$_*DFF*
opt -purge

# clock gates
# Enables of four flops or more become gates. Their test enable is tied to
# the scan enable below, because a gate held shut in shift would stop its
# chain.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -min_net_size $clock_gate_min_flops
set inserted_gates [tee -q -s result.string select -list t:$clock_gate_cell n:\$auto\$clockgate* %i]
yosys cd $design
foreach gate $inserted_gates {
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..

# flops
# DFFHQx4 has no scan twin, so it stays out of the mapping.
dfflibmap -liberty [flop_liberty slow] {*}$dont_use_args
opt

# logic
# Yosys's own ABC script for Liberty maps against the delay target (&nf and
# the sizing steps read it). The speed script of the stock flow ignores the
# target and left ripple chains behind the tag compare, 200 ps too slow.
setundef -zero
set constraint_file $build_dir/abc.constr
set out [open $constraint_file w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_R"
puts $out "set_load 3.898"
close $out
abc {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $abc_delay_target_ps
splitnets
opt_clean -purge
# One tie cell a constant pin, placed by its load, so that no tie net
# crosses the block.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y

# checks and reports
tee -o $report_dir/synth_check.txt check -mapped
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
# The locked limits bound the synthesized cells at one and a half times
# their figure.
set cells [llength [tee -q -s result.string select -list $design/t:*]]
regexp -line {^cells *= *([0-9]+)} [read [open signoff/$design.limits.toml]] -> limit
set out [open $report_dir/synth_cells.txt w]
puts $out "synthesized cells $cells, limit [expr {3 * $limit / 2}], inserted clock gates [llength $inserted_gates]"
set line "threshold voltage share:"
foreach vt $vt_flavours {
  set count [llength [tee -q -s result.string select -list $design/t:*_ASAP7_75t_$vt]]
  append line [format " %s %.1f%%" $vt [expr {100.0 * $count / $cells}]]
}
puts $out $line
close $out
if {$cells > 3 * $limit / 2} {
  error "$cells synthesized cells exceed one and a half times the limit of $limit"
}

write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v.tmp
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
