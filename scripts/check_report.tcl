# Report lines, name samples and the verdict of an own check script. The
# script sets, before it sources this file:
#   check_name     its name, which starts the last line
#   check_width    the width of the check column
#   check_words    what the script counts, and the words for a miss and for
#                  none, as {check(s) failed} {all checks passed}
set failures 0

proc report {verdict check text} {
  global failures check_width
  if {$verdict ne "PASS"} { incr failures }
  puts [format "%-4s  %-${check_width}s %s" $verdict $check $text]
}

proc sample {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
  return [join $shown ", "]
}

proc finish {} {
  global failures check_name check_words
  lassign $check_words missed met
  if {$failures} {
    puts "$check_name: $failures $missed"
    exit 1
  }
  puts "$check_name: $met"
  exit 0
}
