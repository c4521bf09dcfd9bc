read_db $::env(CASE_DIR)/3_place.odb
set inst [[ord::get_db_block] findInst u_corr0]
lassign [$inst getLocation] x y

# u_corr0 moves west until the north channel is 40 um
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - [ord::microns_to_dbu 10.24]}] $y
write_db $::env(CASE_DIR)/3_place.odb
