source flow/common.tcl
source flow/diodes.tcl
source flow/macro_buffers.tcl

set ::clock_tree_built 1
load_checkpoint 4_cts
set_dont_use $::env(DONT_USE)

# LEGALIZATION
# A level may give its own legalization in flow/LEVEL_legalize.tcl; the top
# keeps each net from joining two places west of its top column.
proc legalize {} {
  detailed_placement
}
if {[file exists flow/${level}_legalize.tcl]} {
  source flow/${level}_legalize.tcl
}

# EDGE DIODES
add_boundary_diodes
legalize
global_connect

# GLOBAL ROUTE
# Signal tracks are the floorplan's, on the cells' grid.
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/grt_congestion.txt -quiet \
  [list global_route -congestion_report_file $reports/grt_congestion.rpt -verbose]

# LEGALIZATION AFTER REPAIR
# Only the cells that repair added or resized move: every other placed cell
# is locked while the level's legalization runs. Legalizing all cells after
# repair moved 600 to 1,400 of them by more than 10 um and up to 115 um; each
# moved cell's nets were routed again, and where the column meets the spine
# the incremental global route sent them round the partitions (runs r18 to
# r20: -0.8 to -10.7 ns at the end of the stage). With the other cells locked,
# a scratch copy of r20's stage ended at -0.009 / +0.011 ns. A level turns
# this on with GRT_LEGALIZE_REPAIRED = 1; the partition legalizes all cells.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc legalize_repaired {masters} {
  if {![info exists ::env(GRT_LEGALIZE_REPAIRED)] || !$::env(GRT_LEGALIZE_REPAIRED)} {
    legalize
    return
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# REPAIR ON GLOBAL ROUTES
# Slew and load first, then setup at the slow corner and hold at the fast
# one. Each round is legalized and its nets routed again incrementally. The
# slew limit is tightened for the repair, so that a weak gate left far from
# its load gets a buffer here; once extracted, such a wire costs up to 2 ns.
estimate_parasitics -global_routing
set_max_transition $::env(GRT_MAX_SLEW) [current_design]
tee -file $reports/grt_before_repair.txt -quiet {report_worst_slack -max -digits 3}
tee -file $reports/grt_before_repair.txt -append -quiet {report_worst_slack -min -digits 3}
set masters [cell_masters]
buffer_macro_outputs $::env(GRT_MACRO_OUTPUT_CAP) sg13g2_buf_4
repair_design
global_route -start_incremental
legalize_repaired $masters
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
set masters [cell_masters]
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
global_route -start_incremental
legalize_repaired $masters
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# ANTENNAS
# Diodes where the global routes break the ratio, with 30 % margin.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
tee -file $reports/grt_antennas.txt -quiet {check_antennas -verbose}

save_checkpoint 5_grt

# REPORTS
estimate_parasitics -global_routing
tee -file $reports/grt_clock.txt -quiet {report_clock_skew -setup -scenes slow -digits 3}
tee -file $reports/grt_clock.txt -append -quiet {report_clock_skew -hold -scenes fast -digits 3}
tee -file $reports/grt_clock.txt -append -quiet {report_clock_latency -scenes slow -digits 3}
tee -file $reports/grt_clock.txt -append -quiet {report_clock_latency -scenes fast -digits 3}
tee -file $reports/grt_setup.txt -quiet {
  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3
}
tee -file $reports/grt_hold.txt -quiet {
  report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report [open $reports/grt_summary.txt w]
puts $report [format "worst setup slack, slow  %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "total negative slack     %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "worst hold slack, fast   %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $report [format "total hold violation     %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
close $report
tee -file $reports/grt_summary.txt -append -quiet {report_design_area}
tee -file $reports/grt_summary.txt -append -quiet {
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators
}
