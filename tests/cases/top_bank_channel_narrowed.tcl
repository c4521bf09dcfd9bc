read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Bank 5, the lower bank of pair 2, moves one row up into the pair's channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank\D*5\D} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $row_height}]
  }
}
write_db $::env(CASE_DIR)/3_place.odb
