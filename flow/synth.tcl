yosys -import
package require json

set top $::env(LEVEL)
set build $::env(BUILD)
set slow_lib [lindex $::env(SYNTH_LIBS) 0]
file mkdir $build/reports

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib $lib
}

# RTL
set slang_args [list --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions]
foreach module $::env(BLOCKS) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# BLACK BOXES
# The reader gives a black box's instances its local parameters. A hardened
# block takes none, and the netlist readers downstream refuse them.
if {[llength $::env(BLOCKS)] > 0} {
  write_json $build/elaborated.json
  set handle [open $build/elaborated.json]
  set elaborated [json::json2dict [read $handle]]
  close $handle
  dict for {module body} [dict get $elaborated modules] {
    if {![dict exists $body cells]} {
      continue
    }
    dict for {cell fields} [dict get $body cells] {
      if {[dict get $fields type] in $::env(BLOCKS)} {
        foreach parameter [dict keys [dict get $fields parameters]] {
          setparam -unset $parameter t:[dict get $fields type]
        }
      }
    }
  }
  file delete $build/elaborated.json
}

# UNITS
# The reader names each instance's module after its path. Units get their
# module name back, with an index where a unit is placed more than once, and
# keep their hierarchy so that cells can be counted by unit.
set modules [lsort -dictionary [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]]
set bases {}
foreach module $modules {
  lappend bases [lindex [split $module "\$"] 0]
}
set index [dict create]
set unit_of [dict create]
foreach module $modules base $bases {
  set kept 0
  foreach pattern $::env(SYNTH_KEEP) {
    if {[string match $pattern $base] && $module ne $top} {
      set kept 1
    }
  }
  if {!$kept} {
    continue
  }
  set name $base
  if {[llength [lsearch -all -exact $bases $base]] > 1} {
    dict incr index $base
    set name ${base}_[expr {[dict get $index $base] - 1}]
  }
  if {$name ne $module} {
    yosys rename $module $name
    chtype -map $module $name
  }
  setattr -mod -set keep_hierarchy 1 $name
  dict set unit_of $name $base
}

# GENERIC SYNTHESIS
# Fast carry adders and Booth multipliers, with ABC left to the mapping below.
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# REGISTER NAMES
# Flops are named after the RTL register, so that constraints and scan order
# can find them.
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

# LOGIC MAPPING
# The classic mapper under a delay target gives faster logic on this kit than
# the default script. No buffering step: repair_design buffers after placement.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
set period_ps [expr {round($::env(PERIOD_NS) * 1000)}]
abc -D $period_ps -liberty $slow_lib -constr $build/abc.constr {*}$dont_use \
  -script "+strash;dch,-f;map,{D};topo;stime,-c;upsize,{D};dnsize,{D};stime,-p"

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
tee -o $build/reports/synth_check.txt check -mapped
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v

# CELLS BY UNIT
set stat_args [list -json]
foreach lib $::env(SYNTH_LIBS) {
  lappend stat_args -liberty $lib
}
tee -q -o $build/reports/synth_stat.json stat {*}$stat_args
tee -o $build/reports/synth_stat.txt stat -top $top {*}[lrange $stat_args 1 end]

set handle [open $build/reports/synth_stat.json]
set stat [dict get [json::json2dict [read $handle]] modules]
close $handle

set area [dict create]
foreach lib $::env(SYNTH_LIBS) {
  set handle [open $lib]
  foreach {- cell value} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)} [read $handle]] {
    dict set area $cell $value
  }
  close $handle
}

proc unit_totals {module} {
  global stat area
  set totals {cells 0 buffers 0 flops 0 area 0.0 buffer_area 0.0 macros 0}
  dict for {type count} [dict get $stat "\\$module" num_cells_by_type] {
    set type [string trimleft $type "\\"]
    if {[dict exists $stat "\\$type"]} {
      foreach {key value} [unit_totals $type] {
        dict set totals $key [expr {[dict get $totals $key] + $count * $value}]
      }
      continue
    }
    set cell_area [expr {[dict exists $area $type] ? [dict get $area $type] : 0.0}]
    if {[string match sg13g2_* $type]} {
      dict incr totals cells $count
    } else {
      dict incr totals macros $count
    }
    if {[string match sg13g2_buf_* $type]} {
      dict incr totals buffers $count
      dict set totals buffer_area [expr {[dict get $totals buffer_area] + $count * $cell_area}]
    } elseif {[string match sg13g2_*df* $type]} {
      dict incr totals flops $count
    }
    if {[string match sg13g2_* $type]} {
      dict set totals area [expr {[dict get $totals area] + $count * $cell_area}]
    }
  }
  return $totals
}

# The top's own cells count as one row, so the rows add up to the level.
set units [dict create]
dict for {type count} [dict get $stat "\\$top" num_cells_by_type] {
  set type [string trimleft $type "\\"]
  if {[dict exists $unit_of $type]} {
    dict lappend units [dict get $unit_of $type] $type $count
  }
}
set report [open $build/reports/synth_units.txt w]
puts $report [format "%-22s %5s %9s %9s %9s %7s %12s" unit count cells buffers "w/o buf" flops "um2 w/o buf"]
dict for {unit members} $units {
  set row {count 0 cells 0 buffers 0 flops 0 net_area 0.0}
  foreach {module count} $members {
    set totals [unit_totals $module]
    dict incr row count $count
    foreach key {cells buffers flops} {
      dict incr row $key [expr {$count * [dict get $totals $key]}]
    }
    dict set row net_area [expr {[dict get $row net_area] + $count * ([dict get $totals area] - [dict get $totals buffer_area])}]
  }
  dict with row {
    puts $report [format "%-22s %5d %9d %9d %9d %7d %12.0f" $unit $count $cells $buffers [expr {$cells - $buffers}] $flops $net_area]
  }
}
set whole [unit_totals $top]
set own_totals $whole
dict for {unit members} $units {
  foreach {module count} $members {
    set totals [unit_totals $module]
    foreach key {cells buffers flops area buffer_area} {
      dict set own_totals $key [expr {[dict get $own_totals $key] - $count * [dict get $totals $key]}]
    }
  }
}
foreach {label totals} [list "($top)" $own_totals total $whole] {
  set cells [dict get $totals cells]
  set buffers [dict get $totals buffers]
  puts $report [format "%-22s %5s %9d %9d %9d %7d %12.0f" $label "" $cells $buffers [expr {$cells - $buffers}] \
    [dict get $totals flops] [expr {[dict get $totals area] - [dict get $totals buffer_area]}]]
}
puts $report "macros: [dict get $whole macros]"
close $report
