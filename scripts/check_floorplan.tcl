set design $::env(DESIGN)
set database $::env(DATABASE)
set setup [expr {[info exists ::env(SETUP)] ? $::env(SETUP) : "flow/$design/setup.tcl"}]
set synchronizer_list [file join [file dirname $database] synchronizers.txt]

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

foreach file [list $database $setup $synchronizer_list signoff/$design.limits.toml] {
  if {![file exists $file]} {
    puts "FAIL  missing $file"
    exit 1
  }
}
source $setup
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# targets
# Utilization is the specification's figure for cells, taps and macros over
# the core, held within 2 points so that later stages have room.
set utilization_targets {svx_bank 46.0 svx_walker 48.0}
set utilization_tolerance 2.0
set pin_sides {
  svx_bank {{cmd_* fill_* out_* core_* scan_* test_mode busy} east}
  svx_walker {{ar_* reg_* credit} north {cmd_* mem_ar_* meta_*} south}
  svx_slice {{s_axi_*} north {m_axi_*} south {ring_in_* ring_clk ring_rst_n scan_*} west {ring_out_*} east {core_clk} north}
}
set limits [read [open signoff/$design.limits.toml]]
regexp -line {^top_layer *= *"(M[0-9])"} $limits -> top_layer
regexp -line {^top_supply_layer *= *"(M[0-9])"} $limits -> top_supply_layer

proc micron {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

proc box_side {box outer} {
  if {[$box xMin] <= [$outer xMin]} {
    return west
  } elseif {[$box xMax] >= [$outer xMax]} {
    return east
  } elseif {[$box yMin] <= [$outer yMin]} {
    return south
  } elseif {[$box yMax] >= [$outer yMax]} {
    return north
  }
  return inside
}

# routing layers in the settings and the database
check {$max_route_layer == $top_layer} "settings route signals up to $max_route_layer, the limit is $top_layer"
check {[layer_number $pdn_pin_layer] <= [layer_number $top_supply_layer]} \
  "settings end the grid on $pdn_pin_layer, at or below $top_supply_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
        incr high_pins
      }
    }
  }
}
check {$high_pins == 0} "no signal pin above $top_layer ($high_pins found)"
set high_supply 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_supply_layer]} {
        incr high_supply
      }
    }
  }
}
check {$high_supply == 0} "no supply wire above $top_supply_layer ($high_supply found)"

# utilization
set cell_area 0.0
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set measured [expr {100.0 * $cell_area / $core_area}]
if {[dict exists $utilization_targets $design]} {
  set target [dict get $utilization_targets $design]
  check {abs($measured - $target) <= $utilization_tolerance} \
    [format "utilization %.1f%% within %.1f points of %.1f%%" $measured $utilization_tolerance $target]
  check {abs(100.0 * $utilization - $target) < 0.01} "settings size the core for $target%"
} else {
  puts [format "note  utilization %.1f%%, no target at this level" $measured]
}

# macros, halos and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set margin [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set halo [$inst getHalo]
  check {$halo != "NULL" && [$halo xMin] >= $margin && [$halo yMin] >= $margin && [$halo xMax] >= $margin && [$halo yMax] >= $margin} \
    "macro $name has a halo of $macro_halo um"
  set box [$inst getBBox]
  set crossing 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$rbox xMax] && \
        [$rbox yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$rbox yMax]} {
      incr crossing
    }
  }
  check {$crossing == 0} "no row within the halo of $name ($crossing found)"
}

# macro orientation
# A macro faces the side on which its signal pins lie. Bank macros face the
# spine (east), walker data macros face the centre column, and at the top the
# mirrored banks are the odd ones.
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($x) >= abs($y)} {
    return [expr {$x > 0 ? "east" : "west"}]
  }
  return [expr {$y > 0 ? "north" : "south"}]
}

set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set box [$inst getBBox]
  set facing [pin_side $inst]
  switch -glob $design,$master {
    svx_bank,fakeram7_64x256 {
      check {$facing == "east"} "macro $name faces east towards the spine (found $facing, [$inst getOrient])"
    }
    svx_walker,fakeram7_64x256 {
      set expected [expr {([$box xMin] + [$box xMax]) / 2.0 < $die_centre ? "east" : "west"}]
      check {$facing == $expected} "macro $name faces the centre column (found $facing, [$inst getOrient])"
    }
    svx_slice,svx_bank {
      set expected [expr {[regexp {u_bank[13]$} $name] ? "MY" : "R0"}]
      check {[$inst getOrient] == $expected} "partition $name is $expected ([$inst getOrient])"
    }
    svx_slice,svx_walker {
      check {[$inst getOrient] == "R0"} "partition $name is R0 ([$inst getOrient])"
    }
    default {
      puts "note  macro $name ($master) faces $facing"
    }
  }
}

# pin sides
set wrong_side {}
set counted 0
foreach {patterns side} [dict get $pin_sides $design] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr counted
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[box_side $box $die] != $side} {
          lappend wrong_side $name
        }
      }
    }
  }
}
check {$counted > 0 && [llength $wrong_side] == 0} \
  "$counted pins on their edges ([llength $wrong_side] off: [lrange $wrong_side 0 4])"
if {$design == "svx_bank"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set misplaced 0
  foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[string match fill_* [$bterm getName]] || [string match cmd_* [$bterm getName]]} {
      if {[$box yMax] > $middle} {
        incr misplaced
      }
    } elseif {[string match out_* [$bterm getName]]} {
      if {[$box yMin] < $middle} {
        incr misplaced
      }
    }
  }
  check {$misplaced == 0} "fill and command pins in the south half, drain pins in the north half ($misplaced off)"
}
if {$design == "svx_slice"} {
  set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $die_centre) / [$die dx]}]
  check {$offset < 0.1} "core_clk at the north centre"
}

# scan
# Every flop is a scan flop except those of the listed synchronizers, and
# every listed synchronizer still holds flops. Scan enables and clock gate
# test enables must reach a test port through buffers only.
set prefixes [split [string trim [read [open $synchronizer_list]]] "\n"]
set used_prefixes {}
set plain {}
set scan_flops 0
set bad_enable 0

proc driving_port {net} {
  for {set depth 0} {$depth < 200 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A clock gate's test enable may also come through logic (scan_en or
# test_mode), as long as no register is in its cone.
proc input_cone {net} {
  set ports {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 1000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [[$driver getMaster] isBlock]} {
        lappend ports register
        continue
      }
      if {[regexp {^TIE} $master]} {
        lappend ports constant
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $ports]
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^SDF} $master]} {
    incr scan_flops
    set se [[$inst findITerm SE] getNet]
    set si [[$inst findITerm SI] getNet]
    if {$si == "NULL" || [driving_port $se] != "scan_en"} {
      incr bad_enable
    }
  } elseif {[regexp {^DFF} $master]} {
    set listed 0
    foreach prefix $prefixes {
      if {$prefix != "" && [string first $prefix $name] == 0} {
        set listed 1
        dict set used_prefixes $prefix 1
      }
    }
    if {!$listed} {
      lappend plain $name
    }
  } elseif {[regexp {^ICG} $master]} {
    set cone [input_cone [[$inst findITerm SE] getNet]]
    if {[lsearch $cone register] >= 0 || [lsearch $cone constant] >= 0 || ([lsearch $cone scan_en] < 0 && [lsearch $cone test_mode] < 0)} {
      puts "      clock gate $name has its test enable on '$cone'"
      incr bad_enable
    }
  }
}
check {$scan_flops > 0 && [llength $plain] == 0} \
  "$scan_flops scan flops, [llength $plain] plain flops outside the synchronizers [lrange $plain 0 4]"
set stale {}
foreach prefix $prefixes {
  if {$prefix != "" && ![dict exists $used_prefixes $prefix]} {
    lappend stale $prefix
  }
}
check {[llength $stale] == 0} "[llength $prefixes] listed synchronizers all hold flops ($stale)"
check {$bad_enable == 0} "scan and test enables reach scan_en or test_mode ($bad_enable faults)"

# scan chains
# Every chain is followed from scan_in through SI and QN, lockup latches,
# buffers and the partitions' own chains to scan_out. A branch is the net of
# the nearest clock gate output, or the clock port's own net.

proc clock_source {net} {
  set branch ""
  for {set depth 0} {$depth < 100 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        if {$branch == ""} {
          set branch [$net getName]
        }
        return [list [$bterm getName] $branch]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      if {$branch == ""} {
        set branch [$net getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $branch]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  for {set step 0} {$step < 1000 && [llength $pending] > 0} {incr step} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net == "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin == "SI"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^D[HL]L} $master] && $pin == "D"} {
        lappend loads [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> inner]} {
        lappend loads [list partition $inst $inner]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin == "A"} {
        lappend pending [output_of $inst]
      }
    }
  }
  return $loads
}

# A trace is a list of elements (flop, latch or partition) and the port it
# reaches, or the fault that stopped it.
proc trace_chain {bit limit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set elements {}
  set last "scan_in\[$bit\]"
  set seen {}
  for {set step 0} {$step < $limit} {incr step} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      return [list $elements "" "breaks after $last"]
    }
    if {[llength $loads] > 1} {
      return [list $elements "" "forks after $last into [llength $loads] scan inputs"]
    }
    lassign [lindex $loads 0] kind object inner
    switch $kind {
      port {
        return [list $elements $object ""]
      }
      flop - latch {
        set last [$object getName]
        if {[dict exists $seen $last]} {
          return [list $elements "" "loops back to $last"]
        }
        dict set seen $last 1
        lappend elements [list $kind $object]
        set net [output_of $object]
      }
      partition {
        set last "[$object getName]/scan_out\[$inner\]"
        lappend elements [list $kind $object $inner]
        set net [[$object findITerm "scan_out\[$inner\]"] getNet]
      }
    }
  }
  return [list $elements "" "runs past $limit elements"]
}

set scan_bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend scan_bits $bit
  }
}
set scan_bits [lsort -integer $scan_bits]
set limit [expr {2 * [llength [$block getInsts]]}]
set on_chains {}
set found_chains {}
foreach bit $scan_bits {
  lassign [trace_chain $bit $limit] elements end fault
  set flops 0
  set latches 0
  set partitions {}
  set ports {}
  set missing 0
  set changes 0
  set previous ""
  foreach element $elements {
    lassign $element kind inst inner
    switch $kind {
      flop {
        incr flops
        dict incr on_chains [$inst getName]
        lassign [clock_source [[$inst findITerm CLK] getNet]] port branch
        dict set ports $port 1
        if {$previous != "" && $branch != $previous} {
          incr changes
          if {$latch_branch != $previous} {
            incr missing
          }
        }
        set previous $branch
        set latch_branch ""
      }
      latch {
        incr latches
        set latch_branch [lindex [clock_source [[$inst findITerm CLK] getNet]] 1]
      }
      partition {
        lappend partitions "[$inst getName] chain $inner"
      }
    }
  }
  set port [lindex [dict keys $ports] 0]
  if {$fault == "" && $end != "scan_out\[$bit\]"} {
    set fault "ends on $end"
  }
  if {$fault == "" && $flops == 0 && [llength $partitions] == 0} {
    set fault "holds no flop"
  }
  set reason [expr {$fault == "" ? "" : ", $fault"}]
  if {$flops > 0} {
    check {$fault == "" && [dict size $ports] == 1 && $missing == 0} \
      "scan chain $bit: $flops flops on [dict keys $ports], $latches lockup latches, $missing of $changes branch changes unlatched$reason"
    dict lappend found_chains $port [list $bit $flops]
  } else {
    check {$fault == "" && [llength $partitions] == 1} "scan chain $bit: through [join $partitions {, }]$reason"
  }
}

set chain_length_tolerance 2.0
foreach port [lsort [dict keys $found_chains]] {
  set bits [lmap chain [dict get $found_chains $port] {lindex $chain 0}]
  set lengths [lsort -integer [lmap chain [dict get $found_chains $port] {lindex $chain 1}]]
  set expected [expr {[dict exists $scan_chains $port] ? [lsort -integer [dict get $scan_chains $port]] : {}}]
  check {[lsort -integer $bits] == $expected} "chains on $port are bits $bits, settings give {$expected}"
  set spread [expr {100.0 * ([lindex $lengths end] - [lindex $lengths 0]) / [lindex $lengths end]}]
  check {$spread <= $chain_length_tolerance} \
    [format "chains on %s hold %d to %d flops, %.1f%% apart (limit %.1f%%)" $port [lindex $lengths 0] [lindex $lengths end] $spread $chain_length_tolerance]
}
foreach port [lsort [dict keys $scan_chains]] {
  if {![dict exists $found_chains $port]} {
    check 0 "chains on $port, settings give [dict get $scan_chains $port]"
  }
}

set unchained 0
set repeated 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set count [expr {[dict exists $on_chains [$inst getName]] ? [dict get $on_chains [$inst getName]] : 0}]
    if {$count == 0} {
      incr unchained
    } elseif {$count > 1} {
      incr repeated
    }
  }
}
check {$unchained == 0 && $repeated == 0} "every scan flop on exactly one chain ($unchained on none, $repeated on several)"

# A scan output must never come from a synchronizer, whose first stage may
# go metastable in shift.
proc source_instance {net} {
  for {set depth 0} {$depth < 200 && $net != "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set synchronized_outputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[} [$bterm getName]]} {
    continue
  }
  set inst [source_instance [$bterm getNet]]
  if {$inst == ""} {
    continue
  }
  foreach prefix $prefixes {
    if {$prefix != "" && [string first $prefix [$inst getName]] == 0} {
      lappend synchronized_outputs [$bterm getName]
    }
  }
}
check {[llength $synchronized_outputs] == 0} "no scan output driven by a synchronizer flop ($synchronized_outputs)"

puts "check_floorplan $design: $failures failures"
exit [expr {$failures > 0}]
