# READ THE TOP'S SDC
# A top placed without its tree would have the SDC's buf_4 drive every sink
# of a clock, so without a top tree the clock ports are left undriven instead,
# as if the tree had no delay. The SDC's own command is wrapped while it is
# read, since OpenSTA keeps a driving cell over a later set_drive or
# set_input_transition. The SDC is read as after clock tree synthesis, so that
# it propagates the clocks and refers its port budgets to the mean register
# arrival.
proc read_top_sdc {sdc no_top_tree} {
  set ::clock_tree_built 1
  if {$no_top_tree} {
    rename ::set_driving_cell ::sdc_driving_cell
    proc ::set_driving_cell {args} {
      set sources {}
      foreach clock [all_clocks] {
        lappend sources {*}[lmap pin [$clock sources] {get_full_name $pin}]
      }
      set ports [lmap port [lindex $args end] {expr {[get_full_name $port] in $sources ? [continue] : $port}}]
      sdc_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
  read_sdc $sdc
  if {$no_top_tree} {
    rename ::set_driving_cell {}
    rename ::sdc_driving_cell ::set_driving_cell
  }
  set_propagated_clock [all_clocks]
}
