read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]
set core_clock [[$block findBTerm clk] getNet]
set fabric_clock [[$block findBTerm hclk] getNet]

# A scan flop of the core clock moves to the fabric clock and stays on its chain
set moved ""
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
    set moved $iterm
    break
  }
}
if {$moved eq ""} { error "no scan flop on the core clock net" }
$moved disconnect
$moved connect $fabric_clock
write_db $::env(CASE_DIR)/3_place.odb
