include = "signoff/atu_tile.limits.toml"
design = "designs/atu_tile.json"

[files]
synth = "build/atu_tile/synth/synth.v"
def = "build/atu_tile/6_final.def"
gds = "build/atu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_tile.shift.sdc"]

# Boundary budgets: every tile pin is a flop, a short wire and a spine flop
# away from the other level, and each side of the boundary gets 40% of the
# period outside the tile (333 ps at 833.3 ps, 4 ns in shift).
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan flops and chains are put in after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
