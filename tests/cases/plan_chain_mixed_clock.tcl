read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]
set clock [odb::dbNet_create $block clk_other]
set port [odb::dbBTerm_create $clock clk_other]
$port setIoType INPUT
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $clock
    break
  }
}
write_db $::env(CASE_DIR)/3_place.odb
