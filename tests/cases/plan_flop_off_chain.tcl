read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]

# A flop in mid-chain: its scan input comes from a flop, its output feeds one
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
  set previous [$scan_input getNet]
  if {[llength [$previous getBTerms]]} continue
  set next ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
  }
  if {$next ne ""} break
}
$scan_input disconnect
$next disconnect
$next connect $previous
write_db $::env(CASE_DIR)/3_place.odb
