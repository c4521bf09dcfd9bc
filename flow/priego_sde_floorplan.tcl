set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78
set halo $::env(FLOORPLAN_HALO)

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# PARTITIONS
# Two rows of two, west and east apart by the plain channel, north and south
# apart by the spine. The south row is mirrored so that both rows face the
# spine with their pin edge. Each partition lies on the site and row grid, so
# that its rows continue the top's.
set partitions {}
foreach inst [find_macros $::env(FLOORPLAN_PARTITIONS) 4] {
  lappend partitions [list [$inst getName] $inst]
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
set partition_width [width_of [lindex $partitions 0]]
set partition_height [height_of [lindex $partitions 0]]
set channel $::env(FLOORPLAN_CHANNEL)
set spine $::env(FLOORPLAN_SPINE)
set east_x [snap [expr {$core_right - $partition_width}] $core_left $site_width]
set west_x [snap [expr {$east_x - $channel - $partition_width}] $core_left $site_width]
set south_y $core_bottom
set north_y [expr {$south_y + $partition_height + $spine}]
if {$north_y + $partition_height > $core_top + 1e-6} {
  utl::error FLW 5 "partitions and spine need [expr {2 * $partition_height + $spine}] um, the core has [expr {$core_top - $core_bottom}]"
}
foreach inst $partitions x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
  orientation {R0 R0 MX MX} {
  place_fixed $inst $x $y $orientation
}

# Nothing is placed in the channel between west and east partitions.
set channel_left [expr {$west_x + $partition_width}]
foreach y [list $south_y $north_y] {
  create_blockage -region [list $channel_left $y $east_x [expr {$y + $partition_height}]]
}

# BAND BUFFER
# Four facing pairs down the west edge: bank 2k in R0 above bank 2k+1 in MX,
# pins toward the channel between them. The column is centred on the spine.
set banks [dict create]
foreach inst [find_macros $::env(FLOORPLAN_BANKS) 8] {
  regexp {bank\D*(\d+)} [$inst getName] -> index
  dict set banks $index $inst
}
set bank_height [height_of [dict get $banks 0]]
set bank_channel $::env(FLOORPLAN_BANK_CHANNEL)
set bank_gap $::env(FLOORPLAN_BANK_GAP)
set pin_gap $::env(FLOORPLAN_PIN_GAP)
set pair_height [expr {2 * $bank_height + $bank_channel}]
set column_height [expr {4 * $pair_height + 2 * $bank_gap + $pin_gap}]
set spine_middle [expr {$south_y + $partition_height + $spine / 2.0}]
set top_y [expr {$spine_middle + $column_height / 2.0}]
set pair_top $top_y
for {set pair 0} {$pair < 4} {incr pair} {
  if {$pair > 0} {
    set pair_top [expr {$pair_top - $pair_height - ($pair == 2 ? $pin_gap : $bank_gap)}]
  }
  set upper_y [snap [expr {$pair_top - $bank_height}] $core_bottom $row_height]
  set lower_y [snap [expr {$upper_y - $bank_channel - $bank_height}] $core_bottom $row_height]
  place_fixed [dict get $banks [expr {2 * $pair}]] $core_left $upper_y R0
  place_fixed [dict get $banks [expr {2 * $pair + 1}]] $core_left $lower_y MX
}
dict for {index inst} $banks {
  set_halo $inst $halo
}

source flow/priego_sde_banks.tcl
set column_left [ord::dbu_to_microns $column_west]
lassign [lmap edge [lindex $channels 4] {ord::dbu_to_microns $edge}] pin_gap_bottom pin_gap_top

# PIN GAP
# The west pins' buffers and later repairs on their nets stand in the gap
# between the middle pairs, near the pins. The rest of the gap is blocked:
# once the gap was open, legalization after the tree filled it with the
# column's logic, 400 um and more from its neighbours (-1.5 ns at slow).
create_blockage -region [list [expr {$core_left + $::env(FLOORPLAN_PIN_ROOM)}] $pin_gap_bottom $column_left $pin_gap_top]

# TOP COLUMN
# The logic column between the banks and the partitions must keep the width
# that its vertical wiring needs.
if {$west_x - $column_left < $::env(FLOORPLAN_COLUMN)} {
  utl::error FLW 6 "the top column is [format %.2f [expr {$west_x - $column_left}]] um wide, $::env(FLOORPLAN_COLUMN) wanted"
}

# BANK COLUMN KEEP-OUTS
# West of the top column, cells may stand only in the channels inside the
# pairs and in the middle gap, where the west pins' buffers belong. The banks
# leave no vertical layer free, and the global router searches only near a
# net's own pins, so a net from a gap to a channel would be routed over a
# bank.
set edges [lmap edge [concat [$core yMin] $bank_edges [$core yMax]] {ord::dbu_to_microns $edge}]
foreach index {0 4 12 16} {
  create_blockage -region [list $core_left [lindex $edges $index] $column_left [lindex $edges [expr {$index + 1}]]]
}

# PINS
# Pixels, corners, clock and reset enter the west edge in the gap between the
# middle bank pairs, the only place where all layers cross the column. Results
# leave the east edge at the spine. AHB and scan come down onto the column.
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
proc ports_matching {patterns} {
  global ports
  set matched {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary $ports] {
      if {[string match $pattern $port] && $port ni $matched} {
        lappend matched $port
      }
    }
  }
  return $matched
}
set west_pins [ports_matching {pix_* clk rst_n crn_*}]
set east_pins [ports_matching {res_*}]
set north_pins [ports_matching {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp \
  scan_en test_mode scan_in* scan_out*}]
place_edge_pins $west_pins left $pin_gap_bottom $pin_gap_top {Metal3 Metal5}
place_edge_pins $east_pins right [expr {$south_y + $partition_height}] $north_y {Metal3 Metal5}
place_edge_pins $north_pins top $column_left $west_x {Metal2 Metal4}

# PARTITION INPUT REPEATERS
# Set in before placement. The one at each pin is fixed in the rows in front
# of its pin, and the global placer spreads the others with the rest. Left
# free, the placer drew the pin repeaters toward the load crossbar that
# drives them: in run r22 those of u_corr2's load responses stood up to
# 365 um from their pins, and 112 partition pins were over their slew limit
# at slow after placement.
source flow/block_views.tcl
utl::info FLW 38 "[buffer_block_inputs $::env(FLOORPLAN_BLOCK_INPUT_REPEATERS) block_input] partition input pins given repeaters"

# The rows are cut at the macros' halos first: cut_rows leaves whole any row
# that holds a placed cell (ODB-0386). Cut after the repeaters were fixed,
# the twelve rows that hold them ran on across the third and fourth banks,
# and so did their rails (run r25: a VDD to VSS short on Via4 over the
# fourth bank, and 14,991 faults at the banks' edges in sign-off's LVS).
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      utl::error FLW 75 "row [$row getName] runs across [$inst getName]"
    }
  }
}

# Each pin repeater, in the order of its pin along the edge, takes the place
# nearest its pin in one of the rows just outside the halo, a row further
# out counting as its height.
set site [ord::microns_to_dbu $site_width]
set row_step [ord::microns_to_dbu $row_height]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_origin [ord::microns_to_dbu $core_bottom]
set site_origin [ord::microns_to_dbu $core_left]
set at_pins {}
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match block_input_* [[$driver getInst] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend at_pins [list $x $y [$driver getInst] $partition]
      }
    }
  }
}
set next_free [dict create]
foreach entry [lsort -integer -index 0 $at_pins] {
  lassign $entry pin_x pin_y inst partition
  set box [$partition getBBox]
  set width [[$inst getMaster] getWidth]
  set wanted [expr {$site_origin + int(floor(($pin_x - $width / 2 - $site_origin) / double($site))) * $site}]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set edge [expr {[$box yMin] - [ord::microns_to_dbu $halo]}]
    set first_row [expr {$row_origin + int(floor(($edge - $row_origin) / double($row_step))) * $row_step - $row_step}]
    set outward -1
  } else {
    set edge [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
    set first_row [expr {$row_origin + int(ceil(($edge - $row_origin) / double($row_step))) * $row_step}]
    set outward 1
  }
  set best {}
  for {set step 0} {$step < $::env(FLOORPLAN_PIN_REPEATER_ROWS)} {incr step} {
    set row_y [expr {$first_row + $outward * $step * $row_step}]
    set x [expr {max($wanted, [dict exists $next_free $row_y] ? [dict get $next_free $row_y] : $wanted)}]
    set cost [expr {$x - $wanted + $step * $row_step}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $x $row_y]
    }
  }
  lassign $best cost x row_y
  dict set next_free $row_y [expr {$x + $width}]
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}
utl::info FLW 73 "[llength $at_pins] pin repeaters fixed in front of their pins"
