read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] plain_flop]
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
[$flop findITerm D] connect [[$block findBTerm rst_n] getNet]
[$flop findITerm Q] connect [odb::dbNet_create $block plain_flop_q]
set core [$block getCoreArea]
$flop setLocation [$core xMin] [$core yMin]
$flop setPlacementStatus PLACED
write_db $::env(CASE_DIR)/3_place.odb
