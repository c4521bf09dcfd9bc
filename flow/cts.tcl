source flow/common.tcl

load_checkpoint 3_place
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

set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too: leaves are clustered in
# eights and the root is buffered every CTS_BUF_DISTANCE. The tree builder
# follows the clock through the gates and gives each gated net its own tree.
# A level may set the tree's non-default wire rule (CTS_APPLY_NDR).
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets \
  {*}[expr {[info exists ::env(CTS_APPLY_NDR)] ? [list -apply_ndr $::env(CTS_APPLY_NDR)] : {}}]
legalize

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Both corners are loaded: setup binds at the slow one, hold at the fast one.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# LEGALIZATION
legalize
check_placement -verbose
global_connect

save_checkpoint 4_cts

# REPORTS
estimate_parasitics -placement
tee -file $reports/cts_clock.txt -quiet {report_clock_skew -setup -scenes slow -digits 3}
tee -file $reports/cts_clock.txt -append -quiet {report_clock_skew -hold -scenes fast -digits 3}
tee -file $reports/cts_clock.txt -append -quiet {report_clock_latency -scenes slow -digits 3}
tee -file $reports/cts_clock.txt -append -quiet {report_clock_latency -scenes fast -digits 3}
tee -file $reports/cts_clock.txt -append -quiet {report_clock_min_period}
tee -file $reports/cts_setup.txt -quiet {
  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3
}
tee -file $reports/cts_hold.txt -quiet {
  report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3
}

# The registers' clock arrivals as the port budgets measure them; macros are
# left out.
lassign [::clock_arrival::measure clk] name pins means
set arrivals [dict create]
dict for {pin corners} $pins {
  dict for {corner time} $corners {
    dict lappend arrivals $corner $time
  }
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report [open $reports/cts_summary.txt w]
puts $report [format "worst setup slack, slow  %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "total negative slack     %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "worst hold slack, fast   %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $report [format "total hold violation     %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
dict for {corner times} $arrivals {
  puts $report [format "register clock arrival, %-4s min %.3f mean %.3f max %.3f ns (%d pins)" $corner \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [dict get $means $corner]] \
    [sta::time_sta_ui [tcl::mathfunc::max {*}$times]] [llength $times]]
}
set buffers 0
set loads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  } elseif {[string match clkload* [$inst getName]]} {
    incr loads
  }
}
puts $report "clock buffers            $buffers, and $loads dummy loads"
close $report
tee -file $reports/cts_summary.txt -append -quiet {report_design_area}
tee -file $reports/cts_summary.txt -append -quiet {
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators
}
