source flow/common.tcl
source flow/obstructions.tcl

set corner $::env(CORNERS)
set views $build/views
file mkdir $views

# The SDC's input drivers are dropped while it is read, because
# write_timing_model would add the clock ports' driver into every arc. The
# partition's views are written without drivers too.
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
load_checkpoint 6_final
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
read_spef $build/6_final_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Rectangles that cover a die of the given size on LAYER but its windows,
# which WINDOWS holds by layer, as vertical slabs cut at every window edge,
# with equal neighbours merged.
proc cover {width height windows layer} {
  set windows [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
  set cuts [list 0 $width]
  foreach window $windows {
    lappend cuts [lindex $window 0] [lindex $window 2]
  }
  set cuts [lsort -integer -unique $cuts]
  set slabs {}
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set open {}
    foreach window $windows {
      lassign $window window_left bottom window_right top
      if {$window_left <= $left && $window_right >= $right} {
        lappend open [list $bottom $top]
      }
    }
    set spans {}
    set from 0
    foreach span [lsort -integer -index 0 $open] {
      lassign $span bottom top
      if {$bottom > $from} {
        lappend spans [list $from $bottom]
      }
      set from [expr {max($from, $top)}]
    }
    if {$from < $height} {
      lappend spans [list $from $height]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $spans} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $spans]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab left right spans
    foreach span $spans {
      lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rects
}

# The abstract comes with the slow session.
if {$corner eq "slow"} {
  # ABSTRACT
  # As for the partition, the obstructions cover the whole die on every
  # layer that it uses, with a window over each signal pin on the pin's own
  # layer, from the die edge to a spacing past the pin and a spacing wide on
  # each side. The top has pins on three edges, so the cover is cut into
  # slabs rather than along one edge.
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    utl::error FLW 61 "the die does not start at the origin"
  }
  set width [$die xMax]
  set height [$die yMax]
  set windows [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set space [[$box getTechLayer] getSpacing]
        set left [expr {max(0, [$box xMin] - $space)}]
        set bottom [expr {max(0, [$box yMin] - $space)}]
        set right [expr {min($width, [$box xMax] + $space)}]
        set top [expr {min($height, [$box yMax] + $space)}]
        if {[$box xMin] == 0} {
          set left 0
        } elseif {[$box xMax] == $width} {
          set right $width
        } elseif {[$box yMin] == 0} {
          set bottom 0
        } elseif {[$box yMax] == $height} {
          set top $height
        } else {
          utl::error FLW 62 "pin [$bterm getName] is not on the die edge"
        }
        dict lappend windows $layer [list $left $bottom $right $top]
      }
    }
  }

  replace_obstructions $views/$level.lef $level [list cover $width $height $windows]
}
