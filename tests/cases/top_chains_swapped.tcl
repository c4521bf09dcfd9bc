read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]
set first [$block findBTerm {scan_in[0]}]
set second [$block findBTerm {scan_in[4]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_db $::env(CASE_DIR)/3_place.odb
