read_db $::env(CASE_DIR)/3_place.odb
set store ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *store_a* [$inst getName]]} { set store $inst }
}
$store setPlacementStatus PLACED
lassign [$store getLocation] x y
$store setLocation [expr {$x + 2}] $y
write_db $::env(CASE_DIR)/3_place.odb
