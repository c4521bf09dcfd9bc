# Budgets read from a partition's SDC, for flat timing (scripts/flat_timing.tcl)
# and the top's ECO (flow/eco.tcl). The SDC is read in an interpreter of its
# own that records its clocks, cases, uncertainties and port delays.

# A list of budget lines: {clock PERIOD PORTS}, {case VALUE PORTS},
# {uncertainty SIDE VALUE CLOCK}, {input|output max|min VALUE PORTS}. Raises
# an error naming the file when it cannot be read.
proc read_sdc_budgets {path} {
  set reader [interp create -safe]
  $reader eval {
    set budgets {}
    proc unknown {args} { return "" }
    proc source {args} { return "" }
    proc get_ports {args} { return [lindex $args end] }
    proc get_clocks {args} { return [lindex $args end] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc create_clock {args} {
      lappend ::budgets [list clock [dict get [lrange $args 0 end-1] -period] [lindex $args end]]
    }
    proc set_case_analysis {value ports} {
      lappend ::budgets [list case $value $ports]
    }
    proc set_clock_uncertainty {args} {
      set sides [lmap side {setup hold} {expr {"-$side" in $args ? $side : [continue]}}]
      foreach side [expr {[llength $sides] ? $sides : {setup hold}}] {
        lappend ::budgets [list uncertainty $side [lindex $args end-1] [lindex $args end]]
      }
    }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
    proc record {direction words} {
      foreach side {max min} {
        set index [lsearch -exact $words -$side]
        if {$index >= 0} {
          lappend ::budgets [list $direction $side [lindex $words $index+1] [lindex $words end]]
        }
      }
    }
  }
  if {[catch {open $path r} channel]} {
    interp delete $reader
    error "$path could not be read for its budgets: $channel"
  }
  set failed [catch {$reader eval [read $channel]} message]
  close $channel
  if {$failed} {
    interp delete $reader
    error "$path could not be read for its budgets: $message"
  }
  set lines [$reader eval {set budgets}]
  interp delete $reader
  return $lines
}

# The budget of a port (the last line that names it), or "" when none does.
proc budget_of {lines direction port {side ""}} {
  set found ""
  foreach line $lines {
    lassign $line kind
    if {$kind ne $direction || ($side ne "" && [lindex $line 1] ne $side)} continue
    foreach pattern [lindex $line end] {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set found [lindex $line end-1]
      }
    }
  }
  return $found
}
