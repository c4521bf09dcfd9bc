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

# RAIL VIAS
# Beside an SRAM grid, the power grid leaves some crossings of a rail and a
# first-layer strap without their via stack, though cells stand in the row:
# at the top, the middle gap's one row had no VDD via from the west edge to
# the column, and sign-off read 1.56 % of static drop there in run r12 (the
# limit is 1.5 %). With PDN_RAIL_VIAS set, each such crossing on a row's edge
# gets a copy of a stack that the grid placed on the same net.
proc add_rail_vias {} {
  set block [ord::get_db_block]
  set strap_layer [lindex $::env(PDN_STRAPS) 0]
  set added 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    set vias [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
            dict set vias [join [$box getViaXY]] 1
          }
        } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        } elseif {[[$box getTechLayer] getName] eq $strap_layer && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    # A stack that the grid placed, as offsets from its Metal1 via.
    set template {}
    foreach swire [$net getSWires] {
      if {[llength $template] > 0} { break }
      foreach box [$swire getWires] {
        if {[llength $template] > 0} { break }
        if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getBottomLayer] getName] ne "Metal1"} { continue }
        lassign [$box getViaXY] x0 y0
        foreach part [$swire getWires] {
          set cx [expr {([$part xMin] + [$part xMax]) / 2}]
          set cy [expr {([$part yMin] + [$part yMax]) / 2}]
          if {abs($cx - $x0) > 100 || abs($cy - $y0) > 1000} { continue }
          if {[$part isVia]} {
            lassign [$part getViaXY] x y
            if {$x != $x0 || $y != $y0} { continue }
            lappend template [list via [$part getBlockVia] [$part getWireShapeType]]
          } elseif {[[$part getTechLayer] getName] ni [list Metal1 $strap_layer]} {
            lappend template [list wire [$part getTechLayer] [$part getWireShapeType] \
              [expr {[$part xMin] - $x0}] [expr {[$part yMin] - $y0}] [expr {[$part xMax] - $x0}] [expr {[$part yMax] - $y0}]]
          }
        }
        set template_swire $swire
      }
    }
    if {[llength $template] == 0} {
      utl::error FLW 43 "no via stack on $net_name to copy"
    }
    set edges [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend edges [$box yMin] [list [$box xMin] [$box xMax]]
      dict lappend edges [$box yMax] [list [$box xMin] [$box xMax]]
    }
    foreach rail $rails {
      lassign $rail y rail_left rail_right
      if {![dict exists $edges $y]} { continue }
      foreach strap $straps {
        lassign $strap x left right bottom top
        if {$left < $rail_left || $right > $rail_right || $y < $bottom || $y > $top || [dict exists $vias "$x $y"]} { continue }
        set in_row 0
        foreach span [dict get $edges $y] {
          if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} { set in_row 1 }
        }
        if {!$in_row} { continue }
        foreach part $template {
          if {[lindex $part 0] eq "via"} {
            odb::dbSBox_create $template_swire [lindex $part 1] $x $y [lindex $part 2]
          } else {
            lassign $part - layer type x1 y1 x2 y2
            odb::dbSBox_create $template_swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $type
          }
        }
        dict set vias "$x $y" 1
        incr added
      }
    }
  }
  utl::info FLW 44 "$added via stacks added on rails"
}
if {[info exists ::env(PDN_RAIL_VIAS)] && $::env(PDN_RAIL_VIAS)} {
  add_rail_vias
}

# Standard cells are not placed yet: only fixed instances must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}

save_checkpoint 2_2_pdn
