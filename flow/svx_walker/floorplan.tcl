# outline
lassign [core_size $utilization $aspect_ratio] core_width core_height
initialize_block $core_width $core_height

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_centre [expr {$die_width / 2}]

# data macros
# Pair 0 stands in the west column and pair 1 in the east one, low halves to
# the south, so that the pair select in the centre column takes the same bits
# from both sides. The columns are flush with the core edges and turned so
# that their pins face the centre, with the address pins to the north.
set data_macros [macro_instances fakeram7_64x256]
set data_width [expr {double([[[lindex $data_macros 0] getMaster] getWidth]) / $dbu}]
set data_height [expr {double([[[lindex $data_macros 0] getMaster] getHeight]) / $dbu}]
set gap [expr {2 * $macro_halo}]
set south [expr {$core_middle - $data_height - $gap / 2}]
set north [expr {$core_middle + $gap / 2}]
set columns [list \
  [list $core_left $south MY] [list $core_left $north MY] \
  [list [expr {$core_right - $data_width}] $south R0] [list [expr {$core_right - $data_width}] $north R0]]
foreach inst $data_macros column $columns {
  lassign $column x y orientation
  place_macro_on_track $inst $x $y $orientation
  set_macro_halo $inst $macro_halo
}

# tag macros
# Both tag macros sit at the north end of the centre column, flush with the
# core's north edge, near the AR and register pins. Their pins face away from
# each other, towards the tag compare on either side of the column's axis.
set tag_macros [macro_instances fakeram_32x46]
set tag_width [expr {double([[[lindex $tag_macros 0] getMaster] getWidth]) / $dbu}]
set tag_height [expr {double([[[lindex $tag_macros 0] getMaster] getHeight]) / $dbu}]
set tag_bottom [expr {$core_top - $tag_height}]
place_macro_on_track [lindex $tag_macros 0] [expr {$die_centre - $gap / 2 - $tag_width}] $tag_bottom R0
place_macro_on_track [lindex $tag_macros 1] [expr {$die_centre + $gap / 2}] $tag_bottom MY
foreach inst $tag_macros {
  set_macro_halo $inst $macro_halo
}

# pins
# The AR and register buses come from the north strip, and so do the credit,
# the clock from its root gate, reset and test. Commands, fetches and
# metadata beats go to and come from the south strip. The metadata beat is
# kept in bit order across the middle of the south edge, under the data
# macros' write pins.
set edge_margin 4.0
set quarter [expr {$die_width / 4}]
set_io_pin_constraint -pin_names [concat [bus_ports ar_*] [bus_ports credit]] \
  -region top:$edge_margin-[expr {$die_centre - 8}]
set_io_pin_constraint -pin_names [bus_ports reg_*] -region top:[expr {$die_centre + 8}]-[expr {$die_width - $edge_margin}]
set_io_pin_constraint -pin_names [concat [bus_ports core_*] [bus_ports scan_*] [bus_ports test_mode] [bus_ports busy]] \
  -region top:[expr {$die_centre - 8}]-[expr {$die_centre + 8}]
set_io_pin_constraint -pin_names [bus_ports meta_data*] -region bottom:$edge_margin-[expr {$die_width - $edge_margin}] -group -order
set_io_pin_constraint -pin_names [concat [bus_ports meta_valid] [bus_ports meta_entry*] [bus_ports meta_resp*] \
  [bus_ports cmd_*] [bus_ports mem_ar_*]] -region bottom:$edge_margin-[expr {$die_width - $edge_margin}]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks
