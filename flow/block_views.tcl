# HARDENED BLOCK VIEWS
# The middle of a hardened block's clock tree paths in its Liberty view at a
# corner (slow or fast), in seconds: how much later than its clock pin the
# block's registers are clocked on average. The paths are tables of the
# clock pin's transition, read at 75 ps (70 ps at the partitions' clock pins
# in run r17).
proc view_insertion {master corner} {
  set transition 0.075
  set libs [dict get {slow LIBS_SLOW fast LIBS_FAST} $corner]
  foreach lib $::env($libs) {
    if {[file tail $lib] ne "${master}_$corner.lib"} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set tables [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*values \("([^"]+)"\);} $text]
    if {[llength $tables] != 6} {
      utl::error FLW 59 "no clock tree paths for $master in $lib"
    }
    set times {}
    foreach {match index values} $tables {
      set index [split [string map {" " ""} $index] ,]
      set values [split [string map {" " ""} $values] ,]
      for {set at 0} {$at < [llength $index] - 2 && [lindex $index $at+1] < $transition} {incr at} {}
      lassign [lrange $index $at $at+1] low high
      lassign [lrange $values $at $at+1] first second
      lappend times [expr {$first + ($second - $first) * ($transition - $low) / ($high - $low)}]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e-9}]
  }
  utl::error FLW 60 "no $corner view for $master"
}

# BLOCK INPUT REPEATERS
# The views give each input pin of a hardened block, the clock aside, a
# max_transition: the drive that the block was closed to. Each such pin gets
# repeaters of its own (CELLS, the last at the pin), set in front of the pin
# just outside the block's halo, so that the limit holds however slow the
# net that feeds them. A pin that has them already is left. Returns the
# number of pins given repeaters.
proc buffer_block_inputs {cells prefix} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BLOCKS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {[sta::is_clock $pin]} {
        continue
      }
      if {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
        set driver [lsearch -inline -not -exact [$net getITerms] $iterm]
        if {[string match ${prefix}_* [[$driver getInst] getName]]} {
          continue
        }
      }

      # Each buffer goes between the pin and the one before it.
      set location [lmap value [block_input_location $iterm 0] {ord::dbu_to_microns $value}]
      set stage 0
      foreach cell $cells {
        insert_buffer -load_pins [list $pin] -buffer_cell $cell -location $location \
          -buffer_name ${prefix}_${added}_$stage -net_name ${prefix}_net_${added}_$stage
        incr stage
      }
      incr added
    }
  }
  return $added
}

# The place in dbu in front of a block's input pin ITERM, just outside the
# block's halo, and ROWS rows further out. The pins lie on the block's edge
# toward the spine.
proc block_input_location {iterm rows} {
  set box [[$iterm getInst] getBBox]
  set offset [ord::microns_to_dbu [expr {$::env(FLOORPLAN_HALO) + 2}]]
  set offset [expr {$offset + $rows * [[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  lassign [$iterm getAvgXY] found x y
  set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $offset : [$box yMax] + $offset}]
  return [list $x $y]
}

# The global placer places the repeaters with the rest, and a chain of
# buffers costs it the same wire wherever it stands between its driver and
# its pin: in run r19 it left 97 of the 544 pins' repeaters so far out that
# repair buffered the wire to the pin with an sg13g2_buf_2, and those pins
# read up to 0.21 ns at slow against the limit of 0.070 ns. After global
# placement each pin's repeaters (named PREFIX_N_STAGE) go back in front of
# it, the last stage at the pin and each earlier one a row further out, for
# legalization to settle. Returns the number of repeaters moved.
proc block_input_repeaters_to_pins {prefix} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp "^${prefix}_\\d+_\\d+\$" [$inst getName]]} {
      continue
    }
    # Follow the chain to the block's pin, counting the stages to it.
    set rows 0
    set current $inst
    set pin ""
    while {$pin eq ""} {
      set output [lsearch -inline -glob [lmap iterm [$current getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] *]
      set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        utl::error FLW 73 "[$inst getName] drives [llength $loads] pins, not one repeater or block pin"
      }
      set load [lindex $loads 0]
      if {[[[$load getInst] getMaster] isBlock]} {
        set pin $load
      } elseif {[regexp "^${prefix}_\\d+_\\d+\$" [[$load getInst] getName]]} {
        set current [$load getInst]
        incr rows
      } else {
        utl::error FLW 74 "[$inst getName] drives [[$load getInst] getName], not a repeater or a block pin"
      }
    }
    lassign [block_input_location $pin $rows] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    incr moved
  }
  return $moved
}
