source flow/common.tcl

read_db $build/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, straps above them, each layer joined to the next.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYERS)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set lower Metal1
foreach {layer width pitch} $::env(PDN_STRAPS) {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
    -spacing [expr {$pitch / 2 - $width}]
  add_pdn_connect -grid core -layers [list $lower $layer]
  set lower $layer
}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Metal5 stripes cross them and
# meet the first strap layer above.
set block [ord::get_db_block]
set srams {}
set blocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    lappend srams $master
  } elseif {[lsearch -exact $::env(BLOCKS) $master] >= 0} {
    lappend blocks $master
  }
}
set first_strap [lindex $::env(PDN_STRAPS) 0]
if {[llength $srams] > 0} {
  lassign $::env(PDN_SRAM_STRIPES) layer width pitch
  define_pdn_grid -macro -name sram -cells [lsort -unique $srams] -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
    -spacing [expr {$pitch / 2 - $width}]
  add_pdn_connect -grid sram -layers [list Metal4 $layer]
  add_pdn_connect -grid sram -layers [list $layer $first_strap]
}

# BLOCK GRID
# A hardened block brings its own grid with pins on its top strap layer. The
# top's upper straps cross it and drop onto those pins.
if {[llength $blocks] > 0} {
  define_pdn_grid -macro -name block -cells [lsort -unique $blocks] -voltage_domains CORE -grid_over_boundary
  add_pdn_connect -grid block -layers $::env(PDN_BLOCK_CONNECT)
}

pdngen

# Standard cells are not placed yet: only fixed instances must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}

save_checkpoint 2_2_pdn
