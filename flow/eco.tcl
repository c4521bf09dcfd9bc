source flow/common.tcl
source flow/block_views.tcl

set ::clock_tree_built 1
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set round $::env(ECO_ROUND)
load_checkpoint $from
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# GLOBAL ROUTES
# The incremental global route below starts from the router's own view of
# every net.
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# EXTRACTED PARASITICS
# Written by flow/extract.tcl from the same checkpoint.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/${from}_$corner.spef
}
tee -file $reports/eco_${round}_before.txt -quiet {report_worst_slack -max -digits 3}
tee -file $reports/eco_${round}_before.txt -append -quiet {report_worst_slack -min -digits 3}

# A database that meets timing at every loaded corner and the libraries'
# slew and load limits once extracted passes on as it is. Hold is judged at
# the slow corner too, where an SRAM's hold time missed at the top (run r7).
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
}]]
tee -file $reports/eco_${round}_electrical.txt -quiet {
  report_check_types -max_slew -max_capacitance -violators
}
set handle [open $reports/eco_${round}_electrical.txt]
set electrical [read $handle]
close $handle
set violations [regexp -all {\(VIOLATED\)} $electrical]
if {$setup_slack >= 0 && $hold_slack >= 0 && $violations == 0} {
  file copy -force $build/$from.odb $build/$to.odb
  set report [open $reports/eco_${round}_summary.txt w]
  puts $report [format "no repair: extracted setup %.3f ns at slow, hold %.3f ns, no slew or load violation" \
    $setup_slack $hold_slack]
  close $report
  exit
}

# REPAIR
# Sizing and buffering on the extracted nets; every cell that repair leaves
# alone keeps its place.
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
global_route -start_incremental

# PORT NETS
# The nets between the ports and their buffers are left alone. In run r13 the
# pass on estimates put delay cells between three corner-data ports and their
# buffers in the middle gap, whose one row was full; legalization set them in
# the column, 800 um away, and sign-off read 3.4 ns of slew and -2.32 ns of
# setup on those ports. Hold delay then goes after the port buffer.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend port_nets {*}[get_nets -quiet [$net getName]]
  }
}
set_dont_touch $port_nets
utl::info FLW 45 "[llength $port_nets] port nets left alone by repair"

# HOLD ON EXTRACTED PARASITICS
# Hold is repaired first on the extracted nets, clock nets among them, as
# sign-off will see them. The new buffers' nets carry no wire here, which
# understates their delay: a hold repair errs toward more delay, not less.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# The delay cell that setup at slow leaves room for before a pin, or an
# empty string where it leaves none.
proc delay_cell_for {setup} {
  if {$setup > 2.0} {
    return sg13g2_dlygate4sd3_1
  } elseif {$setup > 1.0} {
    return sg13g2_dlygate4sd1_1
  }
  return ""
}

# The pin and terminal where a delay cell for a hardened block's input goes:
# ahead of the input's repeaters (block_input_*), which hold its slew limit.
proc ahead_of_repeaters {pin iterm} {
  for {set walked 1} {$walked} {} {
    set walked 0
    foreach other [[$iterm getNet] getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [string match block_input_* [$driver getName]]} {
        set iterm [$driver findITerm A]
        set pin [sta::find_pin "[$driver getName]/A"]
        set walked 1
        break
      }
    }
  }
  return [list $pin $iterm]
}

# HOLD LEFT BY REPAIR
# repair_timing can leave hold endpoints (RSZ-0064). In run r14 its pass on
# the extracted values inserted no buffer and left -0.066 ns at a scan input
# whose capture clock is 0.4 ns later than its launch. In the later rounds
# each endpoint still under the margin at any corner gets a delay cell
# before its pin, where setup at slow can take the cell's delay.
set mended 0
if {$round > 1} {
  set port_net_names [lmap net $port_nets {get_full_name $net}]
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name [$path slack]
    }
  }
  # Paths are read before any edit, which invalidates them.
  dict for {name hold} $endpoints {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getName] in $port_net_names} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {[set cell [delay_cell_for $setup]] eq ""} {
      utl::warn FLW 49 "$name: hold [format %.3f [sta::time_sta_ui $hold]] ns, setup $setup ns leaves no room for a delay cell"
      continue
    }
    lassign [ahead_of_repeaters $pin $iterm] pin iterm
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -load_pins [list $pin] -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    incr mended
  }
  utl::info FLW 50 "$mended hold endpoints given a delay cell"

  # PARTITION INPUT BUDGETS
  # A hardened block's input must arrive no earlier than its hold budget in
  # the block's SDC, counted from the block's mean register clock: the
  # arrival at its clock pin plus the middle of its view's clock tree paths
  # at that corner. The block's timing view holds the input only to its own
  # registers, so repair does not see the budget. In run r17 flat timing
  # found ld_rsp_valid 0.067 and 0.088 ns below the -0.25 ns budget at
  # u_corr1 and u_corr3 (slow), once the partitions' clock pins had been
  # delayed to the top's mean. Each input under its budget plus the hold
  # margin at any loaded corner gets a delay cell before its pin, where setup
  # at slow allows.
  source scripts/sdc_budgets.tcl
  set budget_mends 0
  set pending {}
  foreach master $::env(BLOCKS) {
    set lines [read_sdc_budgets constraints/$master/func.sdc]
    set insertion [dict create]
    foreach corner $::env(CORNERS) {
      dict set insertion $corner [view_insertion $master $corner]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set clock_pin [sta::find_pin "[$inst getName]/clk"]
      set clock [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] clk]
      foreach iterm [$inst getITerms] {
        set port [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || \
            [set budget [budget_of $lines input $port min]] eq ""} {
          continue
        }
        set pin [sta::find_pin "[$inst getName]/$port"]
        set short 0
        foreach corner $::env(CORNERS) {
          set paths [find_timing_paths -to $pin -path_delay min -scenes $corner -group_path_count 1]
          if {![llength $paths]} {
            utl::warn FLW 55 "[$inst getName]/$port has no hold path at $corner"
            continue
          }
          set figure [expr {[[lindex $paths 0] data_arrival_time] - [dict get $clock $corner] - [dict get $insertion $corner]}]
          set short [expr {max($short, ($budget + $::env(ECO_HOLD_MARGIN)) * 1e-9 - $figure)}]
        }
        if {$short > 0} {
          lappend pending [list $pin $iterm $short]
        }
      }
    }
  }
  # Paths are read before any edit, which invalidates them.
  foreach item $pending {
    lassign $item pin iterm short
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {[set cell [delay_cell_for $setup]] eq ""} {
      utl::warn FLW 56 "$name: [format %.3f [expr {$short * 1e9}]] ns under its budget, setup $setup ns leaves no room for a delay cell"
      continue
    }
    lassign [ahead_of_repeaters $pin $iterm] pin iterm
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins [list $pin] -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_budget_$budget_mends -net_name eco_budget_net_$budget_mends
    utl::info FLW 57 "$name: [format %.3f [expr {$short * 1e9}]] ns under its budget and margin, $cell"
    incr budget_mends
  }
  utl::info FLW 58 "$budget_mends block inputs given a delay cell for their hold budget"
}

# REPAIR PARASITICS
# ECO_REPAIR_PARASITICS = extracted keeps the extracted values for the
# repairs below, and buffers a long wire only where setup at slow is under
# ECO_SETUP_MARGIN. In run r14 the first round at the top repaired on
# placement estimates (1.3 times the wire capacitance, a 20 % slew margin):
# 184 long-wire and 428 slew and load buffers, where extraction found two
# SRAM inputs over their slew limit (0.62 ns against 0.60) and setup met
# (+0.088 ns). Routing them in the crowded corner of the column and spine
# did not converge. Any other value repairs on placement estimates as below.
set extracted [expr {[info exists ::env(ECO_REPAIR_PARASITICS)] && \
                     $::env(ECO_REPAIR_PARASITICS) eq "extracted"}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]

# Every net estimated from its placement, with the level's wire capacitance
# scale where it has one.
proc estimate_from_placement {} {
  if {[info exists ::env(ROUTE_WIRE_CAP_SCALE)]} {
    dict for {corner scale} $::capacitance_scale {
      dict set ::capacitance_scale $corner [expr {$scale * $::env(ROUTE_WIRE_CAP_SCALE)}]
    }
    read_wire_rc
  }
  estimate_parasitics -placement
}

# The database terminal of a pin named as the timing reports print it. The
# database escapes the brackets in instance names (g_bank\[3\]) and the
# reports do not, so findITerm on a printed name returns nothing for them.
proc report_pin_iterm {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::warn FLW 52 "no pin named $name in the database"
    return NULL
  }
  return [sta::sta_to_db_pin $pin]
}

# The standard cell that drives a net, or NULL.
proc gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A buffer beside a net's driver, which then drives only the buffer.
proc buffer_beside {driver net_name name} {
  lassign [$driver getLocation] x y
  insert_buffer -net $net_name -buffer_cell sg13g2_buf_4 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
}

# Worst setup slack at slow over a cell's output pins.
proc driver_setup_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [expr {min($slack, [sta::time_sta_ui [get_property $pin slack_max]])}]
    }
  }
  return $slack
}

# LONG WIRES
# In the first round, a gate whose extracted slew exceeds ECO_MAX_SLEW at the
# slow corner gets a buffer beside it to drive the wire. The resizer's own
# rebuffering cannot build its trees from routes that the detailed router has
# already changed.
set long 0
if {$round == 1} {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
  tee -file $reports/eco_${round}_slew.txt -quiet {report_check_types -max_slew -violators -scenes slow}
  set handle [open $reports/eco_${round}_slew.txt]
  set slews [read $handle]
  close $handle
  set drivers [dict create]
  foreach line [split $slews "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [report_pin_iterm $name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set driver [gate_driver $net]
    if {$driver ne "NULL"} {
      dict set drivers [$net getName] $driver
    }
  }
  dict for {net_name inst} $drivers {
    if {$extracted && [driver_setup_slack $inst] >= $::env(ECO_SETUP_MARGIN)} {
      continue
    }
    buffer_beside $inst $net_name eco_drive_$long
    incr long
  }
  utl::info FLW 46 "$long long wires buffered"

  # ESTIMATES FOR REPAIR
  # The nets that repair makes or changes have no extracted values, and
  # without estimates the resizer sees only their pins (run r8: a 640 um feed
  # to two bank inputs left on an sg13g2_buf_1, 1.112 ns of slew at sign-off).
  # Unless the level repairs on extracted values, every net is estimated from
  # here on from its placement, with the level's wire capacitance scale where
  # it has one. (Estimates from the global routes are refused once the
  # incremental global route has begun: EST-0005.)
  if {!$extracted} {
    estimate_from_placement

    # Slew and load against the libraries' limits, such as an SRAM input's
    # 0.6 ns, which a buffer beside the driver does not mend, with
    # ECO_SLEW_MARGIN percent kept for the new routes.
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
}

# REPAIR ON EXTRACTED VALUES
# Sizing for setup in the first round, on the extracted values. Then, in each
# round, every pin that extraction found over a library's slew or load limit
# (the report read before any repair) gets a buffer: a macro input an
# sg13g2_buf_16 at the pin, so that the long wire ends on a standard cell
# strong enough for a partition input's limit; any other pin one beside
# its net's driver, as for long wires. repair_design does not serve here: on
# the extracted values it builds its trees from the global routes, which are
# stale once the incremental global route has begun (RSZ-0074), and on
# placement estimates it did not find the one net over its limit (both in
# diagnostics on run r14's route).
set electrical_buffers 0
if {$extracted} {
  if {$round == 1} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering
  }
  set driven [dict create]
  foreach line [split $electrical "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [report_pin_iterm $name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[$net isDoNotTouch]} {
      utl::warn FLW 53 "$name over its limit on a net left alone by repair"
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -load_pins [list [sta::find_pin $name]] -buffer_cell sg13g2_buf_16 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_load_${round}_$electrical_buffers -net_name eco_load_net_${round}_$electrical_buffers
      incr electrical_buffers
      continue
    }
    if {[dict exists $driven [$net getName]]} {
      continue
    }
    set driver [gate_driver $net]
    if {$driver ne "NULL"} {
      buffer_beside $driver [$net getName] eco_drive_${round}_$electrical_buffers
      dict set driven [$net getName] 1
      incr electrical_buffers
    }
  }
  utl::info FLW 51 "$electrical_buffers buffers for pins over a slew or load limit once extracted"
}

# LEGALIZATION
# New and resized cells are nudged one site and legalized with every other
# cell locked, so that the incremental global route sees each of their nets.
# A new cell that repair set inside a placement blockage moves first to the
# cell that drives its input. In run r17 the hold repair set the delay cells
# of the west input paths in the blocked part of the top's pin gap, and the
# legalizer took them 250 um away into the bank channels, where the
# incremental global route ended congested (GRT-0116).
proc in_blockage {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
proc input_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getInst]
        }
      }
    }
  }
  return NULL
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    lappend unchanged $inst
  }
}
set unblocked 0
for {set pass 0} {$pass < 20} {incr pass} {
  set moved 0
  foreach inst $changed {
    lassign [$inst getLocation] x y
    if {![in_blockage $x $y] || [set driver [input_driver $inst]] eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] dx dy
    if {![in_blockage $dx $dy]} {
      $inst setLocation $dx $dy
      incr moved
    }
  }
  incr unblocked $moved
  if {!$moved} {
    break
  }
}
utl::info FLW 54 "$unblocked new cells moved out of placement blockages to their drivers"
foreach inst $changed {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site}] $y
}
set locked {}
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Only the nets of new, resized or moved cells, and nets whose pins changed,
# lose their wires, unless there are more than ECO_REROUTE_ALL of them; then,
# or should the detailed router fail on them, every net is routed again on the
# guides. In run r14 the first round touched 3,078 nets in the crowded corner
# of the column and spine: after 70 minutes the router still had 6,460
# violations, where routing every net had taken 85 minutes in all.
set touched [dict create]
foreach net [$block getNets] {
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] in {SIGNAL CLOCK} && \
      (![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] != $count)} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation] && \
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# The incremental global route may end congested where the new cells stand
# among full rows (GRT-0115; in run r17 the spine's delay cells legalized up
# to 140 um from where repair set them); the detailed router then resolves
# the overflow on the touched nets, and its violation count says whether it
# did.
global_route -end_incremental -allow_congestion
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 47 "$rerouted nets routed again"
set route_args [list -output_drc $reports/eco_${round}_drc.rpt -verbose 1]
set full_reroute [expr {$rerouted > $::env(ECO_REROUTE_ALL)}]
if {$full_reroute || [catch {detailed_route {*}$route_args} message]} {
  if {!$full_reroute} {
    utl::warn FLW 48 "detailed route of the touched nets failed ($message); every net is routed again"
  }
  set full_reroute 1
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  detailed_route {*}$route_args
}
set rounds 0
# The diodes' global routes carry the congestion that the incremental global
# route allowed; without -allow_congestion the router then refuses the guides
# (DRT-0352, run r17).
while {[check_antennas] > 0 && $rounds < $::env(DRT_ANTENNA_ROUNDS)} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
check_placement -verbose
global_connect

save_checkpoint $to

set report [open $reports/eco_${round}_summary.txt w]
puts $report "long wires buffered       $long"
puts $report "hold delay cells          $mended"
puts $report "slew and load buffers     $electrical_buffers"
puts $report "cells added or resized    [llength $changed]"
puts $report "nets routed again         $rerouted[expr {$full_reroute ? " (every net)" : " (the touched nets)"}]"
puts $report "antenna repair rounds     $rounds"
close $report
