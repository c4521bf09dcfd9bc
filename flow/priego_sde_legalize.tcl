# BANK COLUMN PLACES
# The banks leave no vertical layer free, and the global router searches only
# near a net's own pins. West of the top column, cells stand in the channels
# inside the four pairs and in the middle gap, and a net may reach only one
# of these places besides the column, or it is routed over a bank.
# Sourced by the placement, clock tree and global route steps of the top.

set block [ord::get_db_block]
set bank_edges {}
foreach inst [find_macros $::env(FLOORPLAN_BANKS) 8] {
  lappend bank_edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
set bank_edges [lsort -integer $bank_edges]
set bank_box [[lindex [find_macros $::env(FLOORPLAN_BANKS) 8] 0] getBBox]
# East of the banks' edge every layer is free, so a pin there counts as in
# the column. Cells moved or added for the column go 10 um inside its west
# edge (the banks' halo), since legalization moves them by a few sites and a
# cell legalized back west of the banks' edge would be mended again (run r7:
# chains of up to five feed buffers, one of them on a bank clock).
set bank_east [$bank_box xMax]
set column_west [expr {$bank_east + [ord::microns_to_dbu $::env(FLOORPLAN_HALO)]}]
set column_edge [expr {$column_west + [ord::microns_to_dbu 10]}]
# Places 0 to 3 are the pairs' channels from south to north, place 4 the
# middle gap.
set channels {}
foreach index {1 5 9 13 7} {
  lappend channels [list [lindex $bank_edges $index] [lindex $bank_edges [expr {$index + 1}]]]
}

# The place that a point lies in: -1 in the column or east of it, -2 west of
# the column outside every place.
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
  return -2
}

# A bank's pins lie on its edge toward the channel.
proc iterm_channel {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  } else {
    lassign [$inst getLocation] x y
  }
  return [channel_of $x $y]
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Feed buffers take the first free number.
set channel_feeds 0

# Every net that joins two places west of the column is mended: a buffer or
# inverter that drives it from the west moves to the column's edge, and
# otherwise each place that the driver is not in gets a buffer of its own at
# the column's edge. Moves can make the driver's input net join two places, so
# this repeats until no net does. Clock nets are left alone unless asked for,
# since before the tree the tree builder replaces them. Returns the number of
# changes; the caller legalizes.
proc mend_channel_nets {{clocks 0}} {
  global block channels column_edge
  set edge_x $column_edge
  set changes 0
  for {set round 0} {$round < 20} {incr round} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [llength [$net getITerms]] < 2} {
        continue
      }
      set driver ""
      set driver_place -1
      set groups [dict create]
      set clocked [expr {[$net getSigType] eq "CLOCK"}]
      foreach iterm [$net getITerms] {
        set place [iterm_channel $iterm]
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          set driver_place $place
        } elseif {[$iterm isInputSignal]} {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK}} {
            set clocked 1
          }
          if {$place != -1} {
            dict lappend groups $place $iterm
          }
        }
      }
      if {$clocked && !$clocks} {
        continue
      }
      set places [dict keys $groups]
      if {$driver_place != -1 && $driver_place ni $places} {
        lappend places $driver_place
      }
      if {[llength $places] < 2} {
        continue
      }
      set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
      if {$driver_inst ne "" && $driver_place != -1 && [is_buffer $driver_inst] && ![$driver_inst isFixed]} {
        lassign [$driver_inst getLocation] x y
        if {[$driver_inst getGroup] ne "NULL"} {
          [$driver_inst getGroup] removeInst $driver_inst
        }
        $driver_inst setLocation $edge_x $y
        incr changed
        continue
      }
      set master [expr {$clocked ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      dict for {place iterms} $groups {
        if {$place == $driver_place} {
          continue
        }
        set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
        set y [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]
        set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        while {[$block findInst channel_feed_$::channel_feeds] ne "NULL"} {
          incr ::channel_feeds
        }
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $master \
          -location [list [ord::dbu_to_microns $edge_x] [ord::dbu_to_microns $y]] \
          -buffer_name channel_feed_$::channel_feeds -net_name channel_feed_net_$::channel_feeds
        incr ::channel_feeds
        incr changed
      }
    }
    incr changes $changed
    if {$changed == 0} {
      utl::info FLW 22 "$changes changes to nets that joined places west of the column"
      return $changes
    }
  }
  utl::error FLW 23 "nets still join places west of the column after 20 rounds"
}

# CHANNEL FENCES
# The fences serve placement, where the cells of other units must leave the
# channels. Later steps drop them: repair legalizes the buffers that it puts
# along long wires itself, and the legalizer kept every cell outside a group
# out of the fenced rows, so that 33 buffers in or beside a channel could not
# be placed within reach (run r7).
foreach group [$block getGroups] {
  if {[string match channel_*_cells [$group getName]]} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# At placement each pair's channel is an exclusive region, and its group
# holds the cells that stand in it when a legalization starts: the band
# buffer's cells, set there by the placement step, and the buffers that
# repair puts among them.
proc channel_group {index} {
  global block channels column_west
  set name channel_${index}_cells
  set group [$block findGroup $name]
  if {$group ne "NULL"} {
    return $group
  }
  lassign [lindex $channels $index] bottom top
  set region [odb::dbRegion_create $block channel_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [[$block getDieArea] xMin] $bottom $column_west $top
  return [odb::dbGroup_create $region $name]
}

# The middle gap is one row between the halos and carries the west pins'
# wires to the column: a cell there, such as a port buffer, moves to the
# column's edge, since it could not be legalized within reach of the column
# from the gap's far end.
proc fence_channel_cells {} {
  global block column_edge
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set place [channel_of $x $y]
    if {$place in {0 1 2 3}} {
      [channel_group $place] addInst $inst
      incr count
    } elseif {$place != -1} {
      $inst setLocation $column_edge $y
    }
  }
  return $count
}

# BANK CLOCKS
# Each bank's clock must arrive no later than its capture registers'. The
# tree builder balances the bank's clock pin against every other sink, and
# flat timing found all eight banks 0.14 to 0.51 ns later than their capture
# registers (run r7). Once the tree is built, each bank's clock pin joins the
# net that feeds its capture gate, so that the gate and the capture tree come
# after it; the branch it leaves is removed where nothing else hangs on it.
proc clock_banks_before_capture {} {
  global block
  set joined 0
  foreach bank [find_macros $::env(FLOORPLAN_BANKS) 8] {
    # Names keep the netlist's escaped brackets.
    set gate [$block findInst [string map {.u_bank/u_macro .u_capture_gate/u_cell} [$bank getName]]]
    if {$gate eq "NULL"} {
      utl::error FLW 26 "no capture gate for [$bank getName]"
    }
    set feed [[$gate findITerm CLK] getNet]
    set pin [$bank findITerm A_CLK]
    set old [$pin getNet]
    if {$old eq $feed} {
      continue
    }
    if {[llength [$feed getITerms]] >= 9} {
      utl::warn FLW 27 "the net that feeds [$gate getName] has [llength [$feed getITerms]] pins; [$bank getName] keeps its branch"
      continue
    }
    $pin disconnect
    $pin connect $feed
    incr joined
    # The branch left behind: buffers that now drive nothing go.
    while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set driver [lindex [$old getITerms] 0]
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || ![is_buffer $inst]} {
        break
      }
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      set old $input
    }
  }
  return $joined
}

# Legalization after the tree and each repair: the bank clocks joined first,
# then every net mended, clock nets too.
proc legalize {} {
  global block
  if {[$block findInst clkbuf_0_clk] ne "NULL"} {
    set joined [clock_banks_before_capture]
    if {$joined} {
      utl::info FLW 28 "$joined bank clocks joined to their capture gates' feeds"
    }
  }
  mend_channel_nets 1
  detailed_placement
}
