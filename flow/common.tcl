set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc read_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Called again once the clock tree is built, with ::clock_tree_built set.
# Scan enable and test mode are left free in the flow, so that their nets get
# buffered and shift paths get hold repair. Sign-off sets them for each mode.
proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  read_wire_rc
}

# The platform's wire RC for each layer, with the capacitance scaled at each
# corner as the sign-off extraction scales it: the flow's estimates then see
# the long wires that sign-off sees.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_wire_rc {} {
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach corner $::env(CORNERS) {
    set scale [dict get $::capacitance_scale $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.+)$} $line -> command arguments]} {
        continue
      }
      set at [lsearch -exact $arguments -capacitance]
      if {$at >= 0} {
        lset arguments $at+1 [expr {[lindex $arguments $at+1] * $scale}]
      }
      $command -corner $corner {*}$arguments
    }
  }
}

# Extracts the routed database at nominal, writes NAME.spef and a SPEF for
# each corner beside it, and reads the loaded corners' SPEFs.
proc read_extracted {name} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD)/$name.spef
  write_corner_spefs $::env(BUILD)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(BUILD)/${name}_$corner.spef
  }
}

# A SPEF for each corner from the nominal extraction, by its capacitance unit.
proc write_corner_spefs {nominal} {
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  dict for {corner scale} $::capacitance_scale {
    set handle [open [file rootname $nominal]_$corner.spef w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $handle
  }
}

proc load_checkpoint {stage} {
  read_libraries
  read_db $::env(BUILD)/$stage.odb
  read_constraints
}

proc save_checkpoint {stage} {
  write_db $::env(BUILD)/$stage.odb
}

# Macros whose instance name matches a pattern, checked against the count
# expected.
proc find_macros {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 1 "[llength $found] macros match $pattern, $count expected"
  }
  return [expr {$count == 1 ? [lindex $found 0] : $found}]
}

# Rounds a coordinate down onto a grid of pitch from origin, in um.
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Keep-out around a macro, in um on every side.
proc set_halo {inst width} {
  set width [ord::microns_to_dbu $width]
  odb::dbBox_create $inst [expr {-$width}] [expr {-$width}] $width $width
}

# Spreads pins, in the order given, over one edge of the die between two
# offsets in um, on the tracks of the layers, taking the layers in turn.
proc place_edge_pins {pins edge from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set pitch [expr {$edge in {bottom top} ? 0.48 : 0.42}]
  set first [expr {ceil($from / $pitch)}]
  set slots [expr {int(floor($to / $pitch) - $first)}]
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {$slots / $count}]
  if {$step < 1} {
    utl::error FLW 3 "$count pins do not fit $from-$to um on the $edge edge"
  }
  set start [expr {$first + ($slots - $step * ($count - 1)) / 2}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set position [expr {($start + $index * $step) * $pitch}]
    switch $edge {
      bottom { set location [list $position 0] ; set size [list $width 1.0] }
      top { set location [list $position $die_height] ; set size [list $width 1.0] }
      left { set location [list 0 $position] ; set size [list 1.0 $width] }
      right { set location [list $die_width $position] ; set size [list 1.0 $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}
