source flow/common.tcl

read_libraries
read_physical
read_verilog $build/1_synth.v
link_design $level
read_constraints

# DIE AND CORE
set die_width $::env(FLOORPLAN_DIE_WIDTH)
set die_height $::env(FLOORPLAN_DIE_HEIGHT)
lassign $::env(FLOORPLAN_CORE_MARGIN) margin_x margin_y
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# ROUTING TRACKS
# Signal tracks on the cells' grid: 0.48 um sites across, 0.42 um (a ninth of
# a row) up. The kit's own pitches miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NETLIST CLEANUP
# Buffers left by mapping are removed, so repair_design buffers on placed wires.
remove_buffers
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# CELL AREA
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}
set synthesized_area [standard_cell_area]

# MACROS, BLOCKAGES AND PINS
source flow/${level}_floorplan.tcl
cut_rows -halo_width_x $::env(FLOORPLAN_HALO) -halo_width_y $::env(FLOORPLAN_HALO)

# SCAN FLOPS
# Before the power grid: scan_replace fails on a database that has one.
scan_replace

# UTILIZATION
set block [ord::get_db_block]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set scan_area [standard_cell_area]
set report [open $reports/floorplan_utilization.txt w]
puts $report [format "die                %.2f x %.2f um" $die_width $die_height]
puts $report [format "macros             %.0f um2" $macro_area]
puts $report [format "rows               %.0f um2 (core less macros and halos)" $row_area]
puts $report [format "synthesized cells  %.0f um2 (no buffers), %.1f %% of rows" $synthesized_area [expr {100.0 * $synthesized_area / $row_area}]]
puts $report [format "with scan flops    %.0f um2, %.1f %% of rows" $scan_area [expr {100.0 * $scan_area / $row_area}]]
close $report

save_checkpoint 2_1_floorplan
