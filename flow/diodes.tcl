# ANTENNA DIODES AT PARTITION EDGES
# A hardened block's abstract carries no antenna figures, so neither level
# sees the gates on the far side of the edge. The kit's notes call for an
# sg13g2_antennanp beside each input of the block, and at the top beside each
# gate that a block drives. The diodes are placed at their pin or gate and
# legalized afterwards.
proc diode_at {block master net x y index} {
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  set inst [odb::dbInst_create $block $master "edge_diode_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc add_boundary_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  # Partition: every signal input pin.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    diode_at $block $master $net [$box xMin] [$box yMin] $count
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
