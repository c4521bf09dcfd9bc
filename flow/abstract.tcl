source flow/common.tcl

set corner $::env(CORNERS)
set views $build/views
file mkdir $views

# Views are written without input drivers: write_timing_model would add the
# clock port's driver into every arc.
set ::timing_view 1
set routed [expr {$::env(ABSTRACT_SOURCE) eq "6_final"}]
if {$routed} {
  set ::clock_tree_built 1
}
load_checkpoint $::env(ABSTRACT_SOURCE)
if {$routed} {
  read_spef $build/6_final_$corner.spef
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The abstract and the hand-off set come with the slow session.
if {$corner eq "slow"} {
  # ABSTRACT
  # The cover obstructions reach down over the pins on the die edge, which
  # would leave the top no way in. They are cut back to halfway between the die
  # edge and the core, clear of both the pins and the rails, since the partition
  # has nothing but pins below its core.
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set clear [format %g [expr {[ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]] / 2}]]
  set handle [open $views/$level.lef]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS" $text]
  set obstructions [string range $text $start end]
  regsub -all {(RECT\s+\S+\s+)0(\s)} $obstructions "\\1$clear\\2" obstructions
  set handle [open $views/$level.lef w]
  puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $handle

  # NETLIST, PARASITICS AND CONSTRAINTS
  # The hand-off set beside the abstract, from the routed partition only. The
  # constraints are written in function mode, as sign-off reads them.
  if {$routed} {
    file copy -force $build/6_final.v $views/$level.v
    foreach view_corner {slow typ fast} {
      file copy -force $build/6_final_$view_corner.spef $views/${level}_$view_corner.spef
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    write_sdc -no_timestamp $views/$level.sdc
  }
}
