# Usage: scripts/flat_timing.sh [--no-spef] [--no-top-tree] [--run NAME] [--partition-netlist FILE] [--partition-spef FILE] [--partition-sdc FILE] [--partition-views FILE] [--top-netlist FILE] [--top-spef FILE] [--top-sdc FILE] [--top-odb FILE] OUT_DIR

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out [setting FLAT_OUT ""]
set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
set no_spef [setting FLAT_NO_SPEF 0]
set no_top_tree [setting FLAT_NO_TOP_TREE 0]
set estimate {}
if {$no_spef} { lappend estimate "no parasitics" }
if {$no_top_tree} { lappend estimate "ideal top clock" }
set basis [expr {[llength $estimate] ? "ESTIMATE ([join $estimate {, }])" : "extracted"}]
set prefix [expr {[llength $estimate] ? "$basis " : ""}]

proc say {text} {
  puts "$::prefix$text"
}

proc fail {text} {
  say "FAIL  flat_timing [expr {$::corner eq "" ? "" : "$::mode $::corner: "}]$text"
  exit 1
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc write_lines {file lines} {
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

proc read_table {file} {
  set channel [open $file r]
  set rows [split [string trimright [read $channel] \n] \n]
  close $channel
  return $rows
}

# {bus place} of a port bit, the place naming the instance and the bit
proc bus_of {context bit} {
  set bus [regsub {\[[0-9]+\]$} $bit {}]
  return [list $bus [expr {$bus eq $bit ? $context : "$context [string range $bit [string length $bus] end]"}]]
}

if {$out eq ""} {
  fail "no output folder given"
}
file mkdir $out

# INPUTS
# MODE and CORNER in a path stand for the mode's and the corner's names.
set modes {func shift}
set corners {slow fast}
set partition_module sde_correlator
set top_module priego_sde
set partition_netlist [setting FLAT_PARTITION_NETLIST build/$partition_module/6_final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/$top_module/6_final.v]
set partition_spef [setting FLAT_PARTITION_SPEF build/$partition_module/6_final_CORNER.spef]
set top_spef [setting FLAT_TOP_SPEF build/$top_module/6_final_CORNER.spef]
set partition_sdc [setting FLAT_PARTITION_SDC constraints/$partition_module/MODE.sdc]
set partition_written_sdc [setting FLAT_PARTITION_WRITTEN_SDC build/$partition_module/views/$partition_module.sdc]
set top_sdc [setting FLAT_TOP_SDC constraints/$top_module/MODE.sdc]
set partition_views [setting FLAT_PARTITION_VIEWS build/$partition_module/views/${partition_module}_CORNER.lib]
set top_odb [setting FLAT_TOP_ODB build/$top_module/6_final.odb]

# DRIVER
# Each mode and corner runs in an sta session of its own, all four at once on
# one thread each, and this session merges their tables.
if {$corner eq ""} {
  set start [clock seconds]
  file delete -force {*}[glob -nocomplain $out/*.tsv $out/*.csv $out/*.rst $out/summary.txt $out/pin_wires.log $out/slow $out/fast]
  set runs {}
  foreach mode_name $modes {
    file delete -force $out/$mode_name
    foreach corner_name $corners {
      file mkdir $out/$mode_name/$corner_name
      set ::env(FLAT_MODE) $mode_name
      set ::env(FLAT_CORNER) $corner_name
      set command [list [info nameofexecutable] -no_splash -threads 1 -exit [file normalize [info script]]]
      set log $out/$mode_name/$corner_name/run.log
      lappend runs "$mode_name $corner_name" [open |[concat $command [list >& $log]] w] $log
    }
  }
  unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

  # The top's drivers and wires at the partition inputs come from the
  # layout, in an openroad session beside the timing sessions.
  set ::env(PIN_WIRES_ODB) $top_odb
  set ::env(PIN_WIRES_MODULE) $partition_module
  set ::env(PIN_WIRES_OUT) $out/pin_wires.tsv
  set command [list openroad -exit -no_init -threads 1 [file join [file dirname [file normalize [info script]]] pin_wires.tcl]]
  lappend runs "pin wires" [open |[concat $command [list >& $out/pin_wires.log]] w] $out/pin_wires.log

  set broken {}
  foreach {name pipe log} $runs {
    if {![catch {close $pipe}]} continue
    set reason "stopped ($::errorCode)"
    foreach line [expr {[file readable $log] ? [read_table $log] : {}}] {
      if {[regexp {FAIL  (?:flat_timing \S+ \S+|pin_wires): (.*)$} $line -> text] || [regexp {^(Error.*)$} $line -> text]} {
        set reason $text
      }
    }
    dict lappend broken $reason $name
  }
  if {[dict size $broken]} {
    fail "[join [lmap {reason names} $broken {string cat [join $names {, }] ": " $reason}] {; }], logs in $out/MODE/CORNER/run.log and $out/pin_wires.log"
  }

  # MERGED TABLES
  foreach table {port_bits clock_groups sram_clock references} {
    set lines {}
    foreach mode_name $modes {
      set counts {}
      foreach corner_name $corners {
        set rows [read_table $out/$mode_name/$corner_name/$table.tsv]
        if {[llength $rows] < 2} {
          fail "$out/$mode_name/$corner_name/$table.tsv has no rows"
        }
        if {![llength $lines]} {
          lappend lines [lindex $rows 0]
        }
        lappend lines {*}[lrange $rows 1 end]
        lappend counts [llength $rows]
      }
      if {[lindex $counts 0] != [lindex $counts 1]} {
        fail "$table.tsv of $mode_name has [join $counts { and }] rows at slow and fast"
      }
    }
    write_lines $out/$table.tsv $lines
    set merged($table) $lines
  }

  set numbers {setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations
    cross_in_setup cross_out_setup cross_in_hold cross_out_hold unannotated}
  foreach mode_name $modes {
    foreach corner_name $corners {
      set key "$mode_name $corner_name"
      foreach row [read_table $out/$mode_name/$corner_name/figures.tsv] {
        lassign [split $row \t] name value
        dict set figures $key $name $value
      }
      foreach name $numbers {
        if {![dict exists $figures $key $name] || ![string is double -strict [dict get $figures $key $name]]} {
          fail "figure $name of $key is missing or not a number"
        }
      }
    }
  }

  # PIN WIRES
  if {![file readable $out/pin_wires.tsv]} {
    fail "no table of the top's drivers and wires, $out/pin_wires.tsv ($out/pin_wires.log)"
  }
  set rows [read_table $out/pin_wires.tsv]
  set wire_header [split [lindex $rows 0] \t]
  set wires {}
  foreach line [lrange $rows 1 end] {
    set entry {}
    foreach field $wire_header value [split $line \t] {
      dict set entry $field $value
    }
    dict set wires "[dict get $entry context] [dict get $entry port]" $entry
  }
  if {![dict size $wires]} {
    fail "$out/pin_wires.tsv has no rows"
  }

  # SOURCE LINE
  # Names the run, the commit and every database read, with the start of
  # its sha256, so that a table can be traced to what was timed.
  set files [list $top_netlist $partition_netlist]
  if {!$no_spef} {
    foreach corner_name $corners {
      lappend files [string map [list CORNER $corner_name] $top_spef] [string map [list CORNER $corner_name] $partition_spef]
    }
  }
  set sources {}
  foreach file $files {
    if {[catch {exec sha256sum $file} sum]} {
      fail "no checksum of $file: $sum"
    }
    lappend sources "$file [string range $sum 0 11]"
  }
  if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit "no commit"
  } elseif {[catch {exec git status --porcelain} changes] || $changes ne ""} {
    append commit " with local changes"
  }
  set run [setting FLAT_RUN "unnamed"]
  set source_line "Generated by scripts/flat_timing.tcl at [clock format $start -gmt 1 -format {%Y-%m-%d %H:%M UTC}], run $run, commit $commit, $basis, from [join $sources {, }]."

  # The hand-off counts the timed files of the source line, so the views and
  # the layout are named on a line of their own.
  set sources {}
  foreach file [concat [lmap corner_name $corners {string map [list CORNER $corner_name] $partition_views}] [list $top_odb]] {
    if {[catch {exec sha256sum $file} sum]} {
      fail "no checksum of $file: $sum"
    }
    lappend sources "$file [string range $sum 0 11]"
  }
  set limit_line "Slew limits read from [join [lrange $sources 0 end-1] {, }], the top's drivers and wires from [lindex $sources end]."

  # PORT TABLE
  # Every bit in every instance, mode, corner and check. Fields with a comma
  # are quoted for the CSV.
  set header [split [lindex $merged(port_bits) 0] \t]
  lassign [lmap field {context port direction mode corner check margin_ns verdict} {lsearch -exact $header $field}] \
    context_column port_column direction_column mode_column corner_column check_column margin_column verdict_column
  set electrical_columns [lmap field {slew_ns slew_limit_ns slew_verdict top_load_ff load_assumed_ff} {lsearch -exact $header $field}]
  if {-1 in $electrical_columns} {
    fail "port_bits.tsv lacks a slew or load column"
  }
  set lines [list "# $source_line" "# $limit_line" [join $header ,]]
  set worst {}
  set misses {}
  set buses {}
  set slews {}
  set loads {}
  foreach line [lrange $merged(port_bits) 1 end] {
    set row [split $line \t]
    lappend lines [join [lmap field $row {
      if {[regexp {[,"]} $field]} { string cat \" [string map {\" \"\"} $field] \" } else { set field }
    }] ,]
    lassign [lmap column [list $context_column $port_column $direction_column $mode_column $corner_column $check_column $margin_column $verdict_column] {lindex $row $column}] \
      context bit direction mode_name corner_name check margin verdict
    lassign [lmap column $electrical_columns {lindex $row $column}] slew limit slew_verdict load assumed

    # Slews and loads, once a pin
    if {$direction eq "input" && $check ne "clock"} {
      if {![string is double -strict $slew] || ![string is double -strict $limit]} {
        fail "$context $bit has no slew against a limit at $mode_name $corner_name"
      }
      dict set slews "$mode_name $corner_name" "$context $bit" [list $slew $limit $slew_verdict]
    } elseif {$direction eq "output"} {
      if {!$no_spef && ![string is double -strict $load] && $load ne "open"} {
        fail "$context $bit has no top load at $mode_name $corner_name"
      }
      dict set loads "$mode_name $corner_name" "$context $bit" [list $load $assumed]
    }
    if {$verdict in {miss unconstrained}} {
      lappend misses "$context $bit $mode_name $corner_name $check $margin"
    }
    if {[string is double -strict $margin] && (![dict exists $worst $check] || $margin < [lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $margin "$context $bit $mode_name $corner_name"]
    }

    # Worst bit of each bus for the short table
    if {$check eq "clock"} continue
    set bus [regsub {\[[0-9]+\]$} $bit {}]
    set place [expr {$bus eq $bit ? $context : "$context [string range $bit [string length $bus] end]"}]
    set key [list $mode_name $bus]
    if {![dict exists $buses $key]} {
      dict set buses $key [dict create direction $direction bits {} misses 0]
    }
    set entry [dict get $buses $key]
    if {$bit ni [dict get $entry bits]} {
      dict lappend entry bits $bit
    }
    if {$verdict in {miss unconstrained}} {
      dict incr entry misses
    }
    set cell "$corner_name $check"
    if {$check eq "case"} {
      dict set entry held "held at [lindex $row [lsearch -exact $header budget_ns]]"
    } elseif {[string is double -strict $margin]} {
      if {![dict exists $entry $cell] || $margin < [lindex [dict get $entry $cell] 0]} {
        dict set entry $cell [list $margin $place]
      }
    } elseif {$verdict ne "reference" && ![dict exists $entry $cell]} {
      dict set entry $cell [list $verdict ""]
    }
    dict set buses $key $entry
  }
  write_lines $out/ports.csv $lines

  # Worst slew and top load of each bus
  dict for {key pins} $slews {
    lassign $key mode_name corner_name
    dict for {pin figure} $pins {
      lassign [bus_of {*}$pin] bus place
      lassign $figure slew limit slew_verdict
      set cell "slew $corner_name"
      if {![dict exists $buses [list $mode_name $bus] $cell]} {
        dict set buses [list $mode_name $bus] $cell [list $slew $limit $place 0 0]
      }
      lassign [dict get $buses [list $mode_name $bus] $cell] worst_slew - worst_place over count
      if {$slew > $worst_slew} {
        lassign [list $slew $place] worst_slew worst_place
      }
      dict set buses [list $mode_name $bus] $cell [list $worst_slew $limit $worst_place [expr {$over + ($slew_verdict eq "over")}] [incr count]]
    }
  }
  set assumed_loads {}
  dict for {key pins} $loads {
    lassign $key mode_name corner_name
    dict for {pin figure} $pins {
      lappend assumed_loads [lindex $figure 1]
      lassign [bus_of {*}$pin] bus place
      set load [lindex $figure 0]
      if {![string is double -strict $load]} continue
      set entry [dict get $buses [list $mode_name $bus]]
      if {![dict exists $entry load] || $load > [lindex [dict get $entry load] 0]} {
        dict set buses [list $mode_name $bus] load [list $load "$place, $corner_name"]
      }
    }
  }
  set assumed_loads [lsort -unique $assumed_loads]

  set title "Partition ports in flat timing"
  set lines [list $title [string repeat = [string length $title]] "" $source_line "" $limit_line ""]
  lappend lines "Each row gives the least margin of a port over its bits and the four instances, setup at the slow corner and hold at the fast one, with the bit and instance where it falls.\
    An input is held against its input delay and an output against the time the partition was closed to.\
    Misses count every check at both corners. Every bit is in ports.csv beside this table."
  lappend lines "" "An input's slew is the worst transition at the loads inside the instance, over its bits and the four instances, against the max_transition of the corner's partition view, with the count of pin bits over it.\
    An output's top load is the top net's wire from the top's SPEF and the pins of the top's loads, the largest over its bits, the instances and both corners, against the [join $assumed_loads { or }] fF that the partition was closed with."
  foreach mode_name $modes {
    lappend lines "" ".. list-table:: [dict get {func "Function mode" shift "Shift mode"} $mode_name] ($mode_name), margins and slews in ns, loads in fF" "   :header-rows: 1" ""
    lappend lines "   * - port" "     - dir" "     - bits" "     - setup, slow" "     - hold, fast" "     - misses" "     - slew, slow" "     - slew, fast" "     - top load"
    dict for {key entry} $buses {
      lassign $key bus_mode bus
      if {$bus_mode ne $mode_name} continue
      set cells {}
      foreach {corner_name check} {slow setup fast hold} {
        if {[dict exists $entry held]} {
          lappend cells [dict get $entry held]
        } elseif {[dict exists $entry "$corner_name $check"]} {
          lassign [dict get $entry "$corner_name $check"] margin place
          lappend cells [expr {$place eq "" ? $margin : "$margin ($place)"}]
        } else {
          lappend cells -
        }
      }
      foreach corner_name $corners {
        if {[dict exists $entry "slew $corner_name"]} {
          lassign [dict get $entry "slew $corner_name"] slew limit place over count
          lappend cells "$slew ($place), $over of $count over $limit"
        } else {
          lappend cells -
        }
      }
      lappend cells [expr {[dict exists $entry load] ? "[lindex [dict get $entry load] 0] ([lindex [dict get $entry load] 1])" : "-"}]
      set width [llength [dict get $entry bits]]
      lappend lines "   * - ``$bus``" "     - [dict get {input in output out} [dict get $entry direction]]" "     - $width" \
        "     - [lindex $cells 0]" "     - [lindex $cells 1]" "     - [dict get $entry misses]" \
        "     - [lindex $cells 2]" "     - [lindex $cells 3]" "     - [lindex $cells 4]"
    }
  }

  # SLOWEST INPUTS
  # The ten worst slews in function mode at the slow corner, with the top's
  # driver, its distance to the pin and the routed length of the top net.
  if {![dict exists $slews "func slow"]} {
    fail "no input slew in function mode at the slow corner"
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {pin figure} [dict get $slews "func slow"] {list $pin [lindex $figure 0] [lindex $figure 1]}]]
  set slowest {}
  foreach item [lrange $ranked 0 9] {
    lassign $item pin slew limit
    if {![dict exists $wires $pin]} {
      fail "$out/pin_wires.tsv has no row for $pin"
    }
    set wire [dict get $wires $pin]
    foreach field {distance_um routed_um} {
      if {![string is double -strict [dict get $wire $field]]} {
        fail "$pin has no $field in $out/pin_wires.tsv ([dict get $wire driver_cell])"
      }
    }
    lappend slowest [list $pin $slew $limit [dict get $wire driver_pin] [dict get $wire driver_cell] [dict get $wire distance_um] [dict get $wire routed_um] [dict get $wire net]]
  }
  lappend lines "" ".. list-table:: Slowest input pins, function mode, slow corner" "   :header-rows: 1" ""
  lappend lines "   * - pin" "     - slew (ns)" "     - limit (ns)" "     - top driver" "     - distance (um)" "     - top net routed (um)"
  foreach item $slowest {
    lassign $item pin slew limit driver cell distance routed net
    lappend lines "   * - [lindex $pin 0] ``[lindex $pin 1]``" "     - $slew" "     - $limit" "     - ``$driver`` ($cell)" "     - $distance" "     - $routed (``$net``)"
  }
  write_lines $out/ports.rst $lines

  # SUMMARY
  set lines {}
  foreach key [dict keys $figures] {
    foreach side {setup hold} {
      set figure [dict get $figures $key]
      lappend lines "$prefix$side at $key: worst slack [dict get $figure ${side}_wns] ns, total [dict get $figure ${side}_tns] ns,\
        [dict get $figure ${side}_violations] endpoints violated, across partition edges [dict get $figure cross_in_$side] ns in and [dict get $figure cross_out_$side] ns out"
    }
  }
  set spreads {}
  foreach line [lrange $merged(clock_groups) 1 end] {
    lassign [split $line \t] - mode_name corner_name clock group kind count minimum mean maximum spread
    if {$group ne "all" || $kind ne "all"} continue
    lappend lines "$prefix$clock at $mode_name $corner_name, $count sinks of both levels: insertion $minimum to $maximum ns, mean $mean, spread $spread ns"
    if {$mode_name eq "func"} {
      lappend spreads "$clock $corner_name $spread"
    }
  }
  set late {}
  set banks {}
  foreach line [lrange $merged(sram_clock) 1 end] {
    set row [split $line \t]
    lassign $row - mode_name corner_name level name
    if {$level ne "top"} continue
    dict incr banks "$mode_name $corner_name"
    if {[lindex $row end] ne "met"} {
      dict lappend late "$mode_name $corner_name" $name
    }
  }
  set counts [lmap {key count} $banks {string cat [expr {[dict exists $late $key] ? [llength [dict get $late $key]] : 0}] " of $count at $key"}]
  set sram_text "banks clocked after their capture registers [join $counts {, }]"
  lappend lines "$prefix$sram_text"
  set port_text "worst port margin"
  foreach check {setup hold} {
    if {![dict exists $worst $check]} {
      fail "no port has a $check margin"
    }
    lassign [dict get $worst $check] margin place
    append port_text " $check $margin ns ($place)"
  }
  append port_text ", [llength $misses] bit rows below budget"
  lappend lines "$prefix$port_text"

  # Slews, loads and the slowest inputs
  set slew_over {}
  set slew_texts {}
  foreach mode_name $modes {
    foreach corner_name $corners {
      set key "$mode_name $corner_name"
      set ranked [lsort -real -decreasing -index 1 [lmap {pin figure} [dict get $slews $key] {list $pin {*}$figure}]]
      set over [lmap item $ranked {expr {[lindex $item 3] eq "over" ? $item : [continue]}}]
      dict set slew_over $key $over
      lassign [lindex $ranked 0] pin slew limit
      lappend lines "${prefix}input slew at $key: worst $slew ns ($pin, limit $limit ns), [llength $over] of [llength $ranked] pins over their limits"
      if {$mode_name eq "func"} {
        lappend slew_texts "$corner_name $slew ns ([llength $over] over)"
      }
    }
  }
  foreach corner_name $corners {
    set pins [dict get $loads "func $corner_name"]
    if {$no_spef} {
      lappend lines "${prefix}top load of the outputs at $corner_name: not measured without SPEF"
      continue
    }
    set ranked [lsort -real -decreasing -index 1 [lmap {pin figure} $pins {expr {[lindex $figure 0] eq "open" ? [continue] : [list $pin {*}$figure]}}]]
    set above [lmap item $ranked {expr {[lindex $item 1] > [lindex $item 2] ? $item : [continue]}}]
    lassign [lindex $ranked 0] pin load assumed
    lappend lines "${prefix}top load of the outputs at $corner_name: worst $load fF ($pin) against $assumed fF assumed,\
      [llength $above] of [llength $ranked] above it, [expr {[dict size $pins] - [llength $ranked]}] more open in the top"
  }
  foreach item $slowest {
    lassign $item pin slew limit driver cell distance routed net
    lappend lines "${prefix}slow input at func slow: $slew ns at $pin, driven by $driver ($cell) $distance um away, top net $net $routed um routed"
  }
  set unannotated [tcl::mathfunc::max {*}[lmap key [dict keys $figures] {dict get $figures $key unannotated}]]
  set slack_text [join [lmap mode_name $modes {string cat "$mode_name setup slow " [dict get $figures "$mode_name slow" setup_wns] \
    " ns, hold fast " [dict get $figures "$mode_name fast" hold_wns] " ns"}] ", "]
  set summary [format "flat_timing: %s %s, %s, input slew func %s, clock spread %s, %s, unannotated nets %s, %d s, tables in %s" \
    $basis $slack_text $port_text [join $slew_texts {, }] [join $spreads {, }] $sram_text [expr {$no_spef ? "not checked" : $unannotated}] \
    [expr {[clock seconds] - $start}] $out]
  lappend lines $summary

  # VERDICT
  # Every mode and corner counts, hold at slow and setup at fast as well.
  set problems {}
  dict for {key figure} $figures {
    foreach side {setup hold} {
      if {[dict get $figure ${side}_wns] < 0} {
        lappend problems "$side [dict get $figure ${side}_wns] ns at $key"
      }
    }
  }
  if {[llength $misses]} {
    lappend problems "[llength $misses] port bit rows below budget, as [join [lrange $misses 0 2] {; }]"
  }
  dict for {key names} $late {
    lappend problems "[llength $names] banks clocked after their capture registers at $key, as [lindex $names 0]"
  }
  dict for {key over} $slew_over {
    if {[llength $over]} {
      lappend problems "[llength $over] input pins over their slew limit at $key, as [join [lmap item [lrange $over 0 2] {
        lassign $item pin slew limit
        string cat $pin " " $slew " ns against " $limit
      }] {; }]"
    }
  }
  if {[llength $problems]} {
    lappend lines "${prefix}FAIL  flat_timing: [join $problems {, }], ports in $out/ports.csv"
  }
  write_lines $out/summary.txt $lines
  puts $summary
  if {[llength $problems]} {
    say "FAIL  flat_timing: [join $problems {, }], ports in $out/ports.csv"
    exit 1
  }
  exit 0
}

# SESSION OF ONE MODE AND CORNER
proc report_file {name body {lines {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$name: $message"
  }
  foreach line [split $text \n] {
    lappend lines "$::prefix$line"
  }
  write_lines $::out/$::mode/$::corner/$name $lines
  return $text
}

proc loads {vertex} {
  set found {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      lappend found [$edge to_pin]
    }
  }
  $edges finish
  return $found
}

proc vertex {pin} {
  return [lindex [$pin vertices] 0]
}

# Partition netlists are flat, so a leaf's parent names its level.
proc level {pin} {
  if {[$pin is_top_level_port]} {
    return top
  }
  set parent [[$pin instance] parent]
  return [expr {$parent eq [sta::top_instance] ? "top" : [get_full_name $parent]}]
}

proc arrival {pin side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$times]
}

proc slack {pins side} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return unconstrained
  }
  return [format %.3f $worst]
}

# {clock {early late}} in seconds at a sink's active edge, from the clock's
# own edge. Clock gates drive clocks and are no sinks, so they give nothing.
proc clock_arrivals {pin} {
  set vertex [vertex $pin]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  set found {}
  if {$active eq ""} {
    return $found
  }
  foreach side {min max} {
    set paths [$vertex path_iterator $active $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {![dict exists $found $clock]} {
        dict set found $clock [list $time $time]
      }
      lassign [dict get $found $clock] early late
      dict set found $clock [expr {$side eq "min" ? [list [expr {min($early, $time)}] $late] : [list $early [expr {max($late, $time)}]]}]
    }
    $paths finish
  }
  return $found
}

proc pins_of {instance pattern} {
  set found {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[string match $pattern [$pin port_name]]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc spef_design {file} {
  set channel [open $file r]
  set design ""
  for {set count 0} {$count < 50 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} break
  }
  close $channel
  return $design
}

# {pin limit} for every input pin of a Liberty view, the limit its
# max_transition in ns or "" where it has none. A pin of a bus without a
# limit of its own takes the bus's, as Liberty has it.
proc view_limits {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  if {![regexp {\mtime_unit\s*:\s*"?(1|10|100)(ns|ps)"?\s*;} $text -> value unit]} {
    error "no time_unit of 1ns, 100ps, 10ps or 1ps"
  }
  set scale [expr {$value * ($unit eq "ns" ? 1.0 : 0.001)}]
  set depth 0
  set groups {}
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{} $line -> kind name]} {
      set bus [expr {[llength $groups] && [lindex $groups end 1] eq "bus" ? [lindex $groups end 2] : ""}]
      lappend groups [list [expr {$depth + 1}] $kind $name]
      dict set found [list $kind $name] [dict create direction "" max_transition "" bus $bus]
    } elseif {[llength $groups] && [lindex $groups end 0] == $depth
        && [regexp {^\s*(direction|max_transition)\s*:\s*"?([^";\s]+)"?\s*;} $line -> attribute value]} {
      dict set found [lrange [lindex $groups end] 1 2] $attribute $value
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    while {[llength $groups] && [lindex $groups end 0] > $depth} {
      set groups [lrange $groups 0 end-1]
    }
  }
  set limits {}
  dict for {key entry} $found {
    lassign $key kind name
    if {$kind ne "pin"} continue
    set bus [dict get $entry bus]
    foreach attribute {direction max_transition} {
      if {[dict get $entry $attribute] eq "" && $bus ne "" && [dict exists $found [list bus $bus]]} {
        dict set entry $attribute [dict get $found [list bus $bus] $attribute]
      }
    }
    if {[dict get $entry direction] ne "input"} continue
    set limit [dict get $entry max_transition]
    dict set limits $name [expr {[string is double -strict $limit] ? $limit * $scale : $limit}]
  }
  if {![dict size $limits]} {
    error "no input pin"
  }
  return $limits
}

# {net capacitance} in fF for every net of a SPEF, from the totals of its
# D_NET lines, which hold the wire alone (PIN_CAP NONE).
proc spef_wire_caps {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $text -> value unit]} {
    error "no C_UNIT in PF or FF"
  }
  if {![regexp -line {^\*DESIGN_FLOW.*"PIN_CAP NONE"} $text]} {
    error "its net totals may hold pin capacitance (no PIN_CAP NONE)"
  }
  set scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
  set start [string first "\n*D_NET " $text]
  if {$start < 0} {
    error "no D_NET"
  }
  set map {}
  foreach {- index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} [string range $text 0 $start]] {
    dict set map *$index $name
  }
  set caps {}
  foreach {- name total} [regexp -all -inline -line {^\*D_NET\s+(\S+)\s+(\S+)} [string range $text $start end]] {
    if {[dict exists $map $name]} {
      set name [dict get $map $name]
    }
    dict set caps [regsub -all {\\(.)} $name {\1}] [expr {$total * $scale}]
  }
  return $caps
}

set start [clock seconds]
set here $out/$mode/$corner
file mkdir $here
set names [list MODE $mode CORNER $corner]
foreach name {partition_spef top_spef partition_sdc top_sdc partition_views} {
  set $name [string map $names [set $name]]
}
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# PARTITION BUDGETS
# Read from the partition's SDC by scripts/sdc_budgets.tcl, so that a revised
# budget needs no change here.
source [file join [file dirname [info script]] sdc_budgets.tcl]
if {[catch {read_sdc_budgets $partition_sdc} budget_lines]} {
  fail $budget_lines
}

# The abstract writes the function-mode constraints that the routed
# partition was timed with. Budgets that differ from them were not what the
# partition was closed with, as after a revision that is not yet built, so
# the run stops rather than hold the top against them.
if {$mode eq "func"} {
  if {![file readable $partition_written_sdc]} {
    fail "missing file $partition_written_sdc, the constraints that the partition was closed with"
  }
  set channel [open $partition_written_sdc r]
  set written [split [read $channel] \n]
  close $channel
  set differ {}
  set count 0
  foreach line $written {
    if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s(.*)\[get_ports \{([^\}]+)\}\]\s*$} $line -> direction value options port]} continue
    incr count
    foreach name $port {
      foreach side {max min} {
        if {[regexp -- {-(max|min)\M} $options -> only] && $only ne $side} continue
        set budget [budget_of $budget_lines $direction $name $side]
        if {$budget eq "" || abs($budget - $value) > 1e-4} {
          lappend differ "$name $side [format %g $value] against [expr {$budget eq "" ? "none" : $budget}]"
        }
      }
    }
  }
  if {!$count} {
    fail "$partition_written_sdc has no port delays"
  }
  if {[llength $differ]} {
    fail "the partition was closed with other budgets than $partition_sdc gives, [llength $differ] in all, as [join [lrange $differ 0 2] {, }] ($partition_written_sdc): rebuild it, or give the SDC that it was closed with"
  }
}

set period ""
foreach line $budget_lines {
  if {[lindex $line 0] eq "clock"} {
    set period [lindex $line 1]
  }
}
if {![string is double -strict $period]} {
  fail "no clock period in $partition_sdc"
}
foreach side {setup hold} {
  set uncertainty($side) [budget_of $budget_lines uncertainty clk $side]
  if {$uncertainty($side) eq ""} {
    set uncertainty($side) 0.0
  }
}

# LIBRARIES
set sram_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set conditions [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[lindex $conditions 0].lib]
foreach name $sram_names {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_[lindex $conditions 1].lib
}

set files [list {*}$libraries $partition_netlist $top_netlist $partition_sdc $top_sdc $partition_views]
if {!$no_spef} {
  lappend files $partition_spef $top_spef
}
foreach file $files {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
say "$mode at $corner: $partition_sdc, $top_sdc, $partition_netlist, $top_netlist[expr {$no_spef ? ", no SPEF" : ", $partition_spef, $top_spef"}]"

foreach library $libraries {
  read_liberty $library
}

# NETLISTS
read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design $top_module]} {
  fail "$top_module does not link"
}
set unlinked {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
  }
}
$instances finish
if {[llength $unlinked]} {
  fail "[llength $unlinked] unlinked instances: [join [lrange $unlinked 0 4] {, }]"
}

set contexts {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set instance [$children next]
  if {[get_name [$instance cell]] eq $partition_module} {
    dict set contexts [get_full_name $instance] $instance
  }
}
$children finish
if {![dict size $contexts]} {
  fail "no instance of $partition_module in $top_module"
}
say "linked $top_module flat with [dict size $contexts] instances of $partition_module: [dict keys $contexts]"

# SLEW LIMITS
# Every input but the clock must have a max_transition in the corner's view.
if {[catch {view_limits $partition_views} limits]} {
  fail "$partition_views could not be read for its slew limits: $limits"
}
set unlimited {}
set pins [[lindex [dict values $contexts] 0] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  set port [$pin port_name]
  if {[get_property $pin direction] ne "input" || [budget_of $budget_lines clock $port] ne ""} continue
  if {![dict exists $limits $port] || ![string is double -strict [dict get $limits $port]]} {
    lappend unlimited $port
  }
}
$pins finish
if {[llength $unlimited]} {
  fail "[llength $unlimited] input pins have no max_transition in $partition_views, as [join [lrange $unlimited 0 4] {, }]"
}

# PARASITICS
if {!$no_spef} {
  foreach {file design} [list $top_spef $top_module $partition_spef $partition_module] {
    if {[spef_design $file] ne $design} {
      fail "$file is the SPEF of '[spef_design $file]', $design wanted"
    }
  }
  if {![read_spef $top_spef]} {
    fail "$top_spef was not read"
  }
  foreach context [dict keys $contexts] {
    if {![read_spef -path $context $partition_spef]} {
      fail "$partition_spef was not read for $context"
    }
  }
}

# CONSTRAINTS
source scripts/top_sdc.tcl
read_top_sdc $top_sdc $no_top_tree

# REFERENCE REGISTERS
# The register that each clock's port budgets count from, and its latency,
# so that the model check can count from the same time.
set rows [list [join {basis mode corner clock pin latency_ns} \t]]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set clock [lindex [split $key ,] 0]
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $pins $pin]} {
    fail "no latency for the reference register [get_full_name $pin] of $clock"
  }
  lappend rows [join [list $basis $mode $corner $clock [get_full_name $pin] [ns [lindex [dict values [dict get $pins $pin]] 0]]] \t]
}
if {[llength $rows] < 2} {
  fail "no reference register in $top_sdc"
}
write_lines $here/references.tsv $rows
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[$clock sources]
}

# CLOCK TREES
# The kit's fanout limit of 8 binds clock nets too, so a clock port or a
# partition's clock pin with more loads has no tree behind it.
set treeless {}
foreach pin $clock_ports {
  set count [llength [loads [vertex $pin]]]
  if {$count > 8} {
    lappend treeless top
    say "NOTE  the top has no clock tree: [get_full_name $pin] drives $count pins"
  }
}
if {$no_top_tree} {
  set treeless {}
}
dict for {context instance} $contexts {
  set pin [sta::find_pin $context/clk]
  set count 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load] && [level $other] eq $context} {
      incr count
    }
  }
  $connected finish
  if {$count > 8} {
    lappend treeless $context
    say "NOTE  $context has no clock tree: its clk pin drives $count pins"
  }
}
set treeless [lsort -unique $treeless]
if {!$no_spef && [llength $treeless]} {
  fail "no clock tree in [join $treeless {, }]"
}

# ANNOTATION
# Drivers without a load, such as the tree's dummy loads and spare tie
# cells, are left out of the count.
set unannotated 0
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
if {!$no_spef} {
  set text [report_file annotation.rpt {report_parasitic_annotation -report_unannotated}]
  set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $text]
  if {[llength $counts] != 4} {
    fail "the parasitic annotation report could not be read"
  }
  set open {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S.*)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [llength [loads [vertex $pin]]]} {
      lappend open $name
    }
  }
  set unannotated [llength $open]
  say "parasitics: [lindex $counts 1] drivers unannotated, [lindex $counts 3] partially, $unannotated of them with loads (limit $unannotated_limit)"
  if {$unannotated > $unannotated_limit} {
    fail "$unannotated loaded nets without parasitics, as [join [lrange $open 0 4] {, }]"
  }
}

# SLACK
set figures {}
foreach {side name} {max setup min hold} {
  dict set figures ${name}_wns [format %.3f [sta::worst_slack -$side]]
  dict set figures ${name}_tns [format %.3f [sta::total_negative_slack -$side]]
  dict set figures ${name}_violations [sta::endpoint_violation_count $side]
  report_file $name.rpt {
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded
  }
  say "$name at $corner: worst slack [dict get $figures ${name}_wns] ns, total [dict get $figures ${name}_tns] ns, [dict get $figures ${name}_violations] endpoints violated"
}

# PARTITION EDGES
set edge_pins {input {} output {}}
dict for {context instance} $contexts {
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin port_name] in {clk scan_en test_mode}} continue
    dict lappend edge_pins [get_property $pin direction] $pin
  }
  $pins finish
}
report_file crossing.rpt {
  foreach {direction title} {input "into the partitions" output "out of the partitions"} {
    foreach side {max min} {
      sta::report_line "$title, $side"
      report_checks -through [dict get $edge_pins $direction] -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end
      report_checks -through [dict get $edge_pins $direction] -path_delay $side -group_path_count 2 -fields {slew cap fanout} -format full_clock_expanded
    }
  }
}
foreach {direction label} {input in output out} {
  foreach {side name} {max setup min hold} {
    set worst ""
    foreach end [find_timing_paths -through [dict get $edge_pins $direction] -path_delay $side -group_path_count 1] {
      set value [ns [$end slack]]
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
    if {$worst eq ""} {
      fail "no timed path crosses the partition $direction pins ($name)"
    }
    dict set figures cross_${label}_$name $worst
  }
}
say "across partition edges at $corner: setup in [dict get $figures cross_in_setup], out [dict get $figures cross_out_setup]; hold in [dict get $figures cross_in_hold], out [dict get $figures cross_out_hold] ns"

# CLOCK SINKS
# Every register clock pin and every SRAM clock pin of both levels, each at
# the midpoint of its early and late arrival, as the port budgets count it.
set sink_pins [all_registers -clock_pins]
set srams [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"]
foreach instance $srams {
  lappend sink_pins {*}[pins_of $instance A_CLK]
}
set sinks {}
set rows [list [join {basis mode corner clock level kind sink early_ns late_ns mid_ns} \t]]
foreach pin $sink_pins {
  set kind [expr {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]] ? "sram" : "register"}]
  dict for {clock times} [clock_arrivals $pin] {
    lassign $times early late
    set mid [expr {($early + $late) / 2}]
    set name [get_full_name $pin]
    dict set sinks $clock $name [list [level $pin] $kind $mid [get_full_name [$pin instance]]]
    lappend rows [join [list $basis $mode $corner $clock [level $pin] $kind $name [ns $early] [ns $late] [ns $mid]] \t]
  }
}
write_lines $here/clock_sinks.tsv $rows
if {![dict exists $sinks clk]} {
  fail "no sink of clk has a propagated arrival"
}

set rows [list [join {basis mode corner clock level kind sinks min_ns mean_ns max_ns spread_ns} \t]]
set pairs {}
dict for {clock members} $sinks {
  set groups {}
  dict for {name entry} $members {
    lassign $entry group kind mid
    foreach key [list {all all} [list $group all] [list $group $kind] [list all $kind]] {
      dict lappend groups $key $mid
    }
  }
  foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [join [list $basis $mode $corner $clock {*}$key [llength $times] [ns $minimum] [ns $mean] [ns $maximum] [ns [expr {$maximum - $minimum}]]] \t]
  }
  set ranked [lsort -real -index 1 [lmap {name entry} $members {list $name [lindex $entry 2]}]]
  lappend pairs "$prefix$clock at $corner, earliest sinks:"
  foreach item [lrange $ranked 0 4] {
    lappend pairs "$prefix  [ns [lindex $item 1]]  [lindex $item 0]"
  }
  lappend pairs "$prefix$clock at $corner, latest sinks:"
  foreach item [lrange [lreverse $ranked] 0 4] {
    lappend pairs "$prefix  [ns [lindex $item 1]]  [lindex $item 0]"
  }
  say "$clock at $corner: [dict size $members] sinks, insertion [ns [lindex $ranked 0 1]] to [ns [lindex $ranked end 1]] ns, spread [ns [expr {[lindex $ranked end 1] - [lindex $ranked 0 1]}]] ns"
}
write_lines $here/clock_groups.tsv $rows
report_file clock_skew.rpt {
  report_clock_skew -setup -digits 3
  report_clock_skew -hold -digits 3
} $pairs

# Time the top requires at an output, from the partition's driver: its
# arrival with the least slack of the top's loads on each edge.
proc required {drivers loads side} {
  set times {}
  foreach driver $drivers {
    foreach edge {rise fall} {
      set time [get_property $driver arrival_${side}_$edge]
      set slack ""
      foreach load $loads {
        set value [get_property $load slack_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "" || $value < $slack)} {
          set slack $value
        }
      }
      if {[string is double -strict $time] && abs($time) < 1e6 && $slack ne ""} {
        lappend times [expr {$side eq "max" ? $time + $slack : $time - $slack}]
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
}

# TOP LOADS
# An output's load in the top is the top net's wire, from the top's SPEF,
# and the pins of the top's loads on it, against the load that the partition
# was closed with.
set channel [open $partition_sdc r]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^\s*set_load\s+([0-9.eE+-]+)\s+\[all_outputs\]\s*$} $sdc_text -> assumed_load]} {
  fail "$partition_sdc sets no load on all outputs"
}
set assumed_load [format %.1f [expr {$assumed_load * 1000}]]
set wire_caps {}
if {!$no_spef && [catch {spef_wire_caps $top_spef} wire_caps]} {
  fail "$top_spef could not be read for its net capacitances: $wire_caps"
}
set scene [sta::cmd_scene]

# PORT TABLE
# The pin itself has no timing node. An input is measured at its nearest
# load inside, the one reached first, and an output at the partition's own
# driver, both from the mean clock arrival at that partition's registers.
# An input's arrival is held against its input delay. An output's required
# time is held against the period less its output delay and the partition's
# clock uncertainty for setup, and against the uncertainty less the output
# delay for hold, because the partition closed its outputs with that
# uncertainty and the flat path charges it again.
set rows [list [join {basis context port direction mode corner check flat_ns budget_ns margin_ns verdict flat_slack_ns measured_at
  slew_ns slew_limit_ns slew_verdict top_load_ff load_assumed_ff} \t]]
dict for {context instance} $contexts {
  set times {}
  dict for {name entry} [dict get $sinks clk] {
    lassign $entry group kind mid
    if {$group eq $context && $kind eq "register"} {
      lappend times $mid
    }
  }
  if {![llength $times]} {
    fail "no register of $context has a clk arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]

  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set port [$pin port_name]
    set direction [get_property $pin direction]
    set inside {}
    set outside {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf] && ![$other is_top_level_port]} continue
      if {[level $other] eq $context} {
        lappend inside $other
      } else {
        lappend outside $other
      }
    }
    $connected finish
    set inside_loads [lmap other $inside {expr {[$other is_load] ? $other : [continue]}}]
    set inside_drivers [lmap other $inside {expr {[$other is_driver] ? $other : [continue]}}]
    set outside_loads [lmap other $outside {expr {[$other is_load] ? $other : [continue]}}]
    set row [list $basis $context $port $direction $mode $corner]

    if {[budget_of $budget_lines clock $port] ne ""} {
      lappend rows [join [concat $row [list clock [format %.3f $mean] - - reference - "[llength $times] registers" - - - - -]] \t]
      continue
    }

    # Slew at the pin, the worst at the loads inside that instance
    set electrical {- - - - -}
    if {$direction eq "input"} {
      set slew ""
      foreach load $inside_loads {
        foreach edge {rise fall} {
          set value [get_property $load slew_max_$edge]
          if {[string is double -strict $value] && ($slew eq "" || $value > $slew)} {
            set slew $value
          }
        }
      }
      if {$slew eq ""} {
        fail "$context/$port has no slew at a load inside, [llength $inside_loads] loads"
      }
      set limit [dict get $limits $port]
      set electrical [list [format %.3f $slew] [format %.3f $limit] [expr {$slew > $limit ? "over" : "pass"}] - -]
    } elseif {$no_spef} {
      set electrical [list - - - - $assumed_load]
    } elseif {![llength $outside] && ![dict exists $wire_caps [get_full_name [$pin net]]]} {
      set electrical [list - - - open $assumed_load]
    } else {
      set top_net [get_full_name [$pin net]]
      if {![dict exists $wire_caps $top_net]} {
        fail "$context/$port: its top net $top_net has no D_NET in $top_spef"
      }
      set load [dict get $wire_caps $top_net]
      foreach other $outside_loads {
        if {[$other is_top_level_port]} {
          fail "$context/$port drives the top port [get_full_name $other], whose load the top's SDC sets"
        }
        set load [expr {$load + [[$other liberty_port] capacitance $scene max] * 1e15}]
      }
      set electrical [list - - - [format %.1f $load] $assumed_load]
    }

    set case [budget_of $budget_lines case $port]
    if {$case ne ""} {
      set values [lsort -unique [lmap other $inside_loads {sta::pin_sim_logic_value $other}]]
      set verdict [expr {$values eq $case ? "pass" : "miss"}]
      if {![llength $values]} { set verdict open }
      lappend rows [join [concat $row case [list [join $values /] $case - $verdict - "inside loads [llength $inside_loads]"] $electrical] \t]
      continue
    }

    foreach {side check} {max setup min hold} {
      set delay [budget_of $budget_lines $direction $port $side]
      if {$delay eq ""} {
        fail "$partition_sdc gives $port no $side $direction budget"
      }
      set figure ""
      set measured -
      if {$direction eq "input"} {
        set points $inside_loads
        set after $inside_loads
        set budget $delay
        foreach point $points {
          set time [arrival $point $side]
          if {$time ne "" && ($figure eq "" || $time < $figure)} {
            set figure $time
            set measured [get_full_name $point]
          }
        }
      } else {
        set points [expr {[llength $outside_loads] ? $inside_drivers : {}}]
        set after $outside_loads
        set budget [expr {$side eq "max" ? $period - $delay - $uncertainty(setup) : $uncertainty(hold) - $delay}]
        if {[llength $points]} {
          set figure [required $points $outside_loads $side]
          set measured [join [lmap point $points {get_full_name $point}] " "]
        }
      }
      set flat_slack [slack $after $side]
      if {![llength $points]} {
        set figure_text -
        set margin -
        set verdict open
      } elseif {$figure eq ""} {
        set values [lsort -unique [lmap point $points {sta::pin_sim_logic_value $point}]]
        if {$values in {0 1}} {
          set verdict "constant $values"
        } elseif {$direction eq "output" && $flat_slack eq "unconstrained"} {
          set verdict unconstrained
        } else {
          fail "$context/$port has no $side arrival at [get_full_name [lindex $points 0]]"
        }
        set figure_text -
        set margin -
      } else {
        set figure [expr {$figure - $mean}]
        set margin [expr {($direction eq "input") == ($side eq "max") ? $budget - $figure : $figure - $budget}]
        set verdict [expr {$margin >= 0 ? "pass" : "miss"}]
        set figure_text [format %.3f $figure]
        set margin [format %.3f $margin]
      }
      lappend rows [join [concat $row [list $check $figure_text [format %.3f $budget] $margin $verdict $flat_slack $measured] $electrical] \t]
    }
  }
  $pins finish
  say "$context at $corner: mean register clock arrival [format %.3f $mean] ns"
}
write_lines $here/port_bits.tsv $rows

# BAND-BUFFER CLOCKS
# An SRAM's capture registers are the first registers on its A_DOUT fanout,
# found through buffers and other logic.
set registers {}
dict for {name entry} [dict get $sinks clk] {
  lassign $entry group kind mid owner
  if {$kind eq "register"} {
    dict set registers $owner $mid
  }
}
set rows [list [join {basis mode corner level sram clock_ns captures capture_min_ns capture_max_ns lead_ns verdict} \t]]
set banks 0
foreach instance $srams {
  set name [get_full_name $instance]
  set clock_pin [pins_of $instance A_CLK]
  if {![dict exists $sinks clk [get_full_name $clock_pin]]} {
    fail "$name has no clk arrival"
  }
  set sram_clock [lindex [dict get $sinks clk [get_full_name $clock_pin]] 2]
  set front [lmap pin [pins_of $instance A_DOUT*] {vertex $pin}]
  set seen {}
  set captures {}
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach source $front {
      foreach load [loads $source] {
        if {[$load is_top_level_port]} continue
        set owner [get_full_name [$load instance]]
        if {[dict exists $seen $owner]} continue
        dict set seen $owner 1
        if {[dict exists $registers $owner]} {
          dict set captures $owner [dict get $registers $owner]
          continue
        }
        if {[string match RM_IHPSG13_* [get_property [$load instance] ref_name]]} continue
        set edges [[vertex $load] out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] eq "combinational"} {
            lappend next [$edge to]
          }
        }
        $edges finish
      }
    }
    set front $next
  }
  if {![dict size $captures]} {
    fail "no capture register found on the A_DOUT fanout of $name"
  }
  set times [dict values $captures]
  set earliest [tcl::mathfunc::min {*}$times]
  set lead [expr {$earliest - $sram_clock}]
  set verdict [expr {$lead >= 0 ? "met" : "LATE"}]
  if {[level $clock_pin] eq "top"} {
    incr banks
  } else {
    # A partition's own tree may clock its stores after their capture
    # registers, as in run r7; its sign-off times those read paths with that
    # skew. The lead rule is the band buffer's, so here the read paths'
    # setup slack decides.
    set read_slack [tcl::mathfunc::min {*}[lmap pin [pins_of $instance A_DOUT*] {get_property $pin slack_max}]]
    set verdict [format "%s, read paths %+.3f ns" [expr {$read_slack >= 0 ? "met" : "MISSED"}] $read_slack]
  }
  lappend rows [join [list $basis $mode $corner [level $clock_pin] $name [ns $sram_clock] [dict size $captures] [ns $earliest] [ns [tcl::mathfunc::max {*}$times]] [ns $lead] $verdict] \t]
}
if {!$banks} {
  fail "no SRAM at the top level"
}
write_lines $here/sram_clock.tsv $rows

# FIGURES
dict set figures unannotated $unannotated
write_lines $here/figures.tsv [lmap {key value} $figures {string cat $key \t $value}]
say "$mode at $corner done in [expr {[clock seconds] - $start}] s"
