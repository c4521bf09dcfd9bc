# BANK GEOMETRY
# The band buffer's banks as the floorplan set them, in database units.
# Sourced by the floorplan once the banks stand, and by the top's
# legalization.
set bank_edges {}
set bank_east 0
foreach inst [find_macros $::env(FLOORPLAN_BANKS) 8] {
  set box [$inst getBBox]
  lappend bank_edges [$box yMin] [$box yMax]
  set bank_east [expr {max($bank_east, [$box xMax])}]
}
set bank_edges [lsort -integer $bank_edges]

# East of the banks' edge every layer is free, so a pin there counts as in
# the column. Cells moved or added for the column go 10 um inside its west
# edge (the banks' halo), since legalization moves them by a few sites and a
# cell legalized back west of the banks' edge would be mended again (run r7:
# chains of up to five feed buffers, one of them on a bank clock).
set column_west [expr {$bank_east + [ord::microns_to_dbu $::env(FLOORPLAN_HALO)]}]
set column_edge [expr {$column_west + [ord::microns_to_dbu 10]}]

# Places 0 to 3 are the pairs' channels from south to north, place 4 the
# middle gap.
set channels {}
foreach index {1 5 9 13 7} {
  lappend channels [list [lindex $bank_edges $index] [lindex $bank_edges [expr {$index + 1}]]]
}
