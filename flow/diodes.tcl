# ANTENNA DIODES AT PARTITION EDGES
# A hardened block's abstract carries no antenna figures, so neither level
# sees the gates on the far side of the edge. The kit's notes call for an
# sg13g2_antennanp beside each input of the block, and at the top beside each
# gate that a block drives. Diodes are placed at their pin or gate and
# legalized afterwards, except at pins on the south edge (below).
proc diode_at {block master net x y index} {
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  set inst [odb::dbInst_create $block $master "edge_diode_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# A partition's input diode protects the gates behind the pin only from the
# metal that joins it to them on, and the top's wire reaches the pin on the
# pin's own metal. Legalized among the cells at the pins, 28 of the 70
# diodes on Metal2 pins were joined above their gate's metal (strict antenna
# deck). A pin on the south edge gets its diode fixed in the first or second
# row under the pin, and the cells there make way. Returns 0 when neither row
# has room.
proc diode_under_pin {block master net box taken_name index} {
  upvar $taken_name taken
  set width [$master getWidth]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[[$master findMTerm A] getBBox] xCenter]}]
  set rows [$block getRows]
  set levels [lsort -unique -integer [lmap row $rows {[$row getBBox] yMin}]]
  foreach level [lrange $levels 0 1] {
    foreach row $rows {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set left [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
      if {[$row_box yMin] != $level || $left < [$row_box xMin] || $left + $width > [$row_box xMax]} {
        continue
      }
      set free 1
      foreach span [expr {[dict exists $taken $level] ? [dict get $taken $level] : {}}] {
        if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} {
          set free 0
        }
      }
      if {!$free} {
        continue
      }
      dict lappend taken $level [list $left [expr {$left + $width}]]
      set inst [odb::dbInst_create $block $master "edge_diode_$index"]
      $inst setOrient [$row getOrient]
      $inst setLocation $left $level
      $inst setPlacementStatus FIRM
      [$inst findITerm A] connect $net
      return 1
    }
  }
  return 0
}

proc add_boundary_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set die [$block getDieArea]
  set count 0
  # Partition: every signal input pin.
  set taken [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] != [$die yMin]} {
      diode_at $block $master $net [$box xMin] [$box yMin] $count
    } elseif {![diode_under_pin $block $master $net $box taken $count]} {
      utl::error FLW 11 "no room for the antenna diode of pin [$bterm getName] in the two rows beside it"
    }
    incr count
  }
  # Top: every standard-cell gate on a net that a block's output drives.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set sink_inst [$sink getInst]
        if {![$sink isInputSignal] || [[$sink_inst getMaster] isBlock]} {
          continue
        }
        lassign [$sink_inst getLocation] x y
        diode_at $block $master $net $x $y $count
        incr count
      }
    }
  }
  utl::info FLW 10 "$count antenna diodes at block edges"
  return $count
}
