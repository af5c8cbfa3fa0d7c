set lockup_latch_cell DLLx1_ASAP7_75t_R
set scan_buffer_cell BUFx2_ASAP7_75t_R

# clock tracing
# The clock port of a flop is found back through clock gates and buffers. Its
# branch is taken as its own clock net, which holds only while the stitching
# runs before the clock tree is built.
proc clock_port {net} {
  for {set depth 0} {$depth < 100 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -regexp [[$inst getMaster] getName] {
      {^ICG} { set net [[$inst findITerm CLK] getNet] }
      {^(BUF|HB|INV)} { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return ""
  }
  return [centre [[lindex $pins 0] getBBox]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# path orders
# A group of flops is walked in bands, left to right and back again. Bands
# run along x or along y and start from any corner, which gives eight orders.
# The band pitch suits a path through points spread evenly over the group's
# box, and is never below a row.
proc serpentine {flops along_y flip_x flip_y} {
  global row_height
  set points {}
  foreach flop $flops {
    lassign $flop name x y
    if {$along_y} {
      lassign [list $y $x] x y
    }
    if {$flip_x} {
      set x [expr {-$x}]
    }
    if {$flip_y} {
      set y [expr {-$y}]
    }
    lappend points [list $flop $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {max($row_height * $dbu, sqrt(2.0 * $width * $height / [llength $points]))}]

  set keyed {}
  foreach point $points {
    lassign $point flop x y
    set band [expr {int(($y - [lindex $ys 0]) / $pitch)}]
    lappend keyed [list $flop $band [expr {$band % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

# Branches are joined end to start, each time taking the branch and order
# whose first flop is nearest to the last flop so far.
proc order_branches {branches start} {
  set orders {}
  foreach branch [lsort [dict keys $branches]] {
    set flops [lsort -index 0 [dict get $branches $branch]]
    foreach variant {0 1 2 3 4 5 6 7} {
      dict lappend orders $branch [serpentine $flops [expr {$variant & 1}] [expr {($variant >> 1) & 1}] [expr {($variant >> 2) & 1}]]
    }
  }

  set path {}
  set here $start
  while {[dict size $orders] > 0} {
    set best ""
    foreach branch [lsort [dict keys $orders]] {
      foreach order [dict get $orders $branch] {
        set gap [distance $here [lrange [lindex $order 0] 1 2]]
        if {$best == "" || $gap < $best} {
          set best $gap
          set chosen_branch $branch
          set chosen $order
        }
      }
    }
    foreach flop $chosen {
      lappend path [list {*}$flop $chosen_branch]
    }
    set here [lrange [lindex $chosen end] 1 2]
    dict unset orders $chosen_branch
  }
  return $path
}

# cell placement
# A latch or buffer is placed between the cells it joins, or on the driving
# flop when that point falls on a macro or its halo.
proc macro_boxes {} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc place_between {inst from to macros} {
  set x [expr {([lindex $from 0] + [lindex $to 0]) / 2}]
  set y [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
  foreach box $macros {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      lassign $from x y
      break
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The port leaves its tie cell or constant net, which goes once nothing else
# uses it.
proc move_output_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old == "NULL" || [$old getBTermCount] > 0} {
    return
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# Port buffers can stand between a scan input and a partition.
proc partition_inputs {net} {
  set found {}
  for {set depth 0} {$depth < 20 && $net != "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[} [[$iterm getMTerm] getName]]} {
        lappend found $iterm
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return $found
}

# stitching
proc stitch_scan_chains {chains} {
  global report_dir design lockup_latch_cell scan_buffer_cell
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set prefixes [synchronizer_prefixes]

  # flops by clock port and branch
  set grouped {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[excluded_from_scan $name $prefixes]} {
      fail "synchronizer flop $name is a scan flop"
    }
    set branch [[$inst findITerm CLK] getNet]
    set port [clock_port $branch]
    if {![dict exists $chains $port]} {
      fail "scan flop $name is clocked from '$port', which has no chains"
    }
    dict lappend grouped [list $port [$branch getName]] [list $name {*}[centre [$inst getBBox]]]
  }
  set domains {}
  foreach key [dict keys $grouped] {
    dict set domains {*}$key [dict get $grouped $key]
  }
  set macros [macro_boxes]

  set out [open $report_dir/scan_chains.txt w]
  puts $out "scan chains of $design"
  puts $out [format "%-5s %-10s %6s %8s %10s  %s  %s" bit clock flops latches wire_um first last]
  set latch_master [$db findMaster $lockup_latch_cell]
  set latch_total 0

  foreach port [lsort [dict keys $chains]] {
    set bits [dict get $chains $port]
    if {![dict exists $domains $port]} {
      fail "no scan flops on $port"
    }
    set start [port_centre "scan_in\[[lindex $bits 0]\]"]
    if {$start == ""} {
      set start [centre [$block getDieArea]]
    }
    set path [order_branches [dict get $domains $port] $start]
    if {[llength $path] < [llength $bits]} {
      fail "[llength $path] scan flops on $port for [llength $bits] chains"
    }

    # The path is cut into runs that differ by one flop at most.
    set count [llength $path]
    set first 0
    for {set index 0} {$index < [llength $bits]} {incr index} {
      set bit [lindex $bits $index]
      set size [expr {$count / [llength $bits] + ($index < $count % [llength $bits])}]
      set run [lrange $path $first [expr {$first + $size - 1}]]
      incr first $size

      set scan_in [$block findBTerm "scan_in\[$bit\]"]
      set scan_out_name "scan_out\[$bit\]"
      if {$scan_in == "NULL" || [$block findBTerm $scan_out_name] == "NULL"} {
        fail "no scan ports for chain $bit"
      }
      set net [$scan_in getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $scan_in connect $net
      }
      set here [port_centre "scan_in\[$bit\]"]
      if {$here == ""} {
        set here [lrange [lindex $run 0] 1 2]
      }
      set wire 0
      set latches 0
      set previous ""
      foreach flop $run {
        lassign $flop name x y branch
        set inst [$block findInst $name]

        # A flop on another branch may see its clock later than the flop
        # before it, so a latch open in the low phase holds the bit for it.
        if {$previous != "" && [lindex $previous 3] != $branch} {
          incr latches
          set latch_name "scan_lockup_${bit}_$latches"
          set latch [odb::dbInst_create $block $latch_master $latch_name]
          [$latch findITerm CLK] connect [$block findNet [lindex $previous 3]]
          [$latch findITerm D] connect $net
          set net [odb::dbNet_create $block "${latch_name}_q"]
          [$latch findITerm Q] connect $net
          place_between $latch [lrange $previous 1 2] [list $x $y] $macros
          set latch_point [centre [$latch getBBox]]
          set wire [expr {$wire + [distance $here $latch_point]}]
          set here $latch_point
        }

        reconnect [$inst findITerm SI] $net
        set net [output_net $inst QN "${name}_scan"]
        set wire [expr {$wire + [distance $here [list $x $y]]}]
        set here [list $x $y]
        set previous $flop
      }

      # A last net that already drives a port gets a buffer for scan_out.
      set last [lindex $run end]
      if {[$net getBTermCount] > 0} {
        set buffer_name "scan_out_buffer_$bit"
        set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer_cell] $buffer_name]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${buffer_name}_y"]
        [$buffer findITerm Y] connect $net
        place_between $buffer [lrange $last 1 2] [lrange $last 1 2] $macros
      }
      move_output_port $scan_out_name $net
      set end [port_centre $scan_out_name]
      if {$end != ""} {
        set wire [expr {$wire + [distance $here $end]}]
      }

      puts $out [format "%-5s %-10s %6d %8d %10.1f  %s  %s" $bit $port [llength $run] $latches \
        [expr {double($wire) / $dbu}] [lindex $run 0 0] [lindex $last 0]]
      puts "scan: chain $bit on $port, [llength $run] flops, $latches lockup latches"
      incr latch_total $latches
    }
  }

  # chains of the partitions
  set through {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    foreach iterm [partition_inputs [$bterm getNet]] {
      set inst [$iterm getInst]
      regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> inner
      lappend through [list $bit [$inst getName] [[$inst getMaster] getName] $inner]
    }
  }
  if {[llength $through] > 0} {
    puts $out ""
    puts $out [format "%-5s %-10s %-10s %s" bit partition master partition_bit]
    foreach item [lsort -integer -index 0 $through] {
      puts $out [format "%-5s %-10s %-10s %s" {*}$item]
    }
  }
  close $out
  puts "scan: $latch_total lockup latches in all"
}

# chains by leaf
# The placement stitches each branch in bands, before the tree exists, and
# the tree then splits a branch into leaves of about twenty flops. A band
# crosses a leaf several times, and every hop onto a later leaf needs hold
# buffers in front of its scan input. Once the tree is built, the flops of
# each run between lockup latches are stitched again leaf by leaf, with the
# run's first and last flops kept, so that its latches and ports stay as
# they are.
proc scan_driver {net} {
  for {set depth 0} {$depth < 50 && $net != "NULL"} {incr depth} {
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

# Buffers that drove only scan inputs are left without loads, and go. The
# nets are held by name, since one can be reached twice.
proc remove_unloaded_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names] > 0} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net == "NULL" || [$net getBTermCount] > 0 || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input != "NULL"} {
      lappend names [$input getName]
    }
  }
  return $removed
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net == "NULL" ? "" : [$net getName]}]
}

proc restitch_run {run} {
  set head [lindex $run 0]
  set tail [lindex $run end]
  set leaves {}
  foreach inst [lrange $run 1 end-1] {
    dict lappend leaves [leaf_of $inst] [list [$inst getName] {*}[centre [$inst getBBox]]]
  }
  set path [order_branches $leaves [centre [$head getBBox]]]

  # the head's leaf first and the tail's leaf last
  set first {}
  set middle {}
  set last {}
  foreach item $path {
    set leaf [lindex $item 3]
    if {$leaf == [leaf_of $head]} {
      lappend first [lindex $item 0]
    } elseif {$leaf == [leaf_of $tail]} {
      lappend last [lindex $item 0]
    } else {
      lappend middle [lindex $item 0]
    }
  }
  set block [ord::get_db_block]
  set order [list $head]
  foreach name [concat $first $middle $last] {
    lappend order [$block findInst $name]
  }
  lappend order $tail

  set freed {}
  set previous $head
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    set net [[$previous findITerm QN] getNet]
    if {[$si getNet] != $net} {
      lappend freed [[$si getNet] getName]
      $si disconnect
      $si connect $net
    }
    set previous $inst
  }
  return $freed
}

proc leaf_changes {run} {
  set changes 0
  foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
    incr changes [expr {[leaf_of $from] != [leaf_of $to]}]
  }
  return $changes
}

proc restitch_scan_by_leaf {} {
  set block [ord::get_db_block]
  set before 0
  set after 0
  set freed {}
  foreach bterm [lsort -command compare_names [$block getBTerms]] {
    if {![regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
      continue
    }

    # the chain from scan_out back to scan_in, cut at the lockup latches
    set runs {}
    set run {}
    set inst [scan_driver [$bterm getNet]]
    while {$inst != ""} {
      set master [[$inst getMaster] getName]
      if {[regexp {^DLL} $master]} {
        lappend runs $run
        set run {}
        set inst [scan_driver [[$inst findITerm D] getNet]]
      } elseif {[regexp {^SDF} $master]} {
        set run [linsert $run 0 $inst]
        set inst [scan_driver [[$inst findITerm SI] getNet]]
      } else {
        break
      }
    }
    lappend runs $run

    foreach run $runs {
      incr before [leaf_changes $run]
      if {[llength $run] > 3} {
        lappend freed {*}[restitch_run $run]
      }
    }
  }

  # changes counted again on the new chains
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
      continue
    }
    set previous ""
    set inst [scan_driver [$bterm getNet]]
    while {$inst != "" && [regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} {
      set latch [regexp {^DLL} [[$inst getMaster] getName]]
      if {!$latch && $previous != "" && [leaf_of $inst] != [leaf_of $previous]} {
        incr after
      }
      set previous [expr {$latch ? "" : $inst}]
      set inst [scan_driver [[$inst findITerm [expr {$latch ? "D" : "SI"}]] getNet]]
    }
  }
  set removed [remove_unloaded_buffers $freed]
  puts "scan: leaf changes along the chains $before before and $after after stitching by leaf, $removed buffers removed"
}
