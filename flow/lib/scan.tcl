# scan_replace crashes on this kit, so the flops are swapped by hand. Each
# instance keeps its name, place and region. SE goes to the block's scan
# enable, and SI to the flop's own output until the chains are stitched by
# location.
proc replace_scan_flops {scan_enable excluded_prefixes} {
  global scan_twins report_dir
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net == "NULL"} {
    fail "no net $scan_enable for the scan enable"
  }

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
      continue
    }
    set name [$inst getName]
    if {[excluded_from_scan $name $excluded_prefixes]} {
      lappend kept $name
      continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $connections QN]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    if {$group != "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }

  set out [open $report_dir/scan.txt w]
  puts $out "scan flops swapped: $swapped"
  puts $out "flops left out of the chains: [llength $kept]"
  foreach name [lsort $kept] {
    puts $out "  $name"
  }
  close $out
  puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept"
}
