read_db $::env(CASE_DIR)/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Taller die of the same width, width over height 1.2
set height [expr {round([$die dx] / 1.2)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
write_db $::env(CASE_DIR)/3_place.odb
