set check_name check_flow
set check_width 28
set check_words {{check(s) failed} {all checks passed}}
source [file join [file dirname [info script]] check_report.tcl]

# INPUTS
# CHECK_ODB names the placed checkpoint and CHECK_SDC the SDC files, one for
# each mode, each read in a session of its own. A partition's view is taken
# from build/NAME/views unless CHECK_LIBS names it.
foreach name {CHECK_ODB CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report FAIL settings "$name is not set"
    finish
  }
}
set odb_file $::env(CHECK_ODB)
if {![file readable $odb_file]} {
  report FAIL database "$odb_file cannot be read"
  finish
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# LIBERTY
# The slow corner serves, since these checks only need the arcs.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
foreach name $macro_masters {
  set view $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
  if {[file exists $view]} { lappend libs $view }
}
if {[info exists ::env(CHECK_LIBS)]} {
  lappend libs {*}$::env(CHECK_LIBS)
} else {
  foreach name $macro_masters {
    set view build/$name/views/${name}_slow.lib
    if {[file exists $view]} { lappend libs $view }
  }
}

# MODE SESSION
# A child session reads one mode's SDC and reports its two lines.
if {[info exists ::env(CHECK_MODE_SDC)]} {
  set mode [file rootname [file tail $::env(CHECK_MODE_SDC)]]
  foreach lib $libs { read_liberty $lib }
  set missing {}
  foreach name $macro_masters {
    if {[get_lib_cells -quiet */$name] eq ""} { lappend missing $name }
  }
  if {[llength $missing]} {
    report FAIL "timing views ($mode)" "no Liberty for [sample $missing]"
    finish
  }

  utl::teeStringBegin
  set status [catch {read_sdc $::env(CHECK_MODE_SDC)} message]
  set log [utl::teeStringEnd]
  set complaints {}
  foreach line [split $log "\n"] {
    if {[regexp {WARNING|ERROR|Warning:|Error:} $line]} { lappend complaints [string trim $line] }
  }
  if {$status} { lappend complaints $message }
  if {[llength $complaints]} {
    report FAIL "sdc objects ($mode)" "[llength $complaints] message(s) while reading: [sample $complaints]"
  } else {
    report PASS "sdc objects ($mode)" "every name in $::env(CHECK_MODE_SDC) matched"
  }

  set unconstrained {}
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    lappend unconstrained {*}[lrange $error 1 end]
  }
  if {[llength $unconstrained]} {
    report FAIL "unconstrained ($mode)" "[llength $unconstrained] endpoint(s): [sample $unconstrained]"
  } else {
    report PASS "unconstrained ($mode)" "every endpoint is timed"
  }
  finish
}

# CONSTRAINTS
foreach sdc $::env(CHECK_SDC) {
  set mode [file rootname [file tail $sdc]]
  if {![file readable $sdc]} {
    report FAIL "sdc objects ($mode)" "$sdc cannot be read"
    continue
  }
  set status [catch {
    exec env CHECK_MODE_SDC=$sdc openroad -no_init -exit -threads 1 [info script] 2>@1
  } output]
  set lines [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL)  }]
  foreach line $lines {
    puts $line
    if {[string match FAIL* $line]} { incr failures }
  }
  if {$status && ![llength [lsearch -all -inline $lines FAIL*]]} {
    report FAIL "session ($mode)" "the timing session stopped: [lindex [split [string trim $output] "\n"] end]"
  }
}

# MACROS
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set unplaced {}
set outside {}
set off_grid {}
foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside $name
  }
  foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$coordinate % $grid} {
      lappend off_grid $name
      break
    }
  }
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
set faults {}
if {[llength $unplaced]} { lappend faults "unplaced: [sample $unplaced]" }
if {[llength $outside]} { lappend faults "outside the die: [sample $outside]" }
if {[llength $off_grid]} { lappend faults "off the [expr {double($grid) / $dbu}] um grid: [sample $off_grid]" }
if {[llength $overlaps]} { lappend faults "overlapping: [sample $overlaps]" }
if {[llength $faults]} {
  report FAIL macros [join $faults "; "]
} else {
  report PASS macros "[llength $macros] placed inside the die, on the grid, apart"
}

# LEGAL PLACEMENT
# After global placement the cells are not yet on rows, so check_placement and
# the rail check wait for the legalized checkpoint.
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict set rows [lindex $origin 1] [list [lindex $origin 0] [[$row getSite] getWidth]]
}
set floating 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isBlock]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $rows $y]} {
    incr floating
    continue
  }
  lassign [dict get $rows $y] row_x site_width
  if {($x - $row_x) % $site_width} { incr floating }
}
set legalized [expr {$floating == 0}]
if {$legalized} {
  if {[catch {check_placement -verbose} message]} {
    report FAIL placement "check_placement: $message"
  } else {
    report PASS placement "check_placement is clean"
  }
} else {
  puts [format "%-4s  %-28s %s" NOTE placement "$floating cells not yet on rows; check_placement runs after legalization"]
}

# SUPPLIES
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    report FAIL "grid $net_name" "no net $net_name"
    continue
  }
  set flags {}
  if {!$legalized} { set flags -floorplanning }
  if {[catch {check_power_grid -net $net_name {*}$flags} message] || !$message} {
    report FAIL "grid $net_name" "check_power_grid: $message"
  } else {
    report PASS "grid $net_name" "[join [concat check_power_grid $flags] { }] is clean"
  }
}

set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  report FAIL "supply pins" "[llength $unconnected] of $supply_pins on no supply net: [sample $unconnected]"
} else {
  report PASS "supply pins" "all $supply_pins on a supply net of their kind"
}

finish
