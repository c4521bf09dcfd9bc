# OUTPUT SPREADS
# A write_timing_model view gives the latest clock-to-output arcs, and a fast
# view is to give the earliest, so that hold outside is not read optimistic
# by the block's own clock spread. For each clock transition of the grid,
# each output's earliest less its latest arrival is added to the checks file
# of every grid point, for flow/liberty_tables.py --earliest. The spread is
# taken without derates, since the arcs are derated where the view is read;
# the session's derates are left at 1.0.
proc write_output_spreads {points clock_ports outputs clock_slews input_slews} {
  foreach type {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$type
    set_timing_derate -late 1.0 -$type
  }
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    set spreads {}
    foreach port $outputs {
      set pin [sta::find_pin [get_full_name $port]]
      foreach edge {rise fall} {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
          lappend spreads [format "%s spread %s %.5f" [get_full_name $port] $edge [expr {$early - $late}]]
        }
      }
    }
    foreach input_slew $input_slews {
      set channel [open $points/${clock_slew}_$input_slew.checks a]
      puts $channel [join $spreads \n]
      close $channel
    }
  }
}
