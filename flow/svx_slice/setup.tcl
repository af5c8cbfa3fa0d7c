set thread_count 12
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
# kit's spacing, which pdngen's default arrays break; over the walker too,
# where the first sign-off of the top (run S2) found 3,456 V6 spacing and
# width faults in the default arrays of the partition's grid.
#
# The M5 offset puts a pair of straps inside each channel. At 1.2 um the VDD
# strap at bank 2's west edge was left out, and the rows under the walker's
# south edge ended 8.3 um from the next one, which put 12 mV on their rails
# at two clock buffers there. The M6 pairs lie every 7.2 um, so that three
# cross each strip, one lies in each ledge of rows along the walker's north
# and south edges, and the last ends 1.8 um below the core's top edge. At
# 10.8 um from 1.2 um the top 9 um of the north strip hung from the last
# pair on the thin M5 straps, which took 7.7 mV of the north strip's 19.7 mV
# on VSS. At 10.5 um the output buffers in the middle of the north strip
# still read 12.7 mV on VSS, 6.2 mV of it on their rails and M5 straps.
#
# The M9 straps lie under the bumps of the floorplan: VDD at x = 25 um and
# every 50 um after, VSS 25 um to the right of each. The core starts 2.16 um
# into the die and pdngen measures the offset to the first strap's centre,
# so the first VDD strap takes an offset of 22.84 um, and the spacing of
# 23 um puts VSS 25 um from it. The first run of the top had them 2.4 um
# apart (run S2: the feed points lay on no M9 wire). Three more sets lie
# 12.5 um to the right, 6.25 um to the left and 6.25 um to the right of
# them, so that each rail has four M9 straps in every 50 um. M8 and M9 are
# 2 um wide, the kit's limit.
#
# The M8 pairs lie every 6.25 um, VDD centred under each row of VDD bumps
# (y = 25 um and every 50 um after). With pairs every 48 um, a bump's current
# ran up to 24 um along its M9 strap to the next M8 crossing (run S11 of the
# top: 6.8 mA along one such strap, 11.24% drop on VDD). Each bank gets M6
# pairs of its own every 5.4 um, since the banks' current reaches the top
# only through their thin M5 straps.
#
# The M7 straps keep to M7's 64 nm tracks (x = 16 nm + 64 nm k): their
# pitch is 169 tracks, each strap's west edge lies 48 nm past a track and
# its east edge 16 nm short of one, so that the track beside each edge is
# free at the layer's 32 nm spacing and every other track under a strap is
# covered. At 10.8 um the pairs drifted 48 nm against the tracks from one
# to the next, so that every fourth edge lay 16 nm from a track, where a
# wire abuts it: R16's routing left such a wire of net11930 touching a VSS
# strap along 151 um, a short that the router did not clear in six rounds.
# The pairs drift 16 nm a pitch against their places at 10.8 um, and the
# first lies 0.35 um west of its old place, so that the pairs over banks 0
# and 3, which lie at the die's ends, stay within 0.42 um of where they
# stood against the banks' VSS pins.
#
# The solver ties a bank's supply to the middle of each of its M5 pins and
# draws the bank's whole current there. The pins are 0.12 um wide (3.9 ohm
# a micron), so nearly all of it entered the pair nearest that row, whose
# VDD strap lay 0.74 um away: 4.3 mV of bank 3's 19.3 mV on VDD. The banks'
# pairs are therefore centred on the pins' middle, and stay more than
# 0.2 um inside the pins' ends. At an offset of 3.9 um the last pair lay
# 0.1 um past them, the grid left 28 M5 to M6 vias out, and DRC found 32 M6
# bends there (run S13 of the top).
#
# A probe of the solver on S13's database and instance powers read 1.49% on
# VDD and 1.63% on VSS with these straps, against 2.75% and 2.82% with the
# straps before. VDD now peaks at the walker and VSS at an output buffer in
# the middle of the north strip.
set pdn_straps {
  M5 {width 0.12 spacing 0.072 pitch 10.8 offset 8.7}
  M6 {width 0.288 spacing 0.096 pitch 7.2 offset 1.24}
  M7 {width 0.544 spacing 0.160 pitch 10.816 offset 2.72 cut_pitch 0.078}
  M8 {width 2.0 spacing 1.125 pitch 6.25 offset 4.09 starts_with POWER}
  M9 {width 2.0 spacing 23.0 pitch 50.0 offset 22.84 starts_with POWER cut_pitch 0.114}
  M9/between {width 2.0 spacing 23.0 pitch 50.0 offset 35.34 starts_with POWER}
  M9/third {width 2.0 spacing 23.0 pitch 50.0 offset 16.59 starts_with POWER}
  M9/fourth {width 2.0 spacing 23.0 pitch 50.0 offset 29.09 starts_with POWER}
}
set pdn_partition_connects {svx_bank {M5 M6} svx_walker {M6 M7 0.078}}
set pdn_partition_straps {svx_bank {{width 0.288 spacing 0.096 pitch 5.4 offset 3.048} M7 0.078}}
set pdn_pin_layer M9

# routing layers
# The walker's view leaves the top M7 alone over it, so its M7 straps there
# are guarded to the wide spacing at the routing stage.
set strap_guards {u_walker M7}
# The tree is balanced on M5's wire. On M2 and M3, where the global router
# also put the top's clock nets, a 137 um branch read 72 ps at FF against
# 54 ps estimated, and the centre stage's skid registers ran 110 ps late
# (hold -46.4 ps, run S10 of the top), so clock nets keep to M4 and above.
set min_route_layer M2
set max_route_layer M7
set clock_min_route_layer M4
# Clock wires are estimated at the figures that the extraction of run R12
# gives over its 39 clock nets of 40 um or more (scripts/clock_wire_rc.py:
# 25.6 ohm/um and 0.171 fF/um). At the 18 ohm/um and 0.12 fF/um taken on the
# old grid, the estimate of R12's tree put a port register 37 ps and one
# behind the longest branch 86 ps earlier at FF than the extraction; at these
# figures they lie within 2 and 5 ps of it.
set clock_wire_rc {resistance 0.026 capacitance 0.17}

# placement
# The test pins, held constant by the constraints, are freed while their
# buffer trees are built.
set test_ports {scan_en test_mode}

# chains of each clock domain, by bit of scan_in and scan_out
set scan_chains {core_clk {12 13 14} ring_clk {15}}
set place_density 0.60

# Nets from the strips to the banks on both sides of the walker get a
# repeater at the mouth of each bank pair's channel. Without them the global
# router drew the fill bus straight over the walker, where no horizontal
# layer is free: after two rounds 14,201 of the 18,067 overflow items lay
# there (run G2, stopped after 14 extra rounds).
set channel_repeaters {west {u_bank0 u_bank1} east {u_bank2 u_bank3}}
set channel_repeater_cell BUFx4_ASAP7_75t_R

# The repairs aim 10 ps past zero. R11's routed repair left setup at +2.5 ps
# on its estimates, which its sign-off (S16) read as -2.4 ps from
# s_axi_rready to the read port's clock gate.
set setup_margin_ps 10

# The placement and global routing estimates read long wires far under their
# extraction (run S2 of the top: 163 um from a BUFx24 to an output buffer
# read 0.21 ns estimated and 0.43 ns extracted), so one driver takes at most
# 150 um of wire, and the electrical repair runs again after the buffers of
# the global routing repair are legalized. A bound of 100 um added 2,200
# buffers at placement, most on the fill buses, and the global router of
# run R5 was still past its 19th extra round when it was stopped.
set max_wire_length_um 150
set route_design_passes 2
# The repairs left three nets of 161 to 184 loads each, driven by single
# BUFx6f and BUFx10 buffers, whose extracted wires took 302 of the 304 input
# pins over the 320 ps slew limit at SS (sign-off run S13 of the top, 0.366
# ns at worst). A net takes at most 32 loads, so that such a net becomes a
# tree of short branches.
set max_fanout 32
set slack_reserves {}

set unconstrained_allowed {}

# clock tree
# The tree builder cannot see when the partitions' registers are clocked, and
# balances the top's gated branches only coarsely (run K3: the top's own
# registers from 240 to 500 ps). The partitions' root gates are therefore
# taken off the tree and fed from the clock port's net, and every branch is
# then delayed to the latest by a chain of pad buffers at its root. The step
# is kept above one pad buffer's delay (about 20 ps at the slow corner), so
# that a round never overshoots.
#
# The branches do not scale alike between corners: balanced at the slow one
# (run K4), the partitions' registers ran 30 to 60 ps ahead of the top's at
# the fast one, and hold repair ran out of buffers (RSZ-0060) on the 512-bit
# buses from the banks into the merge stages. The tree is balanced at the
# fast corner instead, where hold is judged, and setup at the slow one keeps
# the rest.
#
# The tree builder's own latency balancing is left out: it delayed the
# gated branches without balancing them (run K4: 447 to 594 ps before the
# pads), and the pads balance them after.
#
# Balanced at the fast corner alone (run K8), the top's own branches drifted
# apart at the slow one, where a pad buffer is slower against the wire of a
# long branch: the fill registers ran 30 ps ahead of the mean and the AXI
# slave's 35 ps behind, so the port registers spread over 84 ps against the
# 47 ps limit (run S2 of the top). Balanced at the slow corner instead (run
# K9, after placement), the top's branches spread over 18 ps there and 43 ps
# at the fast one, and the rounds chased the latest branch upward as pads
# overshot. The top's own branches are therefore balanced on the mean of the
# slow and fast arrivals, which leaves a branch about as far off at each
# corner, and each partition's branch at the fast corner, to the mean of the
# top's registers there, which keeps hold across the partition pins where K8
# had it. The registers of one upper tree net get a pad chain for each 20 um
# cluster.
#
# With the trunks below, the top's own tree became faster than the banks'
# branches, whose feed from the clock port to their mid-height clock pins is
# about 290 um of wire. Balanced as before (partitions at the fast corner,
# probe K15 after R13's placement), the banks' port registers ran 50 to 60 ps
# after the top's at FF and 60 to 100 ps at SS. Every branch, partitions
# included, is therefore delayed to the latest on the mean of the two
# corners (probe K14): the top's main branches then spread over 26 ps at SS
# and 22 ps at FF, and the banks and the walker lie within 25 ps of them at
# both corners. The wires of the tree are repeated every 60 um, so that a
# long branch is made of buffers that slow between corners as the rest do:
# the feed of the south trunk, 200 um with one repeater, took 102 ps at FF.
set cts_args {-no_insertion_delay}
set clock_balance {core_clk ring_clk}
set clock_trunks {core_clk}
set clock_max_wire_length_um 60
set balance_corner both
set balance_pad_cell BUFx2_ASAP7_75t_L
set balance_pad_drivers {4 BUFx4_ASAP7_75t_L 12 BUFx8_ASAP7_75t_L}
set balance_pad_radius_um 20
set balance_tolerance_ps 8
set balance_rounds 6
set balance_pad_step_ps {slow 30 fast 12 both 22}

# repairs on the routed database: the pins over their slew limit, then setup
# and hold on extracted parasitics
set eco_repairs {slew timing}
# With the clock nets on M4 and above, hold repair on global routes needs
# 42 buffers (run G7), so the routed repair is left with little to insert
# where the north strip is full (run R9: 1,417 hold buffers there left 748
# router markers).
set route_hold_repair 1

# The tree is balanced once more on the global routes. Read on them, K14's
# tree had the south strip 60 to 90 ps ahead of the north at SS (run T14),
# because the long feeds run on upper layers lighter than the tree stage's
# estimate. On R12's tree the global routes read every branch 26 ps later
# than its extraction at SS, give or take 6 ps, so their spread is what the
# balance needs (probe K18).
set route_clock_balance 1

# Detailed routing stops after round 6, and the routed repair's after round
# 5, ahead of the router's stubborn-tile rounds. Those start after a round
# that removes no marker, at round 7 in R16's routing and at round 6 in its
# routed repair, and on the top their first round grew from 17.5 GB past 35
# GB within three minutes: the kernel ended it at 38 to 44 GB on the 47 GB
# machine, three times. R16's top kept 4 markers from round 5 on in both
# stages (M2 and M4 spacing, and an M7 short with VSS along 151 um).
set route_rounds 6
set eco_route_rounds 5

# No marker pass runs on the top. Each one is a detailed routing of the
# whole die: R16's first pass took the wires of the 4 nets named off, and
# the router's first round over the die came back with 513 markers and its
# second had not ended 45 minutes into the pass. The markers left go to
# the routed repair's routing.
set route_marker_pass_count 0

# clock tree and routing
# Hold keeps 10 ps beyond the block's own analysis, because flat timing
# across the levels reads hold inside a block a few ps worse.
set hold_margin_ps 10
set route_adjustment 0.25
