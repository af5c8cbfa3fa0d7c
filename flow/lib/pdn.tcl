# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set lower M2
foreach {name strap} $pdn_straps {
  # A strap set may name the rail it starts with, so that the straps of each
  # rail lie where the level's supply is fed. A layer may take a second set,
  # named after it with a tag (M9/between), which joins the layer below as
  # the first set does.
  set layer [lindex [split $name /] 0]
  set start [expr {[dict exists $strap starts_with] ? [list -starts_with [dict get $strap starts_with]] : {}}]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] {*}$start
  if {$layer == $lower} {
    continue
  }
  if {[dict exists $strap cut_pitch]} {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch [dict get $strap cut_pitch]
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer]
  }
  set lower $layer
}
add_pdn_connect -grid core -layers {M1 M2}

# memories
# Their supply pins are M4 bars across the whole macro, joined by the M5
# straps that pass over it.
if {[llength [used_memories]] > 0} {
  define_pdn_grid -name memories -macro -cells [used_memories] \
    -halo [lrepeat 4 $macro_halo]
  if {[info exists memory_straps]} {
    # A level may lay straps of its own over the memories, closer than the
    # core's, and join them to the core's straps on the layer above.
    lassign $memory_straps layer strap upper
    add_pdn_stripe -grid memories -layer $layer -width [dict get $strap width] \
      -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
    add_pdn_connect -grid memories -layers [list M4 $layer]
    add_pdn_connect -grid memories -layers [list $layer $upper]
  } else {
    add_pdn_connect -grid memories -layers {M4 M5}
  }
}

# partitions
# A hardened partition brings its own grid, whose top straps are its supply
# pins. The top's straps that pass over it are joined to them, with the cut
# pitch given after the two layers where the default via arrays break the
# kit's cut spacing.
#
# A level may also lay straps of its own over a partition, closer than the
# core's, on the layer that meets the partition's pins; they join the
# partition's pins below and the core's straps above.
foreach {partition connect} $pdn_partition_connects {
  define_pdn_grid -name $partition -macro -cells $partition -halo [lrepeat 4 $macro_halo]
  lassign $connect lower upper cut_pitch
  set pitch [expr {$cut_pitch == "" ? {} : [list -cut_pitch $cut_pitch]}]
  add_pdn_connect -grid $partition -layers [list $lower $upper] {*}$pitch
  if {[info exists pdn_partition_straps] && [dict exists $pdn_partition_straps $partition]} {
    lassign [dict get $pdn_partition_straps $partition] strap above above_cut_pitch
    add_pdn_stripe -grid $partition -layer $upper -width [dict get $strap width] \
      -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
    set pitch [expr {$above_cut_pitch == "" ? {} : [list -cut_pitch $above_cut_pitch]}]
    add_pdn_connect -grid $partition -layers [list $upper $above] {*}$pitch
  }
}

pdngen
