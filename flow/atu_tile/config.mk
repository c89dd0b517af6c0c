# atu_tile settings, by stage

# Synthesis
export SYNTH_SDC = constraints/atu_tile.func.sdc
export SYNTH_UNIT_SIZE = 300

# Floorplan
export TILE_WIDTH = 68.58
export CORE_MARGIN = 1.08
export PIN_LAYERS = M4
export TAP_DISTANCE = 25

# Power grid
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 0.3
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_M6_OFFSET = 0.513

# Scan
export SCAN_CHAINS = 8
export SCAN_EXCLUDE =
export SCAN_PARTITION = rows
export SCAN_CLOCK_ORDER = clk
export LOCKUP_CELL = DLLx1_ASAP7_75t_L

# Placement
export PLACE_DENSITY = 0.75
export SETUP_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Floorplan check: placed utilization of the rows before the clock tree
export UTIL_MIN = 66
export UTIL_MAX = 74

# Equivalence
export EQUIV_CLOCKS = clk

# What each stage reads
FLOORPLAN_SETTINGS := TILE_WIDTH CORE_MARGIN PIN_LAYERS TAP_DISTANCE \
    PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_WIDTH PDN_M6_PITCH PDN_M6_OFFSET \
    SCAN_CHAINS SCAN_EXCLUDE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
GLOBAL_SETTINGS := PLACE_DENSITY SCAN_CHAINS SCAN_PARTITION SCAN_CLOCK_ORDER LOCKUP_CELL
PLACE_SETTINGS := SETUP_MARGIN
