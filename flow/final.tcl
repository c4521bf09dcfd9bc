source flow/common.tcl

set ::clock_tree_built 1
load_checkpoint 5_eco

# FILL
# Filler cells only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $::env(FINAL_FILL_CELLS)
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# Written before any extraction, which drops the router's patches.
save_checkpoint 6_final
write_def $build/6_final.def
write_verilog -remove_cells $::env(FINAL_FILL_CELLS) $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FINAL_FILL_CELLS) $build/6_final_pg.v

# EXTRACTED TIMING
# OpenRCX with the flow's rules at nominal, scaled for each corner.
read_extracted 6_final
tee -file $reports/final_setup.txt -quiet {
  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3
}
tee -file $reports/final_hold.txt -quiet {
  report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3
}
tee -file $reports/final_clock.txt -quiet {report_clock_latency -scenes slow -digits 3}
tee -file $reports/final_clock.txt -append -quiet {report_clock_latency -scenes fast -digits 3}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report [open $reports/final_summary.txt w]
puts $report [format "worst setup slack, slow  %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "total negative slack     %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "worst hold slack, fast   %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $report [format "total hold violation     %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
close $report
tee -file $reports/final_summary.txt -append -quiet {report_design_area}
tee -file $reports/final_summary.txt -append -quiet {
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators
}
