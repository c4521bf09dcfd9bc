source flow/common.tcl

set ::clock_tree_built 1
load_checkpoint 5_grt

# DETAILED ROUTE
# On the global routes' guides, which the checkpoint keeps. The thread count
# is pinned, so a run repeats exactly.
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set route_args [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each repair places diodes and routes again; three rounds at most.
set rounds 0
while {[check_antennas] > 0 && $rounds < $::env(DRT_ANTENNA_ROUNDS)} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
  incr rounds
}
tee -file $reports/route_antennas.txt -quiet {check_antennas -verbose}
global_connect

save_checkpoint 5_route

# REPORTS
set report [open $reports/route_summary.txt w]
puts $report "antenna repair rounds    $rounds"
close $report
tee -file $reports/route_summary.txt -append -quiet {report_design_area}
