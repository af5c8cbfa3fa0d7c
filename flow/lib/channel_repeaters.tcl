# Repeaters at the mouths of the channels between partitions.
#
# A net from a register in a strip to partitions on both sides of another
# partition is drawn by the global router as one Steiner tree, whose trunk
# runs at the height of the pins straight over the partition in between,
# where no horizontal layer is free. Each such net gets a repeater for each
# group of partitions that it reaches, placed in the strip at the mouth of
# the group's channel, so that every trunk stays in the strip and each
# channel is entered once.
#
# groups: a list of {name partitions}; a group's channel is the gap between
# its partitions, or beside its partition when it has one.

proc channel_repeater_site {partitions driver_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left {}
  set right {}
  set bottom {}
  set top {}
  foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    lappend left [$box xMin]
    lappend right [$box xMax]
    lappend bottom [$box yMin]
    lappend top [$box yMax]
  }
  set left [lsort -integer $left]
  set right [lsort -integer $right]
  if {[llength $partitions] > 1} {
    # the gap between the first partition's east edge and the second's west
    set x [expr {([lindex $right 0] + [lindex $left end]) / 2.0}]
  } else {
    set x [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
  }
  set low [tcl::mathfunc::min {*}$bottom]
  set high [tcl::mathfunc::max {*}$top]
  if {$driver_y < $low} {
    set y [expr {([$core yMin] + $low) / 2.0}]
  } elseif {$driver_y > $high} {
    set y [expr {($high + [$core yMax]) / 2.0}]
  } else {
    return {}
  }
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc insert_channel_repeaters {groups cell report} {
  set block [ord::get_db_block]
  set group_of [dict create]
  foreach {name partitions} $groups {
    foreach partition $partitions {
      dict set group_of $partition $name
    }
  }
  set count 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] != "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set loads [dict create]
    set others 0
    foreach iterm [$net getITerms] {
      if {$iterm == $driver || ![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[dict exists $group_of $name]} {
        dict lappend loads [dict get $group_of $name] $iterm
      } else {
        incr others
      }
    }
    if {[dict size $loads] + ($others > 0 || [llength [$net getBTerms]] > 0 ? 1 : 0) < 2} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set inserted 0
    foreach {name iterms} $loads {
      set site [channel_repeater_site [dict get $groups $name] $driver_y]
      if {$site == {}} {
        continue
      }
      set pins {}
      foreach iterm $iterms {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      incr count
      insert_buffer -buffer_cell $cell -load_pins $pins -location $site \
        -buffer_name chrep_${count} -net_name chrep_${count}_net
      set inserted 1
    }
    incr nets $inserted
  }
  set out [open $report w]
  puts $out "channel repeaters: $count on $nets nets"
  close $out
  puts "channel repeaters: $count on $nets nets"
}
