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
export PDN_PORT_STRAP_OFFSET = 1.2
export PDN_PORT_STRAP_SPACING = 0.78
export PDN_ROOT_STRAP_OFFSET = 33.6

# Scan
export SCAN_CHAINS = 8
export SCAN_EXCLUDE =
export SCAN_PARTITION = rows
export SCAN_BRANCH_UNITS = 1
export SCAN_CLOCK_ORDER = clk
export LOCKUP_CELL = DLLx1_ASAP7_75t_L

# Placement
export PLACE_DENSITY = 0.75
export SETUP_MARGIN = 0

# Clock tree. clk runs from the west pin to a root driver at the core's
# centre and a register tap and a gate tap at the centre of each quarter,
# all of TRUNK_BUFFER. Taps are evened to TAP_TOLERANCE (ps) by cells of
# TAP_DELAY_CELLS. Below the taps, leaves of CTS_CLUSTER_SIZE flops at most
# within CTS_CLUSTER_DIAMETER um, and each clock buffer keeps CTS_PADDING
# free sites on either side. Each trunk driver stands midway between a VSS
# and a VDD strap of TRUNK_STRAP_LAYER.
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TRUNK_STRAP_LAYER = M5
export GATE_CELL = ICGx2_ASAP7_75t_L
export GATE_TAP_SIZE = 9
export GATE_TAP_REACH = 12
export GATE_TOLERANCE = 3
export GATE_PASSES = 2
export GATE_COLLAPSE = 1
export GATE_SIZE_CELLS = ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
export GATE_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export TAP_TOLERANCE = 5
export TAP_TARGET = gates
export TAP_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 30
export CTS_MAX_SKEW = 20
export CTS_MAX_SLEW = 50
export CTS_COLLAPSE_ROOTS = 0
export CTS_WIRE_LAYER = M5
export CTS_PADDING = 2
export CTS_LARGE_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_LARGE_SPACING = 2.7
export MIN_CLOCK_LAYER = M4
export HOLD_MARGIN = 6
# The tile keeps its release-1.1 repair: hold padded to the margin at global
# route too, on constraints read once
export HOLD_MARGIN_ESTIMATED = 6

# The routed layout gets a round of repair on extracted parasitics. Before
# it, in rounds, each clock gate whose registers lie further than the
# tolerance (ps) from the free registers' mean at either corner takes a
# delay buffer more or fewer (flow/atu_tile/route_eco.tcl);
# the tolerance keeps 4 ps inside the bound of 10 ps that the release
# checks.
export ROUTE_ECO = 1
export ROUTED_GATE_TOLERANCE = 6
export ROUTED_GATE_ROUNDS = 3
export ROUTED_GATE_TAP_REACH = 0
export ROUTED_GATE_TAP_WIRE = 3
# No sizes on the routed layout: a gate's larger cell loads its gate tap, and
# in a trial every other gate on that tap came 17 ps later in the next round.
export ROUTED_GATE_CELLS =
export ROUTED_GATE_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export ROUTE_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15

# Floorplan check: placed utilization of the rows before the clock tree
export UTIL_MIN = 66
export UTIL_MAX = 74

# Equivalence
export EQUIV_CLOCKS = clk

# What each stage reads
FLOORPLAN_SETTINGS := TILE_WIDTH CORE_MARGIN PIN_LAYERS TAP_DISTANCE \
    PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_WIDTH PDN_M6_PITCH PDN_M6_OFFSET \
    PDN_PORT_STRAP_OFFSET PDN_PORT_STRAP_SPACING PDN_ROOT_STRAP_OFFSET SCAN_CHAINS SCAN_EXCLUDE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
GLOBAL_SETTINGS := PLACE_DENSITY SCAN_CHAINS SCAN_PARTITION SCAN_BRANCH_UNITS SCAN_CLOCK_ORDER LOCKUP_CELL CLOCK_GATE_CELL
PLACE_SETTINGS := SETUP_MARGIN
CTS_SETTINGS := TRUNK_BUFFER TRUNK_STRAP_LAYER GATE_CELL GATE_TAP_SIZE GATE_TAP_REACH TAP_TARGET GATE_TOLERANCE GATE_PASSES GATE_COLLAPSE GATE_SIZE_CELLS GATE_DELAY_CELLS TAP_TOLERANCE TAP_DELAY_CELLS CLOCK_GATE_CELL CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_MAX_SLEW CTS_COLLAPSE_ROOTS \
    CTS_WIRE_LAYER CTS_PADDING CTS_LARGE_BUFFERS CTS_LARGE_SPACING MIN_CLOCK_LAYER SETUP_MARGIN HOLD_MARGIN
ECO_SETTINGS := ROUTED_GATE_TOLERANCE ROUTED_GATE_ROUNDS ROUTED_GATE_TAP_REACH ROUTED_GATE_TAP_WIRE ROUTED_GATE_CELLS ROUTED_GATE_DELAY_CELLS
ROUTE_SETTINGS := ROUTE_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER HOLD_MARGIN_ESTIMATED
