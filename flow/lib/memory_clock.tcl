# The tree builder puts the memories on a macro tree of their own, clocked well
# ahead of the flops that load their addresses. Their clock pins are taken off
# before the tree is built and hung on the register tree after it.
proc detach_memory_clocks {} {
  set block [ord::get_db_block]
  set memory_clocks {}
  foreach inst [lsort -command compare_names [$block getInsts]] {
    if {[lsearch -exact [used_memories] [[$inst getMaster] getName]] < 0} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend memory_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
  return $memory_clocks
}

# Each memory joins the nearest leaf net of its own clock that clocks
# registers. A leaf that drives clock gates alone sits ahead of the delay
# buffers that the tree puts in front of the registers (sign-off run S11 of
# the top, read flat: each bank's u_line_high memory, hung on such a leaf of
# the bank's main tree, was clocked 110 to 130 ps ahead of its registers at SS).
# The nearest leaf of any kind serves only where no leaf clocks a register.
proc leaf_is_register_pin {iterm} {
  return [regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]
}

proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] == "A"} {
        # dummy loads of the tree drive no net
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend pending $output
        }
      } else {
        incr sinks
        incr registers [leaf_is_register_pin $iterm]
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

proc attach_memory_clocks {memory_clocks} {
  foreach {iterm root} $memory_clocks {
    lassign [$iterm getAvgXY] found x y
    set best [dict create]
    foreach leaf [leaf_nets $root] {
      lassign $leaf net registers
      set driver [$net getFirstOutput]
      if {$driver == "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      set kind [expr {$registers > 0 ? "registers" : "any"}]
      foreach key [lsort -unique [list $kind any]] {
        if {![dict exists $best $key] || $distance < [lindex [dict get $best $key] 1]} {
          dict set best $key [list $net $distance]
        }
      }
    }
    if {![dict exists $best any]} {
      fail "no leaf clock net for [[$iterm getInst] getName]"
    }
    set kind [expr {[dict exists $best registers] ? "registers" : "any"}]
    lassign [dict get $best $kind] net distance
    $iterm connect $net
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "memory %s clocked from %s, a leaf of %s, %.1f um away (nearest leaf %s, %.1f um)" \
      [[$iterm getInst] getName] [$net getName] $kind [expr {double($distance) / $dbu}] \
      [[lindex [dict get $best any] 0] getName] [expr {double([lindex [dict get $best any] 1]) / $dbu}]]
  }
}
