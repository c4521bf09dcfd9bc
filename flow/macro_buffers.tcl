# BUFFERS AT MACRO OUTPUTS
# repair_design leaves the nets that a macro's output drives alone, and the
# SRAMs' outputs have a load limit of 64 fF at sign-off. An output whose net
# reads more than the limit given, in pF at the slow corner on the current
# parasitic estimate, gets a buffer at its pin that drives the whole net.
# The limit holds a margin below 64 fF, since extraction read 16 % more than
# the estimate on global routes (run r6).
proc buffer_macro_outputs {limit master} {
  set block [ord::get_db_block]
  set slow [sta::find_scene slow]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
      }
      set capacitance [[sta::find_net [$net getName]] capacitance $slow max]
      if {$capacitance <= $limit * 1e-12} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 30 "no pin shape for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      insert_buffer -net [$net getName] -buffer_cell $master \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name macro_out_buf_$count -net_name macro_out_net_$count
      incr count
    }
  }
  utl::info FLW 31 "$count macro outputs buffered above [expr {$limit * 1e3}] fF"
  return $count
}
