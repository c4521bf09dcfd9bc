set check_name check_floorplan
set check_width 20
set check_words {{target(s) missed} {all targets met}}
source [file join [file dirname [info script]] check_report.tcl]

proc verdict {faults} {
  return [expr {[llength $faults] ? "FAIL" : "PASS"}]
}

# Runs one target's check; a check that stops is a failure.
proc section {check body} {
  if {[catch {uplevel 1 $body} message]} {
    report FAIL $check "check stopped: $message"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Make assignments of the flow's settings, the later one winning.
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

# TARGETS
# From the plan: starting utilization, SRAM masters and pin gaps.
set utilization_target 0.52
set utilization_tolerance 0.02
set store_master RM_IHPSG13_1P_256x64_c2_bm_bist
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set partition_master sde_correlator
set west_gap_target 80.0
set east_gap_target 40.0

# The top's ratio may stray 0.1 either way, room to redraw the margins or the
# top column on the grids, while a 4:3 or 16:9 die still fails.
set ratio_target 1.5
set ratio_tolerance 0.1
set channel_limit 30.0

# INPUTS
# CHECK_ODB names the placed checkpoint. CHECK_FLOORPLAN_ODB (by default
# 2_1_floorplan.odb beside it) and CHECK_CONFIG (by default the level's
# flow.config) may be given.
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  report FAIL database "CHECK_ODB is not set or cannot be read"
  finish
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]

set design_file designs/$level.json
set limits_file signoff/$level.limits.toml
set settings {}
set limits {}
set config_file ""
set async_resets {}
if {[file readable $design_file]} {
  set file [open $design_file]
  set design [read $file]
  close $file
  regexp {"config"\s*:\s*"([^"]+)"} $design -> config_file
  foreach {match port} [regexp -all -inline {\{\s*"port"\s*:\s*"(\w+)"[^\}]*"sync"\s*:\s*false} $design] {
    lappend async_resets $port
  }
}
if {[info exists ::env(CHECK_CONFIG)]} {
  set config_file $::env(CHECK_CONFIG)
}
if {$config_file eq "" || ![file readable $config_file]} {
  report FAIL settings "no flow settings for $level (CHECK_CONFIG or flow.config in $design_file)"
} else {
  set settings [read_settings $config_file]
}
if {[file readable $limits_file]} {
  set file [open $limits_file]
  set text [read $file]
  close $file
  foreach key {top_layer top_supply_layer} {
    if {[regexp "\n$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} { dict set limits $key $value }
  }
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $store_master $bank_master]} { lappend srams $inst }
}
set halo_setting [expr {[dict exists $settings FLOORPLAN_HALO] ? [dict get $settings FLOORPLAN_HALO] : 0}]
set halo_dbu [expr {round($halo_setting * [[ord::get_db_tech] getDbUnitsPerMicron])}]

# OUTLINE
# Die width over height. The partition's outline follows from the top's and
# has no ratio of its own, so it is only reported.
section outline {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  if {$width <= 0 || $height <= 0} { error "the die has no area" }
  set ratio [expr {$width / $height}]
  set text [format "%.2f x %.2f um, %.0f um2, width over height %.3f" $width $height [expr {$width * $height}] $ratio]
  if {$level eq "sde_correlator"} {
    puts [format "%-4s  %-20s %s" NOTE outline $text]
  } else {
    set text [format "%s, target %.1f +- %.1f" $text $ratio_target $ratio_tolerance]
    report [expr {abs($ratio - $ratio_target) > $ratio_tolerance ? "FAIL" : "PASS"}] outline $text
  }
}

# STARTING UTILIZATION
# Standard-cell area of the floorplan checkpoint (the synthesized netlist with
# its scan flops, before any placement buffer) over the core area less the
# SRAMs and their halos (the instance's, else the flow's). The tolerance covers
# netlist changes since the outline was fixed.
if {$level eq "sde_correlator"} {
  section utilization {
    set floorplan_file [file join [file dirname $::env(CHECK_ODB)] 2_1_floorplan.odb]
    if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} { set floorplan_file $::env(CHECK_FLOORPLAN_ODB) }
    if {![file readable $floorplan_file]} {
      report FAIL utilization "$floorplan_file cannot be read"
    } else {
      set floorplan [odb::dbDatabase_create]
      odb::read_db $floorplan $floorplan_file
      set start [[$floorplan getChip] getBlock]
      set start_core [$start getCoreArea]
      set cell_area 0.0
      set blocked_area 0.0
      foreach inst [$start getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
          set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        } elseif {[$master isBlock]} {
          set box [$inst getBBox]
          set halo [$inst getHalo]
          lassign [list $halo_dbu $halo_dbu $halo_dbu $halo_dbu] left bottom right top
          if {$halo ne "NULL"} {
            set left [expr {-[$halo xMin]}]
            set bottom [expr {-[$halo yMin]}]
            set right [$halo xMax]
            set top [$halo yMax]
          }
          set x0 [expr {max([$box xMin] - $left, [$start_core xMin])}]
          set y0 [expr {max([$box yMin] - $bottom, [$start_core yMin])}]
          set x1 [expr {min([$box xMax] + $right, [$start_core xMax])}]
          set y1 [expr {min([$box yMax] + $top, [$start_core yMax])}]
          if {$x1 > $x0 && $y1 > $y0} {
            set blocked_area [expr {$blocked_area + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
          }
        }
      }
      set free_area [expr {[microns [$start_core dx]] * [microns [$start_core dy]] - $blocked_area}]
      set utilization [expr {$cell_area / $free_area}]
      set text [format "%.1f %% (%.0f um2 of cells over %.0f um2), target %.0f +- %.0f %%" \
        [expr {100 * $utilization}] $cell_area $free_area [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
      if {abs($utilization - $utilization_target) > $utilization_tolerance} {
        report FAIL utilization $text
      } else {
        report PASS utilization $text
      }
    }
  }
}

# KEEP-OUTS
# A side is kept clear by an instance halo, a hard blockage or rows cut back
# from it, as wide as the flow's halo. A side within that distance of the
# core's edge needs none.
section keep-outs {
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockages [$blockage getBBox] }
  }
  set rows {}
  foreach row [$block getRows] { lappend rows [$row getBBox] }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set bare {}
  foreach inst $srams {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set halo_width [dict create west 0 east 0 south 0 north 0]
    if {$halo ne "NULL"} {
      set halo_width [dict create west [expr {-[$halo xMin]}] east [$halo xMax] south [expr {-[$halo yMin]}] north [$halo yMax]]
    }
    set sides [dict create \
      west [list [expr {[$box xMin] - $halo_dbu + $site_width}] [$box yMin] [$box xMin] [$box yMax] [expr {[$box xMin] - [$core xMin]}]] \
      east [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo_dbu - $site_width}] [$box yMax] [expr {[$core xMax] - [$box xMax]}]] \
      south [list [$box xMin] [expr {[$box yMin] - $halo_dbu + $site_width}] [$box xMax] [$box yMin] [expr {[$box yMin] - [$core yMin]}]] \
      north [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo_dbu - $site_width}] [expr {[$core yMax] - [$box yMax]}]]]
    dict for {side strip} $sides {
      lassign $strip x0 y0 x1 y1 room
      if {$room <= $halo_dbu || [dict get $halo_width $side] >= $halo_dbu} continue
      set covered 0
      foreach blockage $blockages {
        if {[$blockage xMin] <= $x0 && [$blockage yMin] <= $y0 && [$blockage xMax] >= $x1 && [$blockage yMax] >= $y1} {
          set covered 1
        }
      }
      set crossing 0
      foreach row $rows {
        if {[$row xMin] < $x1 && $x0 < [$row xMax] && [$row yMin] < $y1 && $y0 < [$row yMax]} { set crossing 1 }
      }
      if {!$covered && $crossing} { lappend bare "[$inst getName] $side" }
    }
  }
  if {$halo_setting <= 0} {
    report FAIL keep-outs "the flow's settings give no FLOORPLAN_HALO"
  } elseif {![llength $srams]} {
    report FAIL keep-outs "no SRAM found"
  } else {
    report [verdict $bare] keep-outs [expr {[llength $bare] ? "nothing keeps $halo_setting um clear on [sample $bare]" \
      : "[llength $srams] SRAMs kept $halo_setting um clear on every inner side"}]
  }
}

# PIN SIDES
# The plan's edges. In the partition all pins sit on the spine edge (south in
# its own frame): inputs and the load request, which runs back toward the
# crossbar, west of store B; results, status and scan outputs east of it.
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  if {![llength [$bterm getBPins]]} { return unplaced }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { return unplaced }
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
  }
  if {![llength $edges]} { return inside }
  return [lsort -unique $edges]
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_pins $bterm }
}

if {$level eq "sde_correlator"} {
  section "pin sides" {
    set misplaced {}
    set store_b [lindex [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] *store_b*] 0]
    set box [[$block findInst $store_b] getBBox]
    set gap_west [microns [expr {[$box xMin] - $halo_dbu - [$die xMin]}]]
    set gap_east [microns [expr {[$die xMax] - [$box xMax] - $halo_dbu}]]
    foreach bterm $signal_pins {
      set name [$bterm getName]
      set west [expr {[$bterm getIoType] eq "INPUT" || [string match ld_req_* $name]}]
      set edge [pin_edge $bterm]
      if {$edge ne "south"} {
        lappend misplaced "$name ($edge)"
        continue
      }
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      if {$west && [$pin xMax] > [$box xMin]} {
        lappend misplaced "$name (east of the west gap)"
      } elseif {!$west && [$pin xMin] < [$box xMax]} {
        lappend misplaced "$name (west of the east gap)"
      }
    }
    if {$gap_west < $west_gap_target} { lappend misplaced [format "west gap %.1f um, %.0f wanted" $gap_west $west_gap_target] }
    if {$gap_east < $east_gap_target} { lappend misplaced [format "east gap %.1f um, %.0f wanted" $gap_east $east_gap_target] }
    report [verdict $misplaced] "pin sides" [expr {[llength $misplaced] ? [sample $misplaced] \
      : [format "%d pins on the spine edge, gaps %.1f um west and %.1f um east" [llength $signal_pins] $gap_west $gap_east]}]
  }
} else {
  section "pin sides" {
    set misplaced {}
    set sides {
      west {clk rst_n pix_* crn_*}
      east {res_*}
      north {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp scan_en test_mode scan_in* scan_out*}
    }
    foreach bterm $signal_pins {
      set name [$bterm getName]
      set wanted ""
      dict for {side patterns} $sides {
        foreach pattern $patterns {
          if {[string match $pattern $name]} { set wanted $side }
        }
      }
      set edge [pin_edge $bterm]
      if {$wanted eq ""} {
        lappend misplaced "$name (no planned side)"
      } elseif {$edge ne $wanted} {
        lappend misplaced "$name ($edge, $wanted wanted)"
      }
    }
    report [verdict $misplaced] "pin sides" [expr {[llength $misplaced] ? [sample $misplaced] \
      : "[llength $signal_pins] pins west, east and north as planned"}]
  }
}

# MACRO ORIENTATION
# Partition: store A on the outer edge in R0, store B on the spine edge in MX,
# both with their pins toward the logic. Top: banks in facing pairs, each even
# bank R0 above the next odd one in MX; u_corr0 and u_corr1 R0, u_corr2 and
# u_corr3 MX.
section orientation {
  set wrong {}
  if {$level eq "sde_correlator"} {
    set stores [dict create]
    foreach inst $srams {
      set name [$inst getName]
      if {[string match *store_a* $name]} {
        dict set stores $name {R0 north}
      } elseif {[string match *store_b* $name]} {
        dict set stores $name {MX south}
      } else {
        lappend wrong "$name (neither store A nor store B)"
      }
    }
    if {[dict size $stores] != 2} { lappend wrong "[dict size $stores] stores found, 2 wanted" }
    dict for {name plan} $stores {
      lassign $plan orientation edge
      set inst [$block findInst $name]
      set box [$inst getBBox]
      set room [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
      if {[$inst getOrient] ne $orientation} { lappend wrong "$name [$inst getOrient], $orientation wanted" }
      if {$room > $halo_dbu} { lappend wrong [format "%s %.1f um off the %s edge" $name [microns $room] $edge] }
    }
  } else {
    set banks [dict create]
    foreach inst $srams {
      if {[[$inst getMaster] getName] ne $bank_master} continue
      if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
        lappend wrong "[$inst getName] (no bank number)"
        continue
      }
      dict set banks $index $inst
      set orientation [expr {$index % 2 ? "MX" : "R0"}]
      if {[$inst getOrient] ne $orientation} { lappend wrong "[$inst getName] [$inst getOrient], $orientation wanted" }
    }
    if {[dict size $banks] != 8} { lappend wrong "[dict size $banks] banks found, 8 wanted" }
    dict for {index inst} $banks {
      set partner [expr {$index + 1}]
      if {$index % 2 || ![dict exists $banks $partner]} continue
      if {[[$inst getBBox] yMin] <= [[[dict get $banks $partner] getBBox] yMax]} { lappend wrong "bank $index not above bank $partner" }
    }
    foreach {name orientation} {u_corr0 R0 u_corr1 R0 u_corr2 MX u_corr3 MX} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend wrong "$name missing"
      } elseif {[$inst getOrient] ne $orientation} {
        lappend wrong "$name [$inst getOrient], $orientation wanted"
      }
    }
  }
  report [verdict $wrong] orientation [expr {[llength $wrong] ? [sample $wrong] : "every SRAM and partition as planned"}]
}

# CHANNEL WIDTHS
# Gaps between the placed partitions and between the banks of each facing
# pair, against the flow's settings. The flow rounds positions down onto the
# site and row grids, so a gap may exceed its setting by less than one step
# but never fall short of it.
proc setting {name} {
  global settings
  if {![dict exists $settings $name] || ![string is double -strict [dict get $settings $name]]} {
    error "the flow's settings give no number for $name"
  }
  return [dict get $settings $name]
}

proc off_setting {gap setting step} {
  set wanted [expr {round($setting * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  return [expr {$gap < $wanted || $gap >= $wanted + $step}]
}

# Gaps between facing sides of partitions, west to east or south to north.
proc partition_gaps {partitions axis} {
  set gaps {}
  foreach first $partitions {
    foreach second $partitions {
      if {$first eq $second} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {$axis eq "x"} {
        if {[$a yMin] >= [$b yMax] || [$b yMin] >= [$a yMax] || [$b xMin] < [$a xMin]} continue
        set gap [expr {[$b xMin] - [$a xMax]}]
      } else {
        if {[$a xMin] >= [$b xMax] || [$b xMin] >= [$a xMax] || [$b yMin] < [$a yMin]} continue
        set gap [expr {[$b yMin] - [$a yMax]}]
      }
      lappend gaps [list [$first getName] [$second getName] $gap]
    }
  }
  return $gaps
}

if {$level ne "sde_correlator"} {
  set partitions {}
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne $partition_master} continue
    if {[$inst isPlaced]} {
      lappend partitions $inst
    } else {
      lappend unplaced [$inst getName]
    }
  }

  section channel {
    set channel [setting FLOORPLAN_CHANNEL]
    set site [[lindex [$block getRows] 0] getSite]
    set faults [lmap name $unplaced {format "%s not placed" $name}]
    if {[llength $partitions] != 4} { lappend faults "[llength $partitions] placed partitions, 4 wanted" }
    set widths {}
    foreach gap [partition_gaps $partitions x] {
      lassign $gap west east width
      set text [format "%s to %s %.2f um" $west $east [microns $width]]
      lappend widths $text
      if {[microns $width] > $channel_limit || [off_setting $width $channel [$site getWidth]]} { lappend faults $text }
    }
    if {[llength $widths] != 2} { lappend faults "[llength $widths] channels between west and east, 2 wanted" }
    report [verdict $faults] channel [format "%s; FLOORPLAN_CHANNEL %s, at most %.0f um" \
      [sample [expr {[llength $faults] ? $faults : $widths}]] $channel $channel_limit]
  }

  section spine {
    set spine [setting FLOORPLAN_SPINE]
    set site [[lindex [$block getRows] 0] getSite]
    set faults [lmap name $unplaced {format "%s not placed" $name}]
    if {[llength $partitions] != 4} { lappend faults "[llength $partitions] placed partitions, 4 wanted" }
    set heights {}
    foreach gap [partition_gaps $partitions y] {
      lassign $gap south north height
      set text [format "%s to %s %.2f um" $south $north [microns $height]]
      lappend heights $text
      if {[off_setting $height $spine [$site getHeight]]} { lappend faults $text }
    }
    if {[llength $heights] != 2} { lappend faults "[llength $heights] gaps between the partition rows, 2 wanted" }
    report [verdict $faults] spine [format "%s; FLOORPLAN_SPINE %s" \
      [sample [expr {[llength $faults] ? $faults : $heights}]] $spine]
  }

  section "bank channels" {
    set bank_channel [setting FLOORPLAN_BANK_CHANNEL]
    set site [[lindex [$block getRows] 0] getSite]
    set banks [dict create]
    foreach inst $srams {
      if {[[$inst getMaster] getName] eq $bank_master && [regexp {bank\D*(\d+)} [$inst getName] -> index]} {
        dict set banks $index $inst
      }
    }
    set faults {}
    set widths {}
    for {set pair 0} {$pair < 4} {incr pair} {
      set upper [expr {2 * $pair}]
      set lower [expr {2 * $pair + 1}]
      if {![dict exists $banks $upper] || ![dict exists $banks $lower]} {
        lappend faults "pair $pair lacks bank $upper or $lower"
        continue
      }
      set width [expr {[[[dict get $banks $upper] getBBox] yMin] - [[[dict get $banks $lower] getBBox] yMax]}]
      set text [format "pair %d %.2f um" $pair [microns $width]]
      lappend widths $text
      if {[off_setting $width $bank_channel [$site getHeight]]} { lappend faults $text }
    }
    report [verdict $faults] "bank channels" [format "%s; FLOORPLAN_BANK_CHANNEL %s" \
      [sample [expr {[llength $faults] ? $faults : $widths}]] $bank_channel]
  }
}

# SCAN CHAINS
# Chains are traced through buffers, inverters and lockup latches. At the top
# a chain enters a partition at scan_in[k] and leaves it at scan_out[k]. No
# chain may end on a synchronizer's first stage, whose output would then feed
# a port as well as the second stage.
proc has_pin {inst pin} {
  return [expr {[[$inst getMaster] findMTerm $pin] ne "NULL"}]
}

proc signal_terms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend found $iterm }
  }
  return $found
}

# The scan stops fed by a net: scan inputs of flops and partitions, scan outputs.
proc scan_stops {net} {
  global latches
  set stops {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend stops [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} { lappend stops [list block $iterm] }
      } elseif {$pin eq "SCD"} {
        lappend stops [list flop $inst]
      } elseif {[dict exists $latches [$inst getName]] && $pin eq "D"} {
        foreach output [signal_terms $inst OUTPUT] { lappend queue [$output getNet] }
      } elseif {[llength [signal_terms $inst INPUT]] == 1 && [llength [signal_terms $inst OUTPUT]] == 1} {
        lappend queue [[lindex [signal_terms $inst OUTPUT] 0] getNet]
      }
    }
  }
  return $stops
}

# The port or pin that an input's clock comes from, through buffers,
# inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "undriven [$net getName]" }
    set inst [$driver getInst]
    if {[has_pin $inst GCLK]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [signal_terms $inst INPUT]] == 1} {
      set net [[lindex [signal_terms $inst INPUT] 0] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return unconnected
}

# Where a net's value comes from, through buffers and inverters: the driving
# cell's instance, or the input port's name.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return {none {}} }
    set inst [$driver getInst]
    set inputs [signal_terms $inst INPUT]
    if {[llength $inputs] != 1 || [has_pin $inst GCLK]} { return [list cell $inst] }
    set net [[lindex $inputs 0] getNet]
  }
  return {none {}}
}

# A synchronizer's first stage samples a flop of another clock, or is a
# tied flop cleared straight from an asynchronous reset pin.
proc first_stage {flop} {
  lassign [net_source [[$flop findITerm D] getNet]] kind source
  if {$kind eq "cell" && [has_pin $source CLK] && ![has_pin $source GCLK]} {
    return [expr {[clock_root [$source findITerm CLK]] ne [clock_root [$flop findITerm CLK]]}]
  }
  global async_resets
  set clear [$flop findITerm RESET_B]
  if {$kind eq "cell" && [string match sg13g2_tie* [[$source getMaster] getName]] && $clear ne "NULL"} {
    lassign [net_source [$clear getNet]] clear_kind clear_source
    return [expr {$clear_kind eq "port" && $clear_source in $async_resets}]
  }
  return 0
}

section "scan chains" {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} { dict set flops [$inst getName] $inst }
  }
  set latches {}
  foreach cell [all_registers -level_sensitive -cells] {
    dict set latches [[sta::sta_to_db_inst $cell] getName] 1
  }

  set chain_count [expr {$level eq "sde_correlator" ? 4 : 20}]
  set faults {}
  set on_chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      lappend faults "chain $chain has no scan_in or scan_out port"
      continue
    }
    set domain [expr {$level ne "sde_correlator" && $chain == 19 ? "hclk" : "clk"}]
    set domains {}
    set last scan_in
    set last_flop ""
    set net [$scan_in getNet]
    while 1 {
      set stops [scan_stops $net]
      if {[llength $stops] != 1} {
        lappend faults "chain $chain reaches [llength $stops] scan inputs after $last"
        break
      }
      lassign [lindex $stops 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at [$object getName]" }
        if {$last_flop ne "" && [first_stage $last_flop]} {
          lappend faults "chain $chain ends on [$last_flop getName], a synchronizer's first stage"
        }
        break
      }
      if {$kind eq "block"} {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        set planned "u_corr[expr {$chain / 4}]/scan_in\[[expr {$chain % 4}]\]"
        if {$chain >= 16 || "[$inst getName]/$pin" ne $planned} { lappend faults "chain $chain enters [$inst getName]/$pin" }
        dict set domains [clock_root [$inst findITerm clk]] 1
        set last "[$inst getName]/$pin"
        set last_flop ""
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
        continue
      }
      if {[dict exists $on_chains [$object getName]]} {
        lappend faults "chain $chain meets [$object getName] a second time"
        break
      }
      dict set on_chains [$object getName] $chain
      dict set domains [clock_root [$object findITerm CLK]] 1
      set last [$object getName]
      set last_flop $object
      set net [[lindex [signal_terms $object OUTPUT] 0] getNet]
    }
    if {[dict keys $domains] ne [list $domain]} {
      lappend faults "chain $chain is clocked by [join [dict keys $domains] {, }], $domain wanted"
    }
  }

  set plain {}
  set off_chain {}
  dict for {name inst} $flops {
    if {![has_pin $inst SCD] || ![has_pin $inst SCE]} {
      lappend plain $name
    } elseif {![dict exists $on_chains $name]} {
      lappend off_chain $name
    }
  }
  if {[llength $plain]} { lappend faults "[llength $plain] flops without scan: [sample $plain]" }
  if {[llength $off_chain]} { lappend faults "[llength $off_chain] scan flops on no chain: [sample $off_chain]" }
  report [verdict $faults] "scan chains" [expr {[llength $faults] ? [sample $faults] \
    : "$chain_count chains hold all [dict size $flops] flops, one clock each"}]
}

# ROUTING LAYERS
# Signals stay at or below the limits' top layer, in the flow's settings, the
# pins and any routing; the supply grid reaches exactly the top supply layer.
section "routing layers" {
  set faults {}
  set tech [ord::get_db_tech]
  if {![dict exists $limits top_layer] || ![dict exists $limits top_supply_layer]} {
    error "no \[routing\] layers in $limits_file"
  }
  set top_layer [dict get $limits top_layer]
  set supply_layer [dict get $limits top_supply_layer]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  if {![dict exists $settings ROUTE_MAX_LAYER]} {
    lappend faults "the flow's settings give no ROUTE_MAX_LAYER"
  } elseif {[dict get $settings ROUTE_MAX_LAYER] ne $top_layer} {
    lappend faults "ROUTE_MAX_LAYER is [dict get $settings ROUTE_MAX_LAYER], $top_layer wanted"
  }

  foreach bterm $signal_pins {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set segment_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in $segment_codes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
        lappend faults "net [$net getName] on [[$decoder getLayer] getName]"
        break
      }
    }
  }

  set highest ""
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "no $name net"
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {$highest eq "" || [$layer getRoutingLevel] > [$highest getRoutingLevel]} { set highest $layer }
      }
    }
  }
  set highest_name [expr {$highest eq "" ? "nothing" : [$highest getName]}]
  if {$highest_name ne $supply_layer} { lappend faults "supply grid tops out on $highest_name, $supply_layer wanted" }
  report [verdict $faults] "routing layers" [expr {[llength $faults] ? [sample $faults] \
    : "signals up to $top_layer, supply grid up to $supply_layer"}]
}

finish
