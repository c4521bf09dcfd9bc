# LEF OBSTRUCTIONS
# Replaces the obstructions that write_abstract_lef left in the abstract FILE
# of the macro LEVEL. Each layer that they name is covered by the rectangles,
# in database units from the die's origin, that the command prefix COVER
# returns when called with the layer's name. Coordinates are written in
# microns to the database's 0.1 nm, without trailing zeros.
proc replace_obstructions {file level cover} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS" $text]
  if {$start < 0} {
    utl::error FLW 41 "no obstructions in the abstract $file"
  }
  set layers [regexp -all -inline {LAYER\s+(\S+)\s*;} [string range $text $start end]]
  set obstructions "\n  OBS\n"
  foreach {- layer} $layers {
    append obstructions "    LAYER $layer ;\n"
    foreach rect [{*}$cover $layer] {
      append obstructions "     RECT [join [lmap value $rect {regsub {\.?0+$} [format %.4f [ord::dbu_to_microns $value]] {}}]] ;\n"
    }
  }
  append obstructions "  END\nEND $level\nEND LIBRARY\n"
  set handle [open $file w]
  puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $handle
}
