# atu_top settings, by stage

# Synthesis
export SYNTH_SDC = constraints/atu_top.func.sdc
export SYNTH_UNIT_SIZE = 300
export SYNTH_BLACKBOX = atu_tile

# Floorplan
export SPINE_WIDTH = 30.024
export CHANNEL = 9.9
export TILE_HALO = 1.08
export EAST_MARGIN = 2.16
export CORE_MARGIN = 1.08
export WEST_PIN_LAYERS = M4 M6
export EAST_PIN_LAYERS = M4 M6
export SOUTH_PIN_LAYERS = M5 M7
export TAP_DISTANCE = 25

# Central units, drawn around the middle channel after the first placement
export PLACE_GUIDE = flow/atu_top/place_guide.tcl
export CENTRAL_CELLS = u_sequencer.* u_query_quant.* u_table_build.* u_status.* u_normalize.*
export CENTRAL_DENSITY = 0.8

# Power grid
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 0.3
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_M6_OFFSET = 0.513
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 5.4
export PDN_M7_OFFSET = 1.0
export PDN_M8_WIDTH = 1.6
export PDN_M8_PITCH = 8.0
export PDN_M8_OFFSET = 2.0
export PDN_M9_WIDTH = 1.6
export PDN_M9_PITCH = 8.0
export PDN_M9_OFFSET = 2.0
export PDN_CORNER_STRAP_WIDTH = 0.28
export BUMP_PITCH = 50
export BUMP_PAD = 16

# Scan
export SCAN_CHAINS = 8
export SCAN_EXCLUDE = u_core_reset.* u_axil_reset.*
export SCAN_PARTITION = columns
export SCAN_CLOCK_ORDER = axil_clk clk
export LOCKUP_CELL = DLLx1_ASAP7_75t_L
# Each clock gate's flops go whole to one chain, so that few shift paths
# leave a gate's subtree
export SCAN_GATE_GROUPS = 1

# Placement
export PLACE_DENSITY = 0.6
export PLACE_REPAIR_OVERFLOW = 0
export PLACE_SETUP_MARGIN = 80
# Setup repair at placement sizes first and buffers after. In one call its
# first buffering pass came while 417 ends still missed after one round of
# sizes, and added 13,539 buffers; sized first, the same 80 ps took 1,656.
export PLACE_SIZE_FIRST = 1
export SETUP_MARGIN = 15

# Repair at every stage. The long nets of the spine need more than the
# default effort, and threshold swaps stay well inside the SLVT limit.
export REPAIR_EFFORT = high
export VT_SWAP = 1

# Clock tree. clk runs in a trunk of TRUNK_BUFFER from the middle channel,
# with a repeater where a branch is longer than TRUNK_SEGMENT (um), to a
# register tap and a gate tap beside each tile and a driver at each tile's
# clock pin. A gated register further than GATE_REACH (um) from its gate's
# median moves to the gate. Taps are delayed to the latest within
# TAP_TOLERANCE (ps) by cells of TAP_DELAY_CELLS, and the chain at the
# axil_clk root is of AXIL_DELAY_CELL.
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TRUNK_SEGMENT = 160
export GATE_REACH = 150
export TILE_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export TAP_TOLERANCE = 8
export TAP_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export AXIL_DELAY_CELL = BUFx4_ASAP7_75t_SL
# Local trees: leaf clusters of at most 24 registers within 30 um, larger
# than release 1.3's 16 within 20 um, for fewer levels
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 30
export CTS_MAX_SKEW = 25
export CTS_WIRE_LAYER = M5
export CTS_PADDING = 2
export MIN_CLOCK_LAYER = M4
# Sign-off read the stream ports' hold 4.5 and 10.1 ps below the flow's own
# figure on two routed trial layouts: the register that their budgets count
# from is picked again on each extraction, and the layout tool's extraction
# leaves out via resistance. The repair keeps 16 ps.
export HOLD_MARGIN = 16
# After the routed repair, a hold cell comes out where the hold slack
# through it, less its own delay at FF, stays 12 ps above HOLD_MARGIN (4 ps
# left the key and value inputs at 6.9 ps of hold in the final extraction,
# which sign-off reads up to 11 ps lower)
export HOLD_RECOVERY_GUARD = 12
# Shift mode's own hold margin (flow/route_shift.tcl): hold is repaired
# there only where it is missed
export SHIFT_HOLD_MARGIN = 0
export HOLD_MARGIN_ESTIMATED = -1
export GRT_READ_CONSTRAINTS = 1
# About 2,300 stream inputs need 50 to 70 ps each at the fast corner, mostly
# the OCV derate on the clock paths to the port's reference register and to
# the capturing register.
export HOLD_CELLS = HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Routing: signals to M7, M8 and M9 carry power alone. The routed layout
# gets a round of repair on extracted parasitics, since hold at the fast
# corner moved by up to 55 ps from the global routes to extraction.
export ROUTE_ECO = 1
# On the routed layout, in rounds, each clock gate whose registers lie
# further than the tolerance from the free registers' mean at either corner
# takes a size, a delay buffer or another tap on the tree (see
# flow/atu_top/route_eco.tcl). The tolerance keeps 2 ps inside the bound of
# 10 ps that the release checks; taps are allowed in all rounds but the last.
# Taps of the clk trunk evened out again on the routed layout with this cell
export ROUTED_TAP_DELAY_CELL = BUFx4_ASAP7_75t_L
export ROUTED_GATE_TOLERANCE = 8
export ROUTED_GATE_ROUNDS = 4
# A new tap for a gate: clock buffers of the free tree this near (um), the
# new wire priced at this delay (ps)
export ROUTED_GATE_TAP_REACH = 40
export ROUTED_GATE_TAP_WIRE = 5
export ROUTED_GATE_CELLS = ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
export ROUTED_GATE_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export ROUTE_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15

# Floorplan check: utilization of the spine rows, and the widest channel
export UTIL_MIN = 30
export UTIL_MAX = 75
export CHANNEL_LIMIT = 10

# Equivalence
export EQUIV_CLOCKS = clk axil_clk

# What each stage reads
FLOORPLAN_SETTINGS := SPINE_WIDTH CHANNEL TILE_HALO EAST_MARGIN CORE_MARGIN \
    WEST_PIN_LAYERS EAST_PIN_LAYERS SOUTH_PIN_LAYERS TAP_DISTANCE \
    PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET PDN_M6_WIDTH PDN_M6_PITCH PDN_M6_OFFSET \
    PDN_M7_WIDTH PDN_M7_PITCH PDN_M7_OFFSET PDN_M8_WIDTH PDN_M8_PITCH PDN_M8_OFFSET \
    PDN_M9_WIDTH PDN_M9_PITCH PDN_M9_OFFSET PDN_CORNER_STRAP_WIDTH BUMP_PITCH BUMP_PAD \
    SCAN_CHAINS SCAN_EXCLUDE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
GLOBAL_SETTINGS := REPAIR_EFFORT PLACE_REPAIR_OVERFLOW PLACE_GUIDE CENTRAL_CELLS CENTRAL_DENSITY PLACE_DENSITY SCAN_CHAINS SCAN_PARTITION SCAN_CLOCK_ORDER LOCKUP_CELL \
    SCAN_GATE_GROUPS CLOCK_GATE_CELL
PLACE_SETTINGS := REPAIR_EFFORT VT_SWAP PLACE_SETUP_MARGIN PLACE_SIZE_FIRST SETUP_MARGIN
CTS_SETTINGS := AXIL_DELAY_CELL TILE_CLOCK_BUFFER TILE_HALO TRUNK_BUFFER TRUNK_SEGMENT GATE_REACH TAP_TOLERANCE TAP_DELAY_CELLS REPAIR_EFFORT VT_SWAP LOCKUP_CELL CLOCK_GATE_CELL CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW \
    CTS_WIRE_LAYER CTS_PADDING MIN_CLOCK_LAYER SETUP_MARGIN HOLD_MARGIN HOLD_CELLS
ECO_SETTINGS := HOLD_RECOVERY_GUARD ROUTED_TAP_DELAY_CELL ROUTED_GATE_TOLERANCE ROUTED_GATE_ROUNDS ROUTED_GATE_TAP_REACH ROUTED_GATE_TAP_WIRE ROUTED_GATE_CELLS ROUTED_GATE_DELAY_CELLS
ROUTE_SETTINGS := ROUTE_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER HOLD_MARGIN_ESTIMATED GRT_READ_CONSTRAINTS

# The tile's placed views up to placement, its final views and GDS after
MACRO_LEFS := build/atu_tile/views/atu_tile.lef
MACRO_LIBS := build/atu_tile/views/atu_tile.lib
LATE_MACRO_LIBS := build/atu_tile/final/atu_tile.lib
LATE_MACRO_FAST_LIBS := build/atu_tile/final/atu_tile_fast.lib
export TILE_INSERTION_FILES = slow build/atu_tile/final/atu_tile_slow.insertion fast build/atu_tile/final/atu_tile_fast.insertion
STREAM_GDS = build/atu_tile/6_final.gds $(CELL_GDS)
SHIFT_SETTINGS := SHIFT_HOLD_MARGIN
