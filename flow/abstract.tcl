source flow/common.tcl
source flow/obstructions.tcl
source flow/timing_model.tcl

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

# Rectangles that cover the die on LAYER but a window over each of its pins,
# from the south edge to a spacing past the highest pin and a spacing wide on
# each side; WINDOWS holds each layer's pins as {left right top}.
proc south_edge_cover {width height windows layer} {
  set rects {}
  if {[dict exists $windows $layer]} {
    set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
    set pins [lsort -integer -index 0 [dict get $windows $layer]]
    set top [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] + $space}]
    lappend rects [list 0 $top $width $height]
    set from 0
    foreach pin $pins {
      lassign $pin left right
      if {$left - $space > $from} {
        lappend rects [list $from 0 [expr {$left - $space}] $top]
      }
      set from [expr {$right + $space}]
    }
    if {$from < $width} {
      lappend rects [list $from 0 $width $top]
    }
  } else {
    lappend rects [list 0 0 $width $height]
  }
  return $rects
}

# The abstract and the hand-off set come with the slow session.
if {$corner eq "slow"} {
  # ABSTRACT
  # The obstructions cover the whole block on every layer that it uses, with
  # a window over each signal pin on the pin's own layer, a spacing wide on
  # each side, so that the top reaches a pin only in its own layer from the
  # die edge. Cutting the cover back along the edge, as before, let the top's
  # wires touch the partition's own wires there (sign-off LVS, run r7).
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set windows [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] != [$die yMin]} {
          utl::error FLW 40 "pin [$bterm getName] is not on the south edge; the abstract's windows assume it"
        }
        dict lappend windows [[$box getTechLayer] getName] [list [$box xMin] [$box xMax] [$box yMax]]
      }
    }
  }
  replace_obstructions $views/$level.lef $level [list south_edge_cover $width $height $windows]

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
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

# TIMING MODEL
# write_timing_model gives each check a single value at the transitions set
# on the ports, and each delay a table of the load alone. A model is written
# for each clock transition of a grid, the checks are read at every point of
# the grid of clock and input transitions, and both are merged into tables.
set clock_port [get_ports clk]
set inputs [lsearch -all -inline -not -exact [all_inputs] $clock_port]
set points $build/abstract_points/$corner
file delete -force $points
file mkdir $points
# write_timing_model leaves out the derates, so each check is taken from the
# slack of its pin instead, with the input delay and the uncertainty at zero:
# setup is the period less the setup slack, hold the negated hold slack.
set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay 0 -clock clk $inputs
set outputs [all_outputs]
set_output_delay 0 -clock clk $outputs
set grid {}
foreach clock_slew $::env(ABSTRACT_CLOCK_SLEWS) {
  foreach input_slew $::env(ABSTRACT_INPUT_SLEWS) {
    set_input_transition $input_slew $inputs
    set_input_transition $clock_slew $clock_port
    set file $points/${clock_slew}_$input_slew
    set model -
    if {$input_slew == [lindex $::env(ABSTRACT_INPUT_SLEWS) 0]} {
      set model $file.lib
      write_timing_model -library_name ${level}_$corner -cell_name $level $model
    }
    set checks {}
    foreach port $inputs {
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {[string is double -strict $setup] && abs($setup) < 1e6} {
          lappend checks [format "%s setup %s %.5f" [get_full_name $port] $edge [expr {$period - $setup}]]
        }
        if {[string is double -strict $hold] && abs($hold) < 1e6} {
          lappend checks [format "%s hold %s %.5f" [get_full_name $port] $edge [expr {-$hold}]]
        }
      }
    }
    set channel [open $file.checks w]
    puts $channel [join $checks \n]
    close $channel
    lappend grid "$clock_slew $input_slew $model $file.checks"
  }
}
write_output_spreads $points $clock_port $outputs $::env(ABSTRACT_CLOCK_SLEWS) $::env(ABSTRACT_INPUT_SLEWS)

set channel [open $points/grid.txt w]
puts $channel [join $grid \n]
close $channel

# INPUT SLEW LIMIT
# The partition was closed with sg13g2_buf_4 driving each input, which stands
# for the top's repeater at the pin. The limit is the worst transition that
# such a buffer gives at any input pin with a short wire of the top added to
# the pin's own load, its own input taken at the limit as in a chain of like
# repeaters. Rounded up to 5 ps.
set wire_pf [expr {$::env(ABSTRACT_PIN_WIRE) * [est::wire_signal_capacitance [sta::find_scene $corner]] * 1e6}]
set_load $wire_pf $inputs
set worst 0.0
for {set step 0} {$step < 20} {incr step} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise $worst -input_transition_fall $worst $inputs
  set previous $worst
  set worst 0.0
  foreach port $inputs {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [get_property $port slew_max_$edge])}]
    }
  }
  if {abs($worst - $previous) < 1e-4} {
    break
  }
}
if {$step == 20} {
  utl::error FLW 36 "the input slew limit at $corner did not settle: [format %.4f $previous] and [format %.4f $worst] ns"
}
set limit [expr {ceil($worst / 0.005 - 1e-6) * 0.005}]
utl::info FLW 35 [format "input slew limit at %s: %.3f ns, from %.3f ns with %.1f fF of wire" $corner $limit $worst [expr {$wire_pf * 1e3}]]
# CLOCK PIN LOAD
# write_timing_model gives the clock pin the block's whole clock net as one
# lumped capacitance (146 fF at slow). Behind the net's resistance a driver
# in the top sees less, so with the lump the top clocks the block late: the
# model's capture of most inputs was 0.02 to 0.028 ns later than flat
# timing's (r17). The registers' mean clock latency is taken with an ideal
# edge at the pin and with ABSTRACT_CLOCK_DRIVER there, the cell that drives
# each partition's clock pin in the top, its input at the same transition.
# flow/liberty_tables.py gives the pin the load at which that driver and the
# view's clock tree paths make up the difference. Views of a block without
# its clock tree (the early runs' placed partition) keep the lump.
set clock_load {}
if {$routed} {
  set driver_slew $::env(ABSTRACT_CLOCK_DRIVER_SLEW)
  proc mean_register_latency {} {
    lassign [::clock_arrival::measure clk] name pins means
    if {[dict size $means] != 1} {
      utl::error FLW 70 "no single mean clock latency of the block's registers: '$means'"
    }
    return [lindex [dict values $means] 0]
  }
  set_input_transition $driver_slew $clock_port
  set ideal [mean_register_latency]
  set_driving_cell -lib_cell $::env(ABSTRACT_CLOCK_DRIVER) -pin X \
    -input_transition_rise $driver_slew -input_transition_fall $driver_slew $clock_port
  set driven [mean_register_latency]
  set driver_lib [lsearch -inline -glob $::env(LIBS_[string toupper $corner]) *sg13g2_stdcell_*]
  if {$driver_lib eq ""} {
    utl::error FLW 71 "no standard cell library at $corner for $::env(ABSTRACT_CLOCK_DRIVER)"
  }
  utl::info FLW 72 [format "registers' mean clock latency at %s: %.4f ns with an ideal edge, %.4f ns behind %s" \
    $corner [expr {$ideal * 1e9}] [expr {$driven * 1e9}] $::env(ABSTRACT_CLOCK_DRIVER)]
  set clock_load [list --clock-load clk [format %.5f [expr {($driven - $ideal) * 1e9}]] $driver_lib \
    $::env(ABSTRACT_CLOCK_DRIVER) $driver_slew]
}

set tables [list python3 flow/liberty_tables.py --points $points/grid.txt --clocks clk {*}$clock_load \
  {*}[expr {$corner eq "fast" ? "--earliest" : ""}]]
exec {*}$tables --max-transition $limit --out $views/${level}_$corner.lib >@ stdout 2>@ stderr

# The top's flow reads the fast view without the limit. Once a design-wide
# limit is set as well, as in the global route step, repair_design judges the
# least limit of all corners against what its buffers reach at the slow
# corner, and stops on the fast limit (RSZ-0090: 0.025 ns, best achievable
# 0.029 ns). The top holds the fast corner through the slow limit and its
# repeaters, and flat timing reads the limit from the view.
if {$corner eq "fast"} {
  file mkdir $views/flow
  exec {*}$tables --out $views/flow/${level}_$corner.lib >@ stdout 2>@ stderr
}
