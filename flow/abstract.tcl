source flow/common.tcl

set corner $::env(CORNERS)
set views $build/views
file mkdir $views

# Views are written without input drivers: write_timing_model would add the
# clock port's driver into every arc.
set ::timing_view 1
load_checkpoint $::env(ABSTRACT_SOURCE)
estimate_parasitics -placement

# TIMING MODEL
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# ABSTRACT
# The cover obstructions reach down over the pins on the die edge, which
# would leave the top no way in. They are cut back to halfway between the die
# edge and the core, clear of both the pins and the rails, since the partition
# has nothing but pins below its core.
if {$corner eq "slow"} {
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
}
