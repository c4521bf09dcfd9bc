# SYNTHESIS
SYNTH_KEEP := corr_*

# FLOORPLAN
# Sizes in um, on the site grid (0.48) and the row grid (3.78).
FLOORPLAN_DIE_WIDTH := 1171.68
FLOORPLAN_DIE_HEIGHT := 1024.38
FLOORPLAN_CORE_MARGIN := 4.80 3.78
FLOORPLAN_HALO := 15
FLOORPLAN_STORE_A := *store_a*
FLOORPLAN_STORE_B := *store_b*
FLOORPLAN_PIN_GAP_WEST := 80
FLOORPLAN_PIN_GAP_EAST := 40
FLOORPLAN_WEST_OUTPUTS := ld_req_*

# POWER GRID
PDN_PIN_LAYERS := TopMetal1
PDN_STRAPS := TopMetal1 2.2 50.4
PDN_SRAM_STRIPES := Metal5 2.0 40.0

# ROUTING
ROUTE_MIN_LAYER := Metal2
ROUTE_MAX_LAYER := Metal5

# PLACEMENT
PLACE_DENSITY := 0.62
PLACE_SCAN_CHAINS := 4

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too. Margins in ns.
CTS_CLUSTER_SIZE := 8
CTS_BUF_DISTANCE := 100
CTS_SETUP_MARGIN := 0.1
CTS_HOLD_MARGIN := 0.03

# GLOBAL ROUTE
# Capacity held back on each layer, most on Metal2 for pin access.
GRT_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Setup on global routes reads close to the extracted figure once the slew
# limit below is kept. Hold read 0.05 ns better there than extracted at the
# fast corner (run r6), which the hold margin covers.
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
# Margins in ns for the repair on the extracted routed database.
ECO_SETUP_MARGIN := 0.05
ECO_HOLD_MARGIN := 0.02
# Extracted output slew in ns above which a gate gets a buffer.
ECO_MAX_SLEW := 1.0
# Touched nets above which every net is routed again.
ECO_REROUTE_ALL := 500

# FINAL
# Filler cells only: the kit's decap cells break Metal1 spacing.
FINAL_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ABSTRACT
# The views come from the routed partition, with its extracted parasitics.
ABSTRACT_SOURCE := 6_final
# Transition grids of the timing model's tables in ns. Inputs are held to a
# limit below 0.1 ns, so the input grid is dense up to there and has room
# above; the clock grid covers the top's tree at the clock pin.
ABSTRACT_CLOCK_SLEWS := 0.01 0.03 0.05 0.075 0.1 0.15 0.2 0.3 0.5
ABSTRACT_INPUT_SLEWS := 0.01 0.03 0.05 0.075 0.1 0.15 0.2 0.3 0.5 0.8 1.2 1.6
# Length in um of the top's wire from the buffer at a pin, in the slew limit.
ABSTRACT_PIN_WIRE := 50
# The cell that drives each partition's clock pin in the top, and its input
# transition in ns, for the clock pin's load in the views.
ABSTRACT_CLOCK_DRIVER := sg13g2_buf_16
ABSTRACT_CLOCK_DRIVER_SLEW := 0.075
