set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# STORES
# Store A lies on the outer edge with its pins down, store B on the spine edge
# mirrored so that its pins face up. Both leave the pin gaps of the spine edge
# free, halos included.
set store_a [find_macros $::env(FLOORPLAN_STORE_A) 1]
set store_b [find_macros $::env(FLOORPLAN_STORE_B) 1]
set store_width [ord::dbu_to_microns [[$store_a getMaster] getWidth]]
set store_height [ord::dbu_to_microns [[$store_a getMaster] getHeight]]
set halo $::env(FLOORPLAN_HALO)
set west_gap $::env(FLOORPLAN_PIN_GAP_WEST)
set east_gap $::env(FLOORPLAN_PIN_GAP_EAST)

set store_x [snap [expr {$die_width - $east_gap - $halo - $store_width}] $core_left $site_width]
if {$store_x - $halo < $west_gap} {
  utl::error FLW 2 "store B leaves [expr {$store_x - $halo}] um for the west pins, $west_gap wanted"
}
set store_a_y [snap [expr {$core_top - $store_height}] $core_bottom $row_height]
place_macro -macro_name [$store_a getName] -location [list $store_x $store_a_y] -orientation R0 -exact
place_macro -macro_name [$store_b getName] -location [list $store_x $core_bottom] -orientation MX -exact
foreach store [list $store_a $store_b] {
  $store setPlacementStatus FIRM
  set_halo $store $halo
}

# PINS
# Every port sits on the spine edge. Inputs and the load request, which goes
# back toward the crossbar, use the west gap; results and status the east gap.
# Buses stay in bit order so that the top can route them straight.
set west_pins {}
set east_pins {}
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
foreach port [lsort -dictionary [dict keys $ports]] {
  set west [expr {[dict get $ports $port] eq "INPUT"}]
  foreach pattern $::env(FLOORPLAN_WEST_OUTPUTS) {
    if {[string match $pattern $port]} {
      set west 1
    }
  }
  if {$west} {
    lappend west_pins $port
  } else {
    lappend east_pins $port
  }
}
place_edge_pins $west_pins bottom 0 [expr {$store_x - $halo}] {Metal2 Metal4}
place_edge_pins $east_pins bottom [expr {$store_x + $store_width + $halo}] $die_width {Metal2 Metal4}
