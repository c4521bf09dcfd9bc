read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]
set store ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *store_a* [$inst getName]]} { set store $inst }
}
set area [$store getBBox]

# Metal5 stripes and every via over store A
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire xMax] < [$area xMin] || [$wire xMin] > [$area xMax] || [$wire yMax] < [$area yMin] || [$wire yMin] > [$area yMax]} continue
    if {[$wire isVia] || [[$wire getTechLayer] getName] eq "Metal5"} { odb::dbSBox_destroy $wire }
  }
}
write_db $::env(CASE_DIR)/3_place.odb
