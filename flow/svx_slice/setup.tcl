set thread_count 8
set partitions {svx_bank svx_walker}
set memories {}

# synthesis
# ABC sees neither the clock-to-output of flops and macros nor setup and
# uncertainty, so it is given the period less about 220 ps for them.
set abc_delay_target_ps 720
set clock_gate_min_flops 4
set scan_exclude_modules {svx_reset_sync svx_sync2}

# floorplan
set aspect_ratio 2.5
set strip_height 24.0
set max_partition_gap 12.0
set core_margin 2.16
set macro_halo 2.0
set pin_layer M5
set tap_distance 30

# power grid
# M5 and M6 feed the strips' rails, M6 crosses the banks to join their M5
# straps, and M7 crosses the walker to join its M6 straps. M8 and M9 carry
# power alone. The cut pitches keep the vias on V6 and V8 apart by the
# kit's spacing, which pdngen's default arrays break.
set pdn_straps {
  M5 {width 0.12 spacing 0.072 pitch 10.8 offset 1.2}
  M6 {width 0.288 spacing 0.096 pitch 10.8 offset 1.2}
  M7 {width 0.544 spacing 0.128 pitch 21.6 offset 2.4 cut_pitch 0.078}
  M8 {width 1.6 spacing 0.8 pitch 50.0 offset 6.0}
  M9 {width 1.6 spacing 0.8 pitch 50.0 offset 6.0 cut_pitch 0.114}
}
set pdn_partition_connects {svx_bank {M5 M6} svx_walker {M6 M7}}
set pdn_pin_layer M9

# routing layers
set min_route_layer M2
set max_route_layer M7

# placement
# The test pins, held constant by the constraints, are freed while their
# buffer trees are built.
set test_ports {scan_en test_mode}

# chains of each clock domain, by bit of scan_in and scan_out
set scan_chains {core_clk {12 13 14} ring_clk {15}}
set place_density 0.60
set setup_margin_ps 0
set slack_reserves {}

set unconstrained_allowed {}

# clock tree and routing
# Hold keeps 10 ps beyond the block's own analysis, because flat timing
# across the levels reads hold inside a block a few ps worse.
set hold_margin_ps 10
set route_adjustment 0.25
