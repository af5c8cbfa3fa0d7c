# The first macro is turned half a turn about its centre, so that its pins
# face away from the logic.
read_db $::env(DATABASE)
set block [ord::get_db_block]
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
write_db $::env(BAD_DATABASE)
