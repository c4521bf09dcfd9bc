source flow/common.tcl
source flow/obstructions.tcl
source flow/timing_model.tcl

set corner $::env(CORNERS)
set views $build/views
file mkdir $views

# The SDC's input drivers are dropped while it is read, because
# write_timing_model would add the clock ports' driver into every arc. The
# partition's views are written without drivers too. Its port delays are
# dropped as well, from a copy: they count from a register of the tree
# (at_mean_arrival), and an input delay with a reference pin can be neither
# replaced nor unset, while the checks below are read with a zero input
# delay at every input.
set points $build/model_points/$corner
file delete -force $points
file mkdir $points
set sdc_files {}
foreach sdc $::env(SDC_FILES) {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {![regsub -all -line {^\s*set_(input|output)_delay\s.*$} $text {} text]} {
    utl::error FLW 63 "$sdc sets no port delay to leave out"
  }
  lappend sdc_files $points/[file tail $sdc]
  set handle [open [lindex $sdc_files end] w]
  puts -nonewline $handle $text
  close $handle
}
set ::env(SDC_FILES) $sdc_files
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
load_checkpoint 6_final
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
read_spef $build/6_final_$corner.spef

# Rectangles that cover a die of the given size on LAYER but its windows,
# which WINDOWS holds by layer, as vertical slabs cut at every window edge,
# with equal neighbours merged.
proc cover {width height windows layer} {
  set windows [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
  set cuts [list 0 $width]
  foreach window $windows {
    lappend cuts [lindex $window 0] [lindex $window 2]
  }
  set cuts [lsort -integer -unique $cuts]
  set slabs {}
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set open {}
    foreach window $windows {
      lassign $window window_left bottom window_right top
      if {$window_left <= $left && $window_right >= $right} {
        lappend open [list $bottom $top]
      }
    }
    set spans {}
    set from 0
    foreach span [lsort -integer -index 0 $open] {
      lassign $span bottom top
      if {$bottom > $from} {
        lappend spans [list $from $bottom]
      }
      set from [expr {max($from, $top)}]
    }
    if {$from < $height} {
      lappend spans [list $from $height]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $spans} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $spans]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab left right spans
    foreach span $spans {
      lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rects
}

# The abstract comes with the slow session.
if {$corner eq "slow"} {
  # ABSTRACT
  # As for the partition, the obstructions cover the whole die on every
  # layer that it uses, with a window over each signal pin on the pin's own
  # layer, from the die edge to a spacing past the pin and a spacing wide on
  # each side. The top has pins on three edges, so the cover is cut into
  # slabs rather than along one edge.
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    utl::error FLW 61 "the die does not start at the origin"
  }
  set width [$die xMax]
  set height [$die yMax]
  set windows [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set space [[$box getTechLayer] getSpacing]
        set left [expr {max(0, [$box xMin] - $space)}]
        set bottom [expr {max(0, [$box yMin] - $space)}]
        set right [expr {min($width, [$box xMax] + $space)}]
        set top [expr {min($height, [$box yMax] + $space)}]
        if {[$box xMin] == 0} {
          set left 0
        } elseif {[$box xMax] == $width} {
          set right $width
        } elseif {[$box yMin] == 0} {
          set bottom 0
        } elseif {[$box yMax] == $height} {
          set top $height
        } else {
          utl::error FLW 62 "pin [$bterm getName] is not on the die edge"
        }
        dict lappend windows $layer [list $left $bottom $right $top]
      }
    }
  }

  replace_obstructions $views/$level.lef $level [list cover $width $height $windows]
}

# TIMING MODEL
# As for the partition (flow/abstract.tcl): write_timing_model gives each
# check a single value at the transitions set on the ports, and each delay a
# table of the load alone. A model is written for each clock transition of a
# grid, the checks are read at every point of the grid of clock and input
# transitions, and flow/liberty_tables.py merges both into tables. Both
# clocks take the same transition at a point, and each arc is indexed by
# that of its own clock. Transitions in ns: the clock grid covers what the
# SDC's sg13g2_buf_4 gives at the clock ports (0.19 to 0.22 ns at clk, slow
# corner) and slower clocks.
set clock_slews {0.01 0.03 0.05 0.075 0.1 0.15 0.2 0.3 0.5 0.8}
set input_slews {0.01 0.03 0.05 0.075 0.1 0.15 0.2 0.3 0.5 0.8 1.2 1.6}
set clock_names {clk hclk}
set clock_ports [get_ports $clock_names]
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_names ? [continue] : $port}}]
set outputs [all_outputs]
set ports [dict create]
foreach port [concat $inputs $outputs] {
  dict set ports [get_full_name $port] $port
}
foreach clock $clock_names {
  set_clock_uncertainty -setup 0 [get_clocks $clock]
  set_clock_uncertainty -hold 0 [get_clocks $clock]
}

# The slack of a check of PORT against CLOCK alone, from its paths.
proc clock_slack {port edge side clock} {
  set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side -sort_by_slack]
  if {![llength $paths]} {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

# write_timing_model leaves out the derates, so each check is taken from the
# slack of its port instead, with the input delay and the uncertainty at
# zero: setup is the period less the setup slack, hold the negated hold
# slack. Each clock launches every input in turn, and an input is read only
# against the clocks that the model checks it with: its other paths cross to
# the other clock under the SDC's max delay without latency. Where the model
# checks an input against both clocks (scan_en), the port's slack mixes the
# two, and each clock's is taken from its paths.
set grid {}
foreach clock_slew $clock_slews {
  foreach input_slew $input_slews {
    set_input_transition $input_slew $inputs
    set_input_transition $clock_slew $clock_ports
    set file $points/${clock_slew}_$input_slew
    set model -
    if {$input_slew == [lindex $input_slews 0]} {
      set model $file.lib
      write_timing_model -library_name ${level}_$corner -cell_name $level $model
    }

    # Clocks of each port, from the first model
    if {![info exists related]} {
      set handle [open $model]
      set text [read $handle]
      close $handle
      set related [dict create]
      foreach block [lrange [split [string map [list "\n    pin(" \x01] $text] \x01] 1 end] {
        regexp {^"([^"]+)"} $block -> name
        foreach {- clock kind} [regexp -all -inline {related_pin : "(\w+)";\s*timing_type : (\w+);} $block] {
          if {$clock ni $clock_names || ![dict exists $ports $name]} {
            utl::error FLW 64 "the model has an arc of $name from $clock, which is no clock port"
          }
          if {[string match *_falling $kind] && [regexp {^(setup|hold|recovery|removal)_} $kind]} {
            utl::error FLW 65 "the model checks $name against a falling edge of $clock, whose check is not read from the slack"
          }
          if {![dict exists $related $name] || $clock ni [dict get $related $name]} {
            dict lappend related $name $clock
          }
        }
      }
      foreach port $outputs {
        set name [get_full_name $port]
        if {[dict exists $related $name] && [llength [dict get $related $name]] > 1} {
          utl::error FLW 66 "$name has arcs from both clocks, and its spread would mix them"
        }
      }
    }

    set checks {}
    foreach clock $clock_names {
      set_input_delay 0 -clock $clock $inputs
      set period [get_property [get_clocks $clock] period]
      foreach port $inputs {
        set name [get_full_name $port]
        if {![dict exists $related $name] || $clock ni [dict get $related $name]} {
          continue
        }
        set both [expr {[llength [dict get $related $name]] > 1}]
        foreach edge {rise fall} {
          if {$both} {
            set setup [clock_slack $port $edge max $clock]
            set hold [clock_slack $port $edge min $clock]
          } else {
            set setup [get_property $port slack_max_$edge]
            set hold [get_property $port slack_min_$edge]
          }
          if {[string is double -strict $setup] && abs($setup) < 1e6} {
            lappend checks [format "%s setup %s %.5f %s" $name $edge [expr {$period - $setup}] $clock]
          }
          if {[string is double -strict $hold] && abs($hold) < 1e6} {
            lappend checks [format "%s hold %s %.5f %s" $name $edge [expr {-$hold}] $clock]
          }
        }
      }
      unset_input_delay -clock $clock $inputs
    }
    set channel [open $file.checks w]
    puts $channel [join $checks \n]
    close $channel
    lappend grid "$clock_slew $input_slew $model $file.checks"
  }
}

write_output_spreads $points $clock_ports $outputs $clock_slews $input_slews

set channel [open $points/grid.txt w]
puts $channel [join $grid \n]
close $channel

# No slew limit: the top's SDC sets none on its inputs.
exec python3 flow/liberty_tables.py --points $points/grid.txt --clocks [join $clock_names ,] \
  {*}[expr {$corner eq "fast" ? "--earliest" : ""}] --out $views/${level}_$corner.lib >@ stdout 2>@ stderr
