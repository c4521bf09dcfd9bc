# Usage: PIN_WIRES_OUT=FILE [PIN_WIRES_ODB=FILE] [PIN_WIRES_MODULE=NAME] openroad -exit -no_init -threads 1 scripts/pin_wires.tcl
# The top's driver of every partition input pin, its distance to the pin and
# the routed length of the top net, one row a pin, for scripts/flat_timing.tcl.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "FAIL  pin_wires: $text"
  exit 1
}

# Names as the timer writes them, without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

set out [setting PIN_WIRES_OUT ""]
set odb [setting PIN_WIRES_ODB build/priego_sde/6_final.odb]
set module [setting PIN_WIRES_MODULE sde_correlator]
if {$out eq ""} {
  fail "no output file given"
}
if {![file readable $odb]} {
  fail "missing file $odb"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb has no block"
}
set micron [$block getDbUnitsPerMicron]

# ROUTED LENGTH
# The centre line of every path of the net's wire, vias adding nothing.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set length 0
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set length [expr {$length + abs([$point getX] - $x) + abs([$point getY] - $y)}]
      set x [$point getX]
      set y [$point getY]
    }
  }
  return $length
}

# PIN ROWS
set rows [list [join {context port net driver_cell driver_pin driver_x_um driver_y_um pin_x_um pin_y_um distance_um routed_um} \t]]
set count 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne $module} continue
  incr count
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} continue
    set port [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend rows [join [list [$instance getName] $port - none - - - - - - -] \t]
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]

    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [$other getInst] ne $instance} {
        set other_box [$other getBBox]
        lappend drivers [list [[[$other getInst] getMaster] getName] [plain "[[$other getInst] getName]/[[$other getMTerm] getName]"] \
          [expr {([$other_box xMin] + [$other_box xMax]) / 2.0}] [expr {([$other_box yMin] + [$other_box yMax]) / 2.0}]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set other_box [$bterm getBBox]
        lappend drivers [list port [plain [$bterm getName]] \
          [expr {([$other_box xMin] + [$other_box xMax]) / 2.0}] [expr {([$other_box yMin] + [$other_box yMax]) / 2.0}]]
      }
    }
    set length [routed_length $net]
    set routed [expr {$length eq "" ? "unrouted" : [format %.1f [expr {$length / double($micron)}]]}]
    set pin_figures [list [format %.1f [expr {$pin_x / $micron}]] [format %.1f [expr {$pin_y / $micron}]]]

    # A net with no driver or more than one has no single distance.
    if {[llength $drivers] != 1} {
      set cell [expr {[llength $drivers] ? "[llength $drivers] drivers" : "none"}]
      lappend rows [join [list [$instance getName] $port [plain [$net getName]] $cell - - - {*}$pin_figures - $routed] \t]
      continue
    }
    lassign [lindex $drivers 0] cell driver driver_x driver_y
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / $micron}]
    lappend rows [join [list [$instance getName] $port [plain [$net getName]] $cell $driver \
      [format %.1f [expr {$driver_x / $micron}]] [format %.1f [expr {$driver_y / $micron}]] {*}$pin_figures [format %.1f $distance] $routed] \t]
  }
}
if {!$count} {
  fail "no instance of $module in $odb"
}

set channel [open $out w]
puts $channel [join $rows \n]
close $channel
puts "pin_wires: [expr {[llength $rows] - 1}] input pins of $count instances of $module in $odb, table in $out"
