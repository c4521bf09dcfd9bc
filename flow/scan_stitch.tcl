set block [ord::get_db_block]

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The input port that a clock pin comes from, through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[set input [single_input $driver]] ne ""} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY CLOCK
set flops [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  dict lappend flops $clock $inst
  dict set clock_of [$inst getName] $clock
}

# A synchronizer's first stage takes its D straight from a flop of another
# clock. A chain may not end on one, since its capture would then cross clocks.
proc first_stage {inst} {
  global clock_of
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $clock_of [$driver getName]]} {
      return [expr {[dict get $clock_of [$driver getName]] ne [dict get $clock_of [$inst getName]]}]
    }
  }
  return 0
}

# CHAINS
# Each clock's flops are split evenly over its ports and linked in bands 50 um
# tall, alternating direction, by their global placement. A level may order
# some flops first by a key of its own (scan_order_key).
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $reports/scan_chains.txt w]
set ports_of [dict create]
foreach entry $::env(PLACE_SCAN_PORTS) {
  lassign [split $entry :] index clock
  dict lappend ports_of $clock $index
}
dict for {clock indices} $ports_of {
  if {![dict exists $flops $clock]} {
    utl::error FLW 4 "no scan flops clocked from $clock"
  }
  set located {}
  foreach inst [dict get $flops $clock] {
    set key [expr {[llength [info procs scan_order_key]] ? [scan_order_key $inst] : ""}]
    if {$key ne ""} {
      lassign $key band along
      lappend located [list [expr {$band - 100}] $along $inst]
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {$y / [ord::microns_to_dbu 50]}]
    lappend located [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $located]] {lindex $item 2}]
  set count [llength $indices]
  set length [expr {([llength $ordered] + $count - 1) / $count}]
  foreach index $indices {
    set chain [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]
    for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [first_stage [lindex $chain $last]]} {incr last -1} {}
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [[$inst findITerm Q] getNet]
    }
    # The RTL ties the port low until now.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    puts $report "chain $index ($clock): [llength $chain] flops, scan_in\[$index\] [[lindex $chain 0] getName] ... [[lindex $chain end] getName] scan_out\[$index\]"
  }
}
close $report
