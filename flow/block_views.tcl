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
  set offset [ord::microns_to_dbu [expr {$::env(FLOORPLAN_HALO) + 2}]]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BLOCKS)} {
      continue
    }
    set box [$inst getBBox]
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

      # The pins lie on the block's edge toward the spine.
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $offset : [$box yMax] + $offset}]
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      # Each buffer goes between the pin and the one before it.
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
