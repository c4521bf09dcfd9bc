# HARDENED BLOCK VIEWS
# The middle of a hardened block's clock tree paths in its Liberty view at a
# corner (slow or fast), in seconds: how much later than its clock pin the
# block's registers are clocked on average.
proc view_insertion {master corner} {
  set libs [dict get {slow LIBS_SLOW fast LIBS_FAST} $corner]
  foreach lib $::env($libs) {
    if {[file tail $lib] ne "${master}_$corner.lib"} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set times [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
    if {[llength $times] != 4} {
      utl::error FLW 59 "no clock tree paths for $master in $lib"
    }
    return [expr {([lindex $times 1] + [lindex $times 3]) / 2.0 * 1e-9}]
  }
  utl::error FLW 60 "no $corner view for $master"
}
