read_db $::env(DATABASE)
set block [ord::get_db_block]

switch $::env(CASE) {
  turned_macro {
    # The first macro is turned half a turn about its centre, so that its
    # pins face away from the logic.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        break
      }
    }
    set turned [dict get {R0 R180 R180 R0 MY MX MX MY} [$inst getOrient]]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient $turned
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to $turned"
  }
  moved_scan_input {
    # The scan input of the first flop by name, in a chain, moves to the
    # output of the first other flop, so one chain breaks and another forks.
    set names {}
    foreach inst [$block getInsts] {
      if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
      }
    }
    set flops [lmap name [lsort $names] {$block findInst $name}]
    foreach inst $flops {
      set driver [[[$inst findITerm SI] getNet] getFirstOutput]
      if {$driver != "NULL" && [regexp {^SDF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
    }
    foreach other $flops {
      if {$other != $inst && $other != [$driver getInst]} {
        break
      }
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$other findITerm QN] getNet]
    puts "moved SI of [$inst getName] from [[$driver getInst] getName] to [$other getName]"
  }
  default {
    puts "no case $::env(CASE)"
    exit 1
  }
}

write_db $::env(BAD_DATABASE)
