source flow/common.tcl
source flow/obstructions.tcl

set corner $::env(CORNERS)
set views $build/views
file mkdir $views

# Views are written without input drivers: write_timing_model would add the
# clock port's driver into every arc.
set ::timing_view 1
set routed [expr {$::env(ABSTRACT_SOURCE) eq "6_final"}]
if {$routed} {
  set ::clock_tree_built 1
}
load_checkpoint $::env(ABSTRACT_SOURCE)
if {$routed} {
  read_spef $build/6_final_$corner.spef
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Rectangles that cover the die on LAYER but a window over each of its pins,
# from the south edge to a spacing past the highest pin and a spacing wide on
# each side; WINDOWS holds each layer's pins as {left right top}.
proc south_edge_cover {width height windows layer} {
  set rects {}
  if {[dict exists $windows $layer]} {
    set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
    set pins [lsort -integer -index 0 [dict get $windows $layer]]
    set top [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] + $space}]
    lappend rects [list 0 $top $width $height]
    set from 0
    foreach pin $pins {
      lassign $pin left right
      if {$left - $space > $from} {
        lappend rects [list $from 0 [expr {$left - $space}] $top]
      }
      set from [expr {$right + $space}]
    }
    if {$from < $width} {
      lappend rects [list $from 0 $width $top]
    }
  } else {
    lappend rects [list 0 0 $width $height]
  }
  return $rects
}

# The abstract and the hand-off set come with the slow session.
if {$corner eq "slow"} {
  # ABSTRACT
  # The obstructions cover the whole block on every layer that it uses, with
  # a window over each signal pin on the pin's own layer, a spacing wide on
  # each side, so that the top reaches a pin only in its own layer from the
  # die edge. Cutting the cover back along the edge, as before, let the top's
  # wires touch the partition's own wires there (sign-off LVS, run r7).
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set windows [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] != [$die yMin]} {
          utl::error FLW 40 "pin [$bterm getName] is not on the south edge; the abstract's windows assume it"
        }
        dict lappend windows [[$box getTechLayer] getName] [list [$box xMin] [$box xMax] [$box yMax]]
      }
    }
  }
  replace_obstructions $views/$level.lef $level [list south_edge_cover $width $height $windows]

  # NETLIST, PARASITICS AND CONSTRAINTS
  # The hand-off set beside the abstract, from the routed partition only. The
  # constraints are written in function mode, as sign-off reads them.
  if {$routed} {
    file copy -force $build/6_final.v $views/$level.v
    foreach view_corner {slow typ fast} {
      file copy -force $build/6_final_$view_corner.spef $views/${level}_$view_corner.spef
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    write_sdc -no_timestamp $views/$level.sdc
  }
}
