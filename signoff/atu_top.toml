include = "signoff/atu_top.limits.toml"
design = "design.json"

[files]
synth = "build/atu_top/synth/synth.v"
def = "build/atu_top/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/atu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_top.shift.sdc"]

# The tiles, placed and abstracted at their own level
[[macro]]
name = "atu_tile"
lef = "build/atu_tile/views/atu_tile.lef"
lib = { slow = "build/atu_tile/views/atu_tile.lib", typical = "build/atu_tile/views/atu_tile_typical.lib", fast = "build/atu_tile/views/atu_tile_fast.lib" }

# Scan flops, chains and lockup latches are put in after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# Scan outputs in functional mode come from the chains' last flops at the
# south end and get 40% of the period outside, as at the tile boundary. The
# scan inputs are held low there by case analysis.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 40.0]

# Shift mode keeps the functional port delays, and gives the scan ports 40%
# of the shift period.
[[timing.port]]
name = ["s_axis_key_*", "s_axis_value_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["s_axis_query_*", "m_axis_ctx_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
