proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "FAIL  model_timing $::corner: $text"
  exit 1
}

set corner [setting MODEL_CORNER ""]
set out [setting MODEL_OUT ""]
set no_spef [setting MODEL_NO_SPEF 0]
set no_top_tree [setting MODEL_NO_TOP_TREE 0]
set partition_module sde_correlator
set top_module priego_sde
set names [list CORNER $corner]
set top_netlist [setting MODEL_TOP_NETLIST build/$top_module/6_final.v]
set top_spef [string map $names [setting MODEL_TOP_SPEF build/$top_module/6_final_CORNER.spef]]
set top_sdc [setting MODEL_TOP_SDC constraints/$top_module/func.sdc]
set model [string map $names [setting MODEL_LIBERTY build/$partition_module/views/${partition_module}_CORNER.lib]]
if {$corner ni {slow fast} || $out eq ""} {
  fail "MODEL_CORNER (slow or fast) and MODEL_OUT must be set"
}

# LIBRARIES
set conditions [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[lindex $conditions 0].lib]
foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_[lindex $conditions 1].lib
}
lappend libraries $model
set files [list {*}$libraries $top_netlist $top_sdc]
if {!$no_spef} {
  lappend files $top_spef
}
foreach file $files {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
foreach library $libraries {
  read_liberty $library
}

# NETLIST AND PARASITICS
read_verilog $top_netlist
if {![link_design $top_module]} {
  fail "$top_module does not link"
}
set contexts {}
set unlinked {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  } elseif {[get_name $cell] eq $partition_module} {
    dict set contexts [get_full_name $instance] $instance
  }
}
$instances finish
if {[llength $unlinked]} {
  fail "[llength $unlinked] unlinked instances, as [join [lrange $unlinked 0 4] {, }]"
}
if {![dict size $contexts]} {
  fail "no instance of $partition_module is timed by its Liberty model"
}
if {!$no_spef && ![read_spef $top_spef]} {
  fail "$top_spef was not read"
}

# CONSTRAINTS
# As in flat timing, but the port budgets count from the latency of flat
# timing's own reference register: flat timing takes the register nearest the
# mean of both levels' registers, and the model session sees only the top's,
# whose mean was up to 0.07 ns earlier (fast corner, run r17). Each clock's
# reference here is the top register whose latency is nearest that one, and
# each port delay that counts from it is moved by what that register's
# latency differs from flat timing's reference (0.046 ns at slow on r17): an
# input's delay by the difference, an output's by its negative.
set references [setting MODEL_REFERENCES build/flat/references.tsv]
if {![file readable $references]} {
  fail "missing file $references, flat timing's reference registers"
}
set channel [open $references]
set targets {}
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  lassign [split $line \t] - mode_name corner_name clock pin latency
  if {$mode_name eq "func" && $corner_name eq $corner} {
    dict set targets $clock $latency
  }
}
close $channel
proc model_reference {clock} {
  if {![dict exists $::targets $clock]} {
    fail "no reference latency of $clock at $::corner in $::references"
  }
  set target [expr {[dict get $::targets $clock] * 1e-9}]
  lassign [::clock_arrival::measure $clock] name pins means
  set best ""
  dict for {pin corners} $pins {
    set latency [lindex [dict values $corners] 0]
    if {$best eq "" || abs($target - $latency) < abs($offset)} {
      set best $pin
      set offset [expr {$target - $latency}]
    }
  }
  if {$best eq ""} {
    fail "no top register of $clock"
  }
  dict set ::reference_offsets $clock $offset
  puts [format "model_timing %s: %s counts from %s, %+.4f ns to flat timing's reference, by which its port delays move" \
    $::corner $clock [get_full_name $best] [expr {$offset * 1e9}]]
  return [list -clock $clock -reference_pin $best]
}
set reference_offsets [dict create]

# A port delay that counts from a reference register, moved by the offset of
# its clock's reference: SIGN 1 for an input, -1 for an output.
proc shift_port_delay {command sign args} {
  set at [lsearch -exact $args -clock]
  if {$at >= 0 && "-reference_pin" in $args} {
    set clock [lindex $args $at+1]
    if {![dict exists $::reference_offsets $clock]} {
      fail "a port delay of $clock counts from a reference pin that the model check did not choose"
    }
    set value [lindex $args end-1]
    if {![string is double -strict $value]} {
      fail "the port delay '$value' in '$command $args' is no number"
    }
    lset args end-1 [expr {$value + $sign * [dict get $::reference_offsets $clock] * 1e9}]
  }
  $command {*}$args
}
set channel [open $top_sdc]
set text [read $channel]
close $channel
set count [regsub -all {\[at_mean_arrival (\w+)\]} $text {[model_reference \1]} text]
if {!$count} {
  fail "$top_sdc takes no port budget from at_mean_arrival"
}
set model_sdc $out/model_${corner}_func.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel
source scripts/top_sdc.tcl
rename ::set_input_delay ::model_set_input_delay
rename ::set_output_delay ::model_set_output_delay
proc ::set_input_delay {args} { shift_port_delay ::model_set_input_delay 1 {*}$args }
proc ::set_output_delay {args} { shift_port_delay ::model_set_output_delay -1 {*}$args }
read_top_sdc $model_sdc $no_top_tree
rename ::set_input_delay {}
rename ::set_output_delay {}
rename ::model_set_input_delay ::set_input_delay
rename ::model_set_output_delay ::set_output_delay

# PIN SLACK
set rows [list [join {context port direction corner check model_slack_ns} \t]]
dict for {context instance} $contexts {
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    foreach {side check} {max setup min hold} {
      set value [get_property $pin slack_$side]
      set slack unconstrained
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set slack [format %.3f $value]
      }
      lappend rows [join [list $context [$pin port_name] $direction $corner $check $slack] \t]
    }
  }
  $pins finish
}
set channel [open $out/model_$corner.tsv w]
puts $channel [join $rows \n]
close $channel
puts "model_timing $corner: [expr {[llength $rows] - 1}] pin slacks of [dict size $contexts] instances"
