# SYNTHESIS
SYNTH_KEEP := sde_*

# FLOORPLAN
# Sizes in um, on the site grid (0.48) and the row grid (3.78). The width is
# margin, bank, halo, top column, two partitions and the channel; the height
# is two partitions and the spine.
FLOORPLAN_DIE_WIDTH := 3392.16
FLOORPLAN_DIE_HEIGHT := 2245.32
FLOORPLAN_CORE_MARGIN := 9.60 7.56
FLOORPLAN_HALO := 15
FLOORPLAN_PARTITIONS := u_corr*
FLOORPLAN_CHANNEL := 29.76
FLOORPLAN_SPINE := 181.44
FLOORPLAN_BANKS := *bank*
FLOORPLAN_BANK_CHANNEL := 60
FLOORPLAN_BANK_GAP := 40
# The gap between the middle pairs holds the west pins, their buffers and
# the tree's delay steps on those inputs. In run r13 its one free row was
# full, and the ECO's hold cells were legalized 800 um away in the column.
FLOORPLAN_PIN_GAP := 100
# Width kept free for them at the west edge; the rest of the gap is blocked.
FLOORPLAN_PIN_ROOM := 120
FLOORPLAN_COLUMN := 200
# Repeaters before each partition input pin, the last at the pin. An
# sg13g2_buf_16 holds the pin's slew limit (0.070 ns at slow, 0.025 ns at
# fast) from an input of up to about 0.2 ns, and the sg13g2_buf_4 before it
# gives it that from the slowest net that repair leaves. With the buf_16
# alone, 275 of 544 pins stayed over the limit on run r17's placement.
FLOORPLAN_BLOCK_INPUT_REPEATERS := sg13g2_buf_4 sg13g2_buf_16
# Rows in front of a partition's pins that its pin repeaters may take.
FLOORPLAN_PIN_REPEATER_ROWS := 6

# POWER GRID
PDN_PIN_LAYERS := TopMetal2
PDN_STRAPS := TopMetal1 2.2 50.4 TopMetal2 4.0 100.8
PDN_SRAM_STRIPES := Metal5 2.0 40.0
PDN_BLOCK_CONNECT := TopMetal1 TopMetal2
# Via stacks on the rail crossings that the grid leaves bare beside the banks.
PDN_RAIL_VIAS := 1

# ROUTING
ROUTE_MIN_LAYER := Metal2
ROUTE_MAX_LAYER := Metal5
# Wire capacitance scale of the top's estimates before routing: run r8's long
# routes extracted at 1.28 to 1.31 times their global-route estimates.
ROUTE_WIRE_CAP_SCALE := 1.3

# PLACEMENT
PLACE_DENSITY := 0.62
# Room for the clock tree stage where the top column meets the spine
# (x 809 to 1,009 um, y 1,032 to 1,213 um). After run r24's placement the
# load crossbar and its neighbours filled 73 % of the cell area there
# (target 62 %): the global placer had put 176 cells in the pin room of the
# middle gap, which the placement step then moved to the column's edge at
# their height, beside this spot. The clock tree stage added 5,400 um2 more
# (the crossbar's gated trees, port delay buffers, dummy loads), and its
# legalization pushed the crossbar's select logic north up to 57 um, into a
# spot at x 818 to 848, y 1,181 to 1,189 um that it left 96 % full; detailed
# routing still had 16 violations there after 43 iterations. So the global
# placement alone pads every cell by one site, keeps cells out of the pin
# room, and holds the junction at a placement density of 80 %, which the
# placer takes as a fifth of its area already filled. In run r26 the
# junction read 52 % after placement, 65 % after the tree and 73 % at the
# global route stage, and that spot 25 %; detailed routing ended clean.
PLACE_PADDING := 1
PLACE_GPL_BLOCKAGES := 9.60 1072.08 129.60 1168.02 0 809.08 1031.94 1009.44 1213.38 80
PLACE_SCAN_PORTS := 16:clk 17:clk 18:clk 19:hclk

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too. Margins in ns.
CTS_CLUSTER_SIZE := 8
CTS_BUF_DISTANCE := 100
CTS_SETUP_MARGIN := 0.1
CTS_HOLD_MARGIN := 0.03
# No wider spacing on the tree's nets: with it, the global route gave up one
# clock net's rule each round and did not end in 50 rounds (run r6).
CTS_APPLY_NDR := none
# Inputs whose registers are clocked no earlier than the mean arrival, in
# steps of one light sg13g2_buf_16 at the slow corner (ns).
CTS_PORT_INPUTS := crn_valid crn_data* pix_*
CTS_PORT_DELAY_STEP := 0.1

# GLOBAL ROUTE
# Capacity held back on each layer. The top's cells are sparse outside the
# channels, and the column's vertical tracks are short, so less is held back
# than in the partition. The column's two vertical layers are full where it
# meets the spine: after the first global route of r18's flow (y 900 to
# 1,100 um) Metal2 read 93 to 96 % on average, with 0.3 held back, and
# Metal4 90 to 94 %. Every net that the stage's repair touched there was
# routed again round the partitions (4.6 mm of guides for 1.3 mm before),
# and the stage ended at -3.5 to -10.7 ns. With 0.15 held back on Metal2 it
# ended at -0.27 ns, in a scratch run of the same placement. With the pin
# repeaters fixed in front of the pins (floorplan), the horizontal layers
# were full where the column's wires enter the spine: the first global route
# overflowed by one track on Metal5 in eight cells at x 1,152 um across the
# spine, with 0.3 held back on Metal3. With 0.2 it routed without overflow
# and the stage ended at -0.024 / +0.054 ns.
GRT_LAYER_ADJUSTMENTS := Metal2 0.15 Metal3 0.2 Metal4 0.05 Metal5 0.05
# After each repair only the cells that it added or resized are legalized
# (flow/grt.tcl).
GRT_LEGALIZE_REPAIRED := 1
# Setup on global routes read 0.38 ns better than extracted in run r8, before
# the wire capacitance scale above. Hold read 0.05 ns better there than
# extracted at the fast corner (run r6), which the hold margin covers.
GRT_SETUP_MARGIN := 0.05
GRT_HOLD_MARGIN := 0.08
GRT_MAX_SLEW := 1.0
# Estimated load in pF above which a macro output gets a buffer at its pin:
# 70 % of the SRAMs' 64 fF limit.
GRT_MACRO_OUTPUT_CAP := 0.045

# DETAILED ROUTE
# Rounds of antenna repair after the first detailed route.
DRT_ANTENNA_ROUNDS := 3

# ECO
# Margins in ns for the repair on the extracted routed database, and in
# percent of the slew limits. New routes moved setup by up to 0.3 ns and hold
# by 0.07 ns (runs r7, r8), and run r12 lost 0.091 ns of hold between the
# repair on estimates and sign-off. The hold margin applies to every hold
# pass: on extracted values, on estimates after the setup repair, and in the
# second round on the new routes extracted again.
ECO_SETUP_MARGIN := 0.15
ECO_HOLD_MARGIN := 0.1
# Repair on the extracted values rather than placement estimates, which in
# run r14 put 428 slew and load buffers (with a slew margin of 20 %) where
# extraction found two pins over their limit.
ECO_REPAIR_PARASITICS := extracted
# Extracted output slew in ns above which a gate gets a buffer.
ECO_MAX_SLEW := 1.0
# Touched nets above which every net is routed again. At the top neither way
# converged in run r14 (3,078 touched nets: 6,460 violations after 70
# minutes; every net: 7,174 after about 115), so the touched nets are routed
# alone up to this higher count.
ECO_REROUTE_ALL := 2000

# FINAL
# Filler cells only: the kit's decap cells break Metal1 spacing.
FINAL_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
