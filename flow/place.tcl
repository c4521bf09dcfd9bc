source flow/common.tcl

load_checkpoint 2_2_pdn
set_dont_use $::env(DONT_USE)

set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

# GLOBAL PLACEMENT
# Routability-driven only. Timing-driven placement stays off on this kit
# with scan flops.
# A level may pad every cell by PLACE_PADDING sites on its right in the
# global placement alone. Legalization sees the cells unpadded, which leaves
# room among them for what the clock tree stage adds.
set padding [expr {[info exists ::env(PLACE_PADDING)] ? [list -pad_right $::env(PLACE_PADDING)] : {}}]
# A level may also give blockages that stand in the global placement alone
# (PLACE_GPL_BLOCKAGES: x0 y0 x1 y1 in um and the highest placement density
# allowed there in percent, 0 for none, for each blockage).
set gpl_blockages {}
if {[info exists ::env(PLACE_GPL_BLOCKAGES)]} {
  foreach {x0 y0 x1 y1 density} $::env(PLACE_GPL_BLOCKAGES) {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setMaxDensity $density
    lappend gpl_blockages $blockage
  }
}
global_placement -routability_driven -density $::env(PLACE_DENSITY) {*}$padding
foreach blockage $gpl_blockages {
  odb::dbBlockage_destroy $blockage
}

# LEVEL PLACEMENT STEPS
if {[file exists flow/${level}_place.tcl]} {
  source flow/${level}_place.tcl
}

# SCAN CHAINS
# OpenROAD's planner serves where the chains fill the RTL's scan ports from 0
# up in one clock. Elsewhere the chains are stitched to the named ports by
# location.
if {[info exists ::env(PLACE_SCAN_PORTS)]} {
  source flow/scan_stitch.tcl
} else {
  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set chains $::env(PLACE_SCAN_CHAINS)
  set_dft_config -max_chains $chains -max_length [expr {($scan_flops + $chains - 1) / $chains}] -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"
  tee -file $reports/scan_chains.txt -quiet {report_dft_plan -verbose}
  execute_dft_plan
}

# PORT BUFFERS
# After stitching, so that the scan ports get theirs too.
buffer_ports

# BUFFERING AND SIZING
# Setup is repaired here too: the fanout trees that repair_design builds from
# the smallest buffers leave paths over a nanosecond late until they are sized.
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/place_grid_$net.rpt
}

save_checkpoint 3_place
write_def $build/3_place.def

# REPORTS
estimate_parasitics -placement
tee -file $reports/place_setup.txt -quiet {
  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3
}
set slow [sta::find_scene slow]
set report [open $reports/place_summary.txt w]
puts $report [format "worst setup slack, slow  %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "total negative slack     %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
close $report
tee -file $reports/place_summary.txt -append -quiet {report_design_area}
tee -file $reports/place_summary.txt -append -quiet {
  report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators
}

# CELLS BY UNIT
# Lane copies count as one unit. Port buffers and cells at the top of the
# level count under its own name.
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [regsub -all {\\?\[\d+\\?\]} [lindex $path 0] {[*]}] : "($level)"}]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0.0}
  }
  lassign [dict get $units $unit] count area
  dict set units $unit [list [incr count] [expr {$area + $cell_area}]]
}
set report [open $reports/place_units.txt w]
puts $report [format "%-24s %9s %12s" unit cells um2]
foreach unit [lsort -dictionary [dict keys $units]] {
  puts $report [format "%-24s %9d %12.0f" $unit {*}[dict get $units $unit]]
}
close $report
