read_db $::env(CASE_DIR)/3_place.odb
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { odb::dbSBox_destroy $wire }
    }
  }
}
write_db $::env(CASE_DIR)/3_place.odb
