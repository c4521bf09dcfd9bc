# BANK COLUMN PLACES
# The banks leave no vertical layer free, and the global router searches only
# near a net's own pins. West of the top column, cells stand in the channels
# inside the four pairs and in the middle gap, and a net may reach only one
# of these places besides the column, or it is routed over a bank.
# Sourced by the placement, clock tree and global route steps of the top.

source flow/block_views.tcl
source flow/priego_sde_banks.tcl

set block [ord::get_db_block]

# WIRE CAPACITANCE
# On the top's long routes extraction finds more capacitance than the
# estimates from the platform's layer values: on run r8's routed database,
# nets that their global routes put above 50 fF extracted at 1.28 to 1.31
# times that (0.69 to 0.71 times the resistance), and the worst setup slack
# fell from -0.391 ns estimated to -0.774 ns extracted. In the steps that
# source this file (placement, clock tree, global route) the estimates scale
# wire capacitance by ROUTE_WIRE_CAP_SCALE on top of each corner's scale, so
# that repair before routing sees the loads that sign-off sees. No extraction
# is written in these steps.
if {![info exists ::wire_cap_scaled]} {
  dict for {corner scale} $::capacitance_scale {
    dict set ::capacitance_scale $corner [expr {$scale * $::env(ROUTE_WIRE_CAP_SCALE)}]
  }
  set ::wire_cap_scaled 1
  read_wire_rc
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

# Cells in a pair's channel join its group: all of them, or only those in
# the dict KEPT, the others moving to the column's edge at their height. The
# middle gap is one row between the halos and carries the west pins' wires
# to the column: a cell there, such as a port buffer, moves to the column's
# edge too, since it could not be legalized within reach of the column from
# the gap's far end. Returns the numbers fenced and moved.
proc fence_channel_cells {{kept all}} {
  global block column_edge
  set fenced 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set place [channel_of $x $y]
    if {$place in {0 1 2 3} && ($kept eq "all" || [dict exists $kept $inst])} {
      [channel_group $place] addInst $inst
      incr fenced
    } elseif {$place != -1} {
      $inst setLocation $column_edge $y
      incr moved
    }
  }
  return [list $fenced $moved]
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

# CLOCK NET FANOUT
# The kit's fanout limit of 8 binds clock nets too. On the two load crossbar
# gates' nets the tree builder hung its 16 leaf buffers on the root, with no
# branch buffer, the gated region being narrower than CTS_BUF_DISTANCE (runs
# r7 and r8). A clock net with more than 8 sinks has them halved along its
# wider side until each part has 8 or fewer, and each part gets a buffer at
# its centre. Antenna diodes do not count.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_location {iterm} {
  return [[$iterm getInst] getLocation]
}

proc halve_sinks {sinks} {
  if {[llength $sinks] <= 8} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [sink_location $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [sink_location $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [sink_location $a] $axis] - [lindex [sink_location $b] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_sinks [lrange $sorted 0 $half-1]] [halve_sinks [lrange $sorted $half end]]]
}

# A sg13g2_buf_16 named PREFIX_N, on a net named PREFIX_net_N, before the
# clock pins given, at a location in um. N is the first number free.
proc insert_clock_buffer {net pins prefix location} {
  global block
  if {![info exists ::buffer_index($prefix)]} {
    set ::buffer_index($prefix) 0
  }
  while {[$block findInst ${prefix}_$::buffer_index($prefix)] ne "NULL"} {
    incr ::buffer_index($prefix)
  }
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_16 -location $location \
    -buffer_name ${prefix}_$::buffer_index($prefix) -net_name ${prefix}_net_$::buffer_index($prefix)
  incr ::buffer_index($prefix)
}

# A buffer named PREFIX_N before the sinks given, at their centre.
proc buffer_clock_sinks {net sinks {prefix clock_split}} {
  set xs [lmap iterm $sinks {lindex [sink_location $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [sink_location $iterm] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set pins [lmap iterm $sinks {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_clock_buffer $net $pins $prefix [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Whether a delay pass whose buffers are named PREFIX_N is due: once on
# placement estimates after the tree, while none of its buffers exists, and
# once more on the first global routes.
proc delay_pass_due {prefix} {
  global block
  if {[grt::have_routes]} {
    if {[info exists ::routed_pass($prefix)]} {
      return 0
    }
    set ::routed_pass($prefix) 1
    return 1
  }
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      return 0
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  return 1
}

proc split_wide_clock_nets {} {
  global block
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set wide {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && [llength [clock_sinks $net]] > 8} {
        lappend wide $net
      }
    }
    if {$wide eq {}} {
      return $added
    }
    foreach net $wide {
      foreach part [halve_sinks [clock_sinks $net]] {
        buffer_clock_sinks $net $part
        incr added
      }
    }
  }
  utl::error FLW 29 "clock nets with more than 8 sinks remain after 4 rounds"
}

# REGISTERS ON BRANCH NETS
# The tree builder leaves a few registers on a branch net beside the leaf
# buffers that clock their neighbours, so that they are clocked a stage early
# through up to 700 um of wire (run r8: u_dispatch/stage_data[267]_reg, 179 ps
# of clock slew at typ against 150). Each such net gives its registers a
# buffer of their own, as the leaf buffers give their neighbours. A branch
# net is driven by one of the tree's numbered buffers (clkbuf_LEVEL_...) and
# drives others of the tree's buffers; a net whose only other sink is a
# channel feed is a tree's last level, and is left as it is.
proc buffer_branch_registers {} {
  global block
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set buffers 0
    set registers {}
    foreach iterm [clock_sinks $net] {
      set master [[$iterm getInst] getMaster]
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        incr buffers
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* [$master getName]]} {
        lappend registers $iterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$buffers > 0 && $registers ne {} && [regexp {^clkbuf_[0-9]+_} $driver]} {
      buffer_clock_sinks $net $registers
      incr added
    }
  }
  return $added
}

# PORT REGISTERS
# The port budgets count from the registers' mean clock arrival, and the
# registers that take the corner and pixel inputs stand near the west edge,
# where the tree reaches them early: after run r9's tree, 138 of the 148 were
# 0.15 to 0.4 ns ahead of the mean at the slow corner, and run r8's one setup
# miss at sign-off was such a register (u_dispatch/answer_full_reg, 0.37 ns
# early). Once the tree is built, the clock net of each register that an
# input of CTS_PORT_INPUTS reaches gets buffers before its sinks, one for each
# CTS_PORT_DELAY_STEP ns, rounded, by which its port registers lead the mean. The step is one sg13g2_buf_16 with a light load at the slow
# corner (0.10 ns in run r8's sign-off paths). It runs once on placement
# estimates after the tree, and once more on the first global routes: the
# tree's estimates from placement put u_dispatch/answer_full_reg 0.07 ns
# ahead of the mean, its global routes 0.23 ns (run r11). The mean is the one
# that sign-off measures with the slow corner alone; the flow's two-corner
# sessions take a reference register up to 0.33 ns later than it at slow,
# which makes the flow's own input slacks pessimistic by as much.
proc delay_early_port_registers {} {
  global block
  if {![delay_pass_due port_delay]} {
    return 0
  }
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners slow]
  }
  set mean [dict get $means slow]
  set step [expr {$::env(CTS_PORT_DELAY_STEP) * 1e-9}]
  # The registers that the inputs reach, and the lead of each over the mean.
  set leads [dict create]
  foreach path [find_timing_paths -from [get_ports $::env(CTS_PORT_INPUTS)] -path_delay max \
                  -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [sta::sta_to_db_inst [[$path pin] instance]]
    if {![dict exists $arrivals [$inst getName]]} {
      continue
    }
    dict set leads [$inst getName] [expr {$mean - [dict get $arrivals [$inst getName]]}]
  }
  # The clock nets of those registers, with the mean lead of their port registers.
  set nets [dict create]
  dict for {name lead} $leads {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend nets [$net getName] $lead
  }
  set added 0
  dict for {net_name net_leads} $nets {
    set lead [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$net_leads]] / [llength $net_leads]}]
    set count [expr {int(round($lead / $step))}]
    set net [$block findNet $net_name]
    for {set index 0} {$index < $count} {incr index} {
      set sinks [clock_sinks $net]
      buffer_clock_sinks $net $sinks port_delay
      incr added
      # The buffer's output net carries the sinks now.
      set net [[lindex $sinks 0] getNet]
    }
  }
  utl::info FLW 33 "[dict size $leads] port registers on [dict size $nets] clock nets, $added delay buffers"
  return $added
}

# PARTITION CLOCKS
# The tree builder set the partitions' clock pins apart: in run r14 flat
# timing put u_corr1's registers 0.61 ns ahead of the other instances' at the
# slow corner and 0.73 ns ahead of the top's mean, and the port budgets of
# both levels count from the mean. Each partition's clock pin should arrive
# at the top registers' mean less the insertion delay of the partition's
# slow view (the middle of its clock tree paths). A pin that is early by more
# than half a step gets one sg13g2_buf_16 for each CTS_PORT_DELAY_STEP,
# rounded, before it. Like the port registers' delays, this runs on placement
# estimates after the tree and once more on the first global routes.
proc delay_early_partitions {} {
  global block
  if {![delay_pass_due partition_delay]} {
    return 0
  }
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set step [expr {$::env(CTS_PORT_DELAY_STEP) * 1e-9}]
  set added 0
  set report {}
  foreach inst [find_macros $::env(FLOORPLAN_PARTITIONS) 4] {
    set iterm [$inst findITerm clk]
    set pin [sta::find_pin "[$inst getName]/clk"]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    set lead [expr {$mean - [view_insertion [[$inst getMaster] getName] slow] - $arrival}]
    set count [expr {int(round($lead / $step))}]
    lappend report [format "%s %+.3f ns" [$inst getName] [expr {$lead * 1e9}]]
    for {set index 0} {$index < $count} {incr index} {
      lassign [$iterm getAvgXY] found x y
      insert_clock_buffer [$iterm getNet] [list $pin] partition_delay \
        [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr added
    }
  }
  utl::info FLW 37 "partition clock leads [join $report {, }]; $added delay buffers"
  return $added
}

# WEST PORT BUFFERS
# The corner and pixel ports stand on the west edge in the middle gap, about
# 850 um west of the logic in the column. The port buffers went to the logic,
# so that the SoC's repeater drove the whole wire (run r8: 0.33 ns at slow
# into crn_valid's 255 fF, then 0.27 ns for its buffer). Each buffer between
# a signal port west of the column and its logic is set at its pin, in the
# middle gap, and drives the wire itself. Returns the number moved.
proc west_port_buffers_to_pins {} {
  global block column_west
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMax] >= $column_west} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x - [$core xMin] < [ord::microns_to_dbu 50] && abs($y - $pin_y) < [ord::microns_to_dbu 20]} {
      continue
    }
    $inst setLocation [$core xMin] $pin_y
    incr moved
  }
  return $moved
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
    set registers [buffer_branch_registers]
    set splits [split_wide_clock_nets]
    delay_early_port_registers
    delay_early_partitions
    set port_buffers [west_port_buffers_to_pins]
    if {$port_buffers} {
      utl::info FLW 34 "$port_buffers west port buffers set at their pins"
    }
    if {$registers || $splits} {
      utl::info FLW 32 "$registers branch nets' registers buffered, $splits buffers splitting clock nets over 8 sinks"
    }
  }
  mend_channel_nets 1
  detailed_placement
}
