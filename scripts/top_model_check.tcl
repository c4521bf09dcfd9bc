# One session of scripts/top_model_check.py, named by CHECK_PHASE: driver
# and top are openroad sessions of the top's own database, model an sta
# session of the harness around the top's Liberty model.
proc fail {text} {
  puts "FAIL  top_model_check $::phase $::corner: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set phase [setting CHECK_PHASE]
set corner [setting CHECK_CORNER]
set out [setting CHECK_OUT]
set sdc [setting CHECK_SDC]
set side [dict get {slow max fast min} $corner]
set clock_names {clk hclk}
set points [concat driver [setting CHECK_SLEWS]]

# Rows of a tab-separated file of an earlier session.
proc read_rows {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lrange $lines 1 end]
}

proc write_rows {path header rows} {
  set channel [open $path w]
  puts $channel [join [concat [list [join $header \t]] $rows] \n]
  close $channel
}

# Both edges' transition of every input port, from the driver session.
proc set_port_transitions {ports point} {
  foreach port $ports {
    set name [get_full_name $port]
    if {$point ne "driver"} {
      set_input_transition $point $port
    } elseif {[dict exists $::driver_slews $name]} {
      lassign [dict get $::driver_slews $name] rise fall
      set_input_transition -rise $rise $port
      set_input_transition -fall $fall $port
    } else {
      fail "no driver transition for $name"
    }
  }
}

# The worst path of the corner's check from PORT on EDGE, or of the clocks'
# paths to an output.
proc worst_path {port edge direction} {
  if {$direction eq "input"} {
    return [lindex [find_timing_paths -${edge}_from $port -path_delay $::side -sort_by_slack] 0]
  }
  return [lindex [find_timing_paths -from [get_clocks $::clock_names] -${edge}_to $port -path_delay $::side -sort_by_slack] 0]
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}]
}

if {$phase in {driver top}} {
  # TOP SESSION
  foreach file [concat [list [setting CHECK_ODB] [setting CHECK_SPEF] $sdc] [setting CHECK_LIBS]] {
    if {![file readable $file]} {
      fail "missing file $file"
    }
  }
  define_corners $corner
  foreach library [setting CHECK_LIBS] {
    read_liberty -corner $corner $library
  }
  read_db [setting CHECK_ODB]
  # The SDC is read as after the clock tree, in function mode as it stands.
  # In the top phase its input drivers are dropped, as for the model, and
  # each port gets the transition that the driver gave it instead.
  set ::clock_tree_built 1
  if {$phase eq "top"} {
    rename set_driving_cell sdc_driving_cell
    proc set_driving_cell {args} {}
  }
  read_sdc $sdc
  if {$phase eq "top"} {
    rename set_driving_cell {}
    rename sdc_driving_cell set_driving_cell
  }
  if {![read_spef [setting CHECK_SPEF]]} {
    fail "[setting CHECK_SPEF] was not read"
  }
  set clock_ports [get_ports $clock_names]
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_names ? [continue] : $port}}]
  set outputs [all_outputs]

  if {$phase eq "driver"} {
    # DRIVER TRANSITIONS
    set rows {}
    foreach port [concat $clock_ports $inputs] {
      set pin [sta::find_pin [get_full_name $port]]
      lappend rows [join [list [get_full_name $port] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
    }
    write_rows $out/driver_$corner.tsv {port rise_ns fall_ns} $rows
    puts "top_model_check driver $corner: transitions of [llength $rows] ports"
    exit 0
  }

  # CONSTRAINTS AT THE PORTS
  # With the uncertainty at zero, the constraint of an input is read from the
  # arrival A at the port and its slack S, which leaves the SDC's input
  # delays with their reference registers as they are: setup is the period
  # of the capturing clock less A + S, hold A less S. A path that ends at no
  # check (the max delay from rst_n also ends at antenna diodes) or that
  # crosses clocks is listed, not compared.
  set driver_slews [dict create]
  foreach row [read_rows $out/driver_$corner.tsv] {
    lassign [split $row \t] name rise fall
    dict set driver_slews $name [list $rise $fall]
  }
  foreach clock $clock_names {
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
  }
  set_port_transitions $clock_ports driver
  set rows [list [join [list clock-period clk [get_property [get_clocks clk] period] hclk [get_property [get_clocks hclk] period] - - - -] \t]]
  foreach point $points {
    set_port_transitions $inputs $point
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set path [worst_path $port $edge input]
        if {$path eq ""} {
          continue
        }
        set slew [get_property [sta::find_pin $name] slew_${side}_$edge]
        set start [clock_name [get_property $path startpoint_clock]]
        set end [clock_name [get_property $path endpoint_clock]]
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set arrival [get_property [sta::find_pin $name] arrival_${side}_$edge]
        if {$end eq "-"} {
          set value -
          set note "no check"
        } elseif {$start ne "-" && $start ne $end} {
          set value -
          set note crossing
        } elseif {$side eq "max"} {
          set value [format %.5f [expr {[get_property [get_clocks $end] period] - ($arrival + $slack)}]]
          set note [expr {$start eq "-" ? "path delay" : "-"}]
        } else {
          set value [format %.5f [expr {$arrival - $slack}]]
          set note [expr {$start eq "-" ? "path delay" : "-"}]
        }
        lappend rows [join [list input $name $edge $point [format %.5f $slew] $end $value $endpoint $note] \t]
      }
    }
  }

  # CLOCK TO OUTPUT
  # The arrival at each output of its latest (slow) or earliest (fast) path
  # from a clock edge at the clock port, with the SDC's load and derates.
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set path [worst_path $port $edge output]
      if {$path eq ""} {
        continue
      }
      set arrival [format %.5f [expr {[$path data_arrival_time] * 1e9}]]
      set start [clock_name [get_property $path startpoint_clock]]
      lappend rows [join [list output $name $edge driver - $start $arrival [get_full_name [get_property $path startpoint]] -] \t]
    }
  }
  write_rows $out/top_$corner.tsv {kind port edge point slew_ns clock value_ns path_end note} $rows
  puts "top_model_check top $corner: [expr {[llength $rows] - 1}] port figures"
  exit 0
}

# MODEL SESSION
# The harness joins each of its ports to the model's pin of the same name,
# with no wire: the transitions set on its ports are those at the pins.
set model [setting CHECK_MODEL]
set harness [setting CHECK_HARNESS]
foreach file [list $model $harness $sdc] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
if {![read_liberty $model]} {
  fail "$model was not read"
}
read_verilog $harness
if {![link_design top_model_harness]} {
  fail "the harness does not link"
}
set rows [read_rows $out/top_$corner.tsv]
set periods [lrange [split [lindex $rows 0] \t] 1 4]
if {[lindex [split [lindex $rows 0] \t] 0] ne "clock-period" || [llength $periods] != 4} {
  fail "no clock periods in $out/top_$corner.tsv"
}
foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
# Propagated clocks, so that each check is read at the clock pin's own
# transition rather than an ideal edge.
set_propagated_clock [all_clocks]

# The SDC's loads and derates: the model's delays are written without
# derates and are derated where the model is read, its checks not.
set channel [open $sdc]
set text [read $channel]
close $channel
set count 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_(timing_derate|load)\s} $line]} {
    eval $line
    incr count
  }
}
if {!$count} {
  fail "$sdc sets no load or derate"
}

set driver_slews [dict create]
foreach row [read_rows $out/driver_$corner.tsv] {
  lassign [split $row \t] name rise fall
  dict set driver_slews $name [list $rise $fall]
}
set clock_ports [get_ports $clock_names]
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_names ? [continue] : $port}}]
set ports [dict create]
foreach port [concat $inputs [all_outputs]] {
  dict set ports [get_full_name $port] $port
}
set_port_transitions $clock_ports driver

# Each input is launched by the clock that captures it in the top, and each
# output is timed against the clock that launches it there, so that its
# paths are reported.
set launched [dict create input {} output {}]
foreach row [lrange $rows 1 end] {
  lassign [split $row \t] kind name edge point slew clock value
  if {$clock ne "-"} {
    if {![dict exists $ports $name]} {
      fail "the harness has no port $name"
    }
    dict set launched $kind $name $clock
  }
}
dict for {name clock} [dict get $launched input] {
  set_input_delay 0 -clock $clock [dict get $ports $name]
}
dict for {name clock} [dict get $launched output] {
  set_output_delay 0 -clock $clock [dict get $ports $name]
}

set results {}
foreach point $points {
  set_port_transitions $inputs $point
  foreach row [lrange $rows 1 end] {
    lassign [split $row \t] kind name edge row_point slew clock
    if {$clock eq "-" || ($kind eq "input" && $row_point ne $point) || ($kind eq "output" && $point ne "driver")} {
      continue
    }
    set port [dict get $ports $name]
    if {$kind eq "input"} {
      set slack [get_property $port slack_${side}_$edge]
      set value unconstrained
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        set value [format %.5f [expr {$side eq "max" ? [get_property [get_clocks $clock] period] - $slack : -$slack}]]
      }
    } else {
      set path [worst_path $port $edge output]
      set value [expr {$path eq "" ? "unconstrained" : [format %.5f [expr {[$path data_arrival_time] * 1e9}]]}]
    }
    lappend results [join [list $kind $name $edge $row_point $value] \t]
  }
}
write_rows $out/model_$corner.tsv {kind port edge point value_ns} $results
puts "top_model_check model $corner: [llength $results] port figures"
