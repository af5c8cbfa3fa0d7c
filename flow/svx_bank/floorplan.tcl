# outline
lassign [core_size $utilization $aspect_ratio] core_width core_height
initialize_block $core_width $core_height

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_middle [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# line macros
# The pair is stacked against the west edge, high half to the north, centred
# on the core. R180 puts the pins on the east side, facing the logic and the
# spine, with the write data below the read data of each macro.
set macros [macro_instances fakeram7_64x256]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set gap [expr {2 * $macro_halo}]
set stack_height [expr {[llength $macros] * $macro_height + ([llength $macros] - 1) * $gap}]
set y [expr {$core_middle + $stack_height / 2 - $macro_height}]
foreach inst $macros {
  place_macro_on_track $inst $core_left $y R180
  set_macro_halo $inst $macro_halo
  set y [expr {$y - $macro_height - $gap}]
}

# pins
# Every signal pin is on the east edge, which faces the spine. Commands and
# fills come up the spine from the south strip and take the south half; the
# drain goes north and takes the north half. Clock, reset and test pins sit
# between them.
set band 6.0
set south_end [expr {$die_height / 2 - $band}]
set north_start [expr {$die_height / 2 + $band}]
set edge_margin 2.0

set_io_pin_constraint -pin_names [concat [bus_ports cmd_*] [bus_ports fill_valid] [bus_ports fill_slot*] [bus_ports fill_resp*]] \
  -region right:$edge_margin-$south_end
set_io_pin_constraint -pin_names [bus_ports fill_data*] -region right:$edge_margin-$south_end -group -order
set_io_pin_constraint -pin_names [concat [bus_ports core_*] [bus_ports scan_*] [bus_ports test_mode] [bus_ports busy]] \
  -region right:$south_end-$north_start
set_io_pin_constraint -pin_names [bus_ports out_data*] -region right:$north_start-[expr {$die_height - $edge_margin}] -group -order
set_io_pin_constraint -pin_names [concat [bus_ports out_valid] [bus_ports out_ready] [bus_ports out_id*] [bus_ports out_resp*] [bus_ports out_last]] \
  -region right:$north_start-[expr {$die_height - $edge_margin}]
place_pins -hor_layers $pin_layer -ver_layers $pdn_pin_layer -min_distance 2 -min_distance_in_tracks
