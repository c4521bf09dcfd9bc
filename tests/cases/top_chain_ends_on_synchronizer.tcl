read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]
set stage ""
foreach inst [$block getInsts] {
  if {[string match *status_req_sync*meta* [$inst getName]]} { set stage $inst }
}
if {$stage eq ""} { error "no first stage of the status request synchronizer" }

# The first stage leaves its place in chain 19 and becomes its last flop
set scan_input [$stage findITerm SCD]
set previous [$scan_input getNet]
set output [[$stage findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    $iterm connect $previous
  }
}
set port [$block findBTerm {scan_out[19]}]
set end [$port getNet]
$scan_input disconnect
$scan_input connect $end
$port disconnect
$port connect $output
write_db $::env(CASE_DIR)/3_place.odb
