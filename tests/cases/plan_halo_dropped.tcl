read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]
set store ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *store_b* [$inst getName]]} { set store $inst }
}
if {[$store getHalo] ne "NULL"} { odb::dbBox_destroy [$store getHalo] }

# A row along the store's east side, where the keep-out was
set row [lindex [$block getRows] 0]
set site [$row getSite]
set box [$store getBBox]
set y [expr {[$box yMin] + 10 * [$site getHeight]}]
odb::dbRow_create $block keep_out_row $site [$box xMax] $y R0 HORIZONTAL 40 [$site getWidth]
write_db $::env(CASE_DIR)/3_place.odb
