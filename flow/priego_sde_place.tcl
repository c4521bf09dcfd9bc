source flow/priego_sde_legalize.tcl

# BAND BUFFER CELLS
# The channels inside the pairs belong to the band buffer. Each cell that
# serves one bank pin is set beside it: the tie cells of its test and mask
# inputs and the capture flop of each data output, each in the rows nearest
# its bank, and the pair multiplexer that takes both banks' capture flops of
# a bit midway between them. Every other cell that the global placer left in
# a channel moves to the column's edge at its height. Legalization then moves
# them by a few sites. (Soft keep-outs over the channels made the global
# placer diverge.)
set row_height [ord::microns_to_dbu 3.78]
set halo [ord::microns_to_dbu $::env(FLOORPLAN_HALO)]
set set_cells 0
set middles [dict create]
set set_in_channel [dict create]
foreach bank [find_macros $::env(FLOORPLAN_BANKS) 8] {
  set channel [iterm_channel [$bank findITerm A_CLK]]
  lassign [lindex $channels $channel] bottom top
  # Rows counted from the bank's edge into the channel.
  if {[$bank getOrient] eq "R0"} {
    set row_y [list [expr {$top - $halo - $row_height}] [expr {$top - $halo - 2 * $row_height}]]
  } else {
    set row_y [list [expr {$bottom + $halo}] [expr {$bottom + $halo + $row_height}]]
  }
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]]
            && [llength [$net getITerms]] == 2} {
          $inst setLocation $x [lindex $row_y 0]
          dict set set_in_channel $inst 1
          incr set_cells
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        set flop [$other getInst]
        if {![$other isInputSignal] || [$flop findITerm Q] eq "NULL"} {
          continue
        }
        $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] [lindex $row_y 1]
        dict set set_in_channel $flop 1
        incr set_cells
        foreach load [[[$flop findITerm Q] getNet] getITerms] {
          set inst [$load getInst]
          if {[$load isInputSignal] && [$inst findITerm Q] eq "NULL" && ![[$inst getMaster] isBlock]} {
            dict lappend middles [$inst getName] $x
            dict set middle_y [$inst getName] [expr {($bottom + $top) / 2}]
          }
        }
      }
    }
  }
}
dict for {name xs} $middles {
  set inst [$block findInst $name]
  $inst setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] [dict get $middle_y $name]
  dict set set_in_channel $inst 1
  incr set_cells
}
utl::info FLW 24 "$set_cells band buffer cells set beside their bank pins"

lassign [fence_channel_cells $set_in_channel] fenced moved
utl::info FLW 25 "$fenced cells fenced in the channels, $moved other cells moved from west of the column to its edge"

# The rest of the placement step legalizes with the cells that repair puts in
# the channels fenced too.
rename detailed_placement detailed_placement_unfenced
proc detailed_placement {args} {
  fence_channel_cells
  detailed_placement_unfenced {*}$args
}

# CHANNEL FEEDS
# A net that reaches more than one place west of the column gets a buffer for
# each place at the column's edge, so that it runs along the column and enters
# each place from the east. Clock nets are left to the tree.
mend_channel_nets

# SCAN ORDER IN THE CHANNELS
# A chain sweeps each channel west along its lower half and back east along
# its upper half, so that it leaves every channel at the column.
proc scan_order_key {inst} {
  global channels
  lassign [$inst getLocation] x y
  set channel [channel_of $x $y]
  if {$channel < 0} {
    return ""
  }
  lassign [lindex $channels $channel] bottom top
  set half [expr {$y * 2 > $bottom + $top}]
  return [list [expr {2 * $channel + $half}] [expr {$half ? $x : -$x}]]
}

