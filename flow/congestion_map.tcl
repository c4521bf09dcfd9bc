source flow/common.tcl

read_db $build/5_grt.odb

# ROUTING CONGESTION
# The gui's heat map of the stored global route, for all layers and then for
# each signal layer. It counts the capacity that the layer adjustments hold
# back as used, so an empty tile of Metal2 reads 65 % and a full one 100 %.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $reports/grt_congestion.csv
foreach layer [dict keys $::env(GRT_LAYER_ADJUSTMENTS)] {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $reports/grt_congestion_[string tolower $layer].csv
}

set macros [open $reports/grt_macros.csv w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $macros [join [lmap corner {xMin yMin xMax yMax} {ord::dbu_to_microns [$box $corner]}] ,]
  }
}
close $macros
