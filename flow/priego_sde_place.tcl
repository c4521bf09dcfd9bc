set block [ord::get_db_block]

# BANK CHANNELS
# Each facing pair of banks has its channel between them; west of the top
# column nothing else is placeable. A channel is its y range and the column's
# west edge.
set bank_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(FLOORPLAN_BANKS) [$inst getName]]} {
    lappend bank_edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
set bank_edges [lsort -integer $bank_edges]
if {[llength $bank_edges] != 16} {
  utl::error FLW 20 "[expr {[llength $bank_edges] / 2}] banks found, 8 expected"
}
set bank_box [[lindex [find_macros $::env(FLOORPLAN_BANKS) 8] 0] getBBox]
set bank_east [expr {[$bank_box xMax] + [ord::microns_to_dbu $::env(FLOORPLAN_HALO)]}]
set channels {}
for {set index 1} {$index < 16} {incr index 4} {
  lappend channels [list [lindex $bank_edges $index] [lindex $bank_edges [expr {$index + 1}]]]
}

# The channel that a point west of the column lies in, or -1.
proc channel_of {x y} {
  global channels bank_east
  if {$x >= $bank_east} {
    return -1
  }
  set index 0
  foreach channel $channels {
    lassign $channel bottom top
    if {$y >= $bottom && $y <= $top} {
      return $index
    }
    incr index
  }
  return -1
}

# A bank's pins lie on its edge toward the channel.
proc iterm_channel {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  } else {
    lassign [$inst getLocation] x y
  }
  return [channel_of $x $y]
}

# CHANNEL FEEDS
# A net with pins in more than one channel gets a buffer for each channel at
# the column's edge, so that the net runs along the column and enters each
# channel from the east. Clock nets are left to the tree.
set feeds 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set driver_channel -1
  set groups [dict create]
  set clocked 0
  foreach iterm [$net getITerms] {
    set channel [iterm_channel $iterm]
    if {[$iterm isOutputSignal]} {
      set driver_channel $channel
      if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        set clocked 1
      }
    } elseif {[$iterm isInputSignal] && $channel >= 0} {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK A_CLK}} {
        set clocked 1
      }
      dict lappend groups $channel "[[$iterm getInst] getName]/$pin"
    }
  }
  if {$clocked || $driver_channel >= 0 && [dict size $groups] == 1 && [dict exists $groups $driver_channel]} {
    continue
  }
  if {[dict size $groups] < 2 && $driver_channel < 0} {
    continue
  }
  dict for {channel pins} $groups {
    if {$channel == $driver_channel} {
      continue
    }
    lassign [lindex $channels $channel] bottom top
    set location [list [ord::dbu_to_microns [expr {$bank_east + 400}]] [ord::dbu_to_microns [expr {($bottom + $top) / 2}]]]
    insert_buffer -net [$net getName] -load_pins [lmap pin $pins {sta::find_pin $pin}] -buffer_cell sg13g2_buf_4 \
      -location $location -buffer_name channel_feed_$feeds -net_name channel_feed_net_$feeds
    incr feeds
  }
}
utl::info FLW 21 "$feeds channel feed buffers"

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
