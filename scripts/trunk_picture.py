"""Picture of a level's clk trunk, drawn from the routed DEF.

Draws the die, the tiles, the trunk's routed wires, its drivers and the
taps' delay buffers, and writes a PNG through KLayout's layout view. With
--local it also draws the local trees' wires (nets clknet_*) and the clock
gates, as for the tile.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=300)
parser.add_argument("--local", action="store_true", help="also the local trees' wires and the clock gates")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("trunk")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["die", "local", "tile", "wire", "driver", "delay", "tile_driver", "gate"], start=1)}

top.shapes(layers["die"]).insert(db.Box(die[0], die[1], die[2], die[3]))

# Components: tiles, trunk drivers, delay buffers and tile drivers
components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
sizes = {"atu_tile": (68580, 137160)}
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master == "atu_tile":
        width, height = sizes[master]
        top.shapes(layers["tile"]).insert(db.Box(x, y, x + width, y + height))
    elif args.local and master.startswith("ICG"):
        top.shapes(layers["gate"]).insert(db.Box(x - 700, y - 300, x + 700, y + 600))
    elif name.startswith("clk_trunk"):
        if "_net_delay" in name:
            layer = "delay"
        elif name.endswith("_tile"):
            layer = "tile_driver"
        else:
            layer = "driver"
        top.shapes(layers[layer]).insert(db.Box(x - 1500, y - 700, x + 1500, y + 1000))

# Routed wires of the trunk's nets
nets = text[text.index("\nNETS "):text.index("END NETS")]
count = 0
for block in nets.split("\n    - ")[1:]:
    name = block.split()[0]
    local = args.local and name.startswith("clknet_")
    if not name.startswith("clk_trunk") and not local:
        continue
    count += not local
    for segment in re.finditer(r"(?:ROUTED|NEW) (M\d)(?: TAPER)?((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", block):
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment.group(2))
        path = []
        for x, y in points:
            last = path[-1] if path else (None, None)
            path.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(path, path[1:]):
            half = 150 if local else 600
            top.shapes(layers["local" if local else "wire"]).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                                                           max(x0, x1) + half, max(y0, y1) + half))
if not count:
    raise SystemExit(f"{args.def_file}: no clk_trunk net")

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colors = {"die": 0x808080, "local": 0xf0b070, "tile": 0xb0c4de, "wire": 0xd62728, "driver": 0x000000,
          "delay": 0x2ca02c, "tile_driver": 0x1f77b4, "gate": 0x1f77b4}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 0 if name in ("wire", "local", "driver", "delay", "tile_driver", "gate") else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args.output, args.width, height)
print(f"trunk picture: {count} nets, {args.output}")
