# Picture of the routed array, with the tiles' regions outlined over its cells and wires
#
# Run as: klayout -zz -rd gds=ARRAY.gds -rd array_def=ARRAY.def -rd tile_def=TILE.def
#         -rd image=OUT.png -rd width=PIXELS -r routed_picture.py
import re
import sys

import pya

gds = globals()["gds"]
array_def = globals()["array_def"]
tile_def = globals()["tile_def"]
image = globals()["image"]
width = int(globals()["width"])


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not units or not die:
        sys.exit(f"routed_picture: {path} has no UNITS or DIEAREA")
    scale = 1.0 / int(units.group(1))
    regions = {}
    section = re.search(r"\nREGIONS \d+ ;(.*?)\nEND REGIONS", text, re.S)
    if section:
        for name, x0, y0, x1, y1 in re.findall(
                r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            regions[name] = [int(value) * scale for value in (x0, y0, x1, y1)]
    tiles = {}
    for name, x, y, orient in re.findall(
            r"- (u_tile\\\[\d+\\\]) sod_tile .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if orient != "N":
            sys.exit(f"routed_picture: {name} is placed {orient}, only N is drawn")
        tiles[name.replace("\\", "")] = (int(x) * scale, int(y) * scale)
    return [int(value) * scale for value in die.groups()], regions, tiles


array_die, array_regions, tiles = read_def(array_def)
tile_die, tile_regions, _ = read_def(tile_def)
if len(tiles) != 16:
    sys.exit(f"routed_picture: {len(tiles)} tile instances in {array_def}, expected 16")
for name in ("engine_0", "engine_1", "chain_west", "chain_east"):
    if name not in tile_regions:
        sys.exit(f"routed_picture: no region {name} in {tile_def}")
for name in ("west_port", "east_port"):
    if name not in array_regions:
        sys.exit(f"routed_picture: no region {name} in {array_def}")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# Fillers cleared so that the placement density shows
for cell in layout.each_cell():
    if cell.name.startswith("FILLER"):
        cell.clear()

# Pixel grid over the die
margin = 2.0
pixel = (array_die[2] - array_die[0] + 2 * margin) / width
height = round((array_die[3] - array_die[1] + 2 * margin) / pixel)
origin = pya.DPoint(array_die[0] - margin, array_die[1] - margin)
step = round(pixel / dbu)


# A wire or cell is far below a pixel here, so each layer is drawn as the share of every pixel it
# covers. Drawn as shapes, any layer would fill the whole die.
def coverage(layer_number):
    region = pya.Region(top.begin_shapes_rec(layout.layer(layer_number, 0)))
    rows = region.rasterize(pya.Point(round(origin.x / dbu), round(origin.y / dbu)), pya.Vector(step, step),
                            width, height)
    return [min(1.0, area / step ** 2) for row in rows for area in row]


# Cell outlines, then M3 and M4, each blended over the layers below
# The shares are rounded to sixths, which keeps the PNG near a quarter of a megabyte.
layers = [
    (100, (0xd8, 0xc4, 0xa0), 0.8),
    (30, (0x50, 0x70, 0xb0), 0.9),
    (40, (0xb0, 0x50, 0x50), 0.9),
]
channels = [[1.0] * (width * height) for _ in range(3)]
for number, color, gain in layers:
    for index, share in enumerate(coverage(number)):
        alpha = round(min(1.0, share * gain) * 6) / 6
        for channel, level in zip(channels, color):
            channel[index] += (level / 255 - channel[index]) * alpha
background = pya.Image(width, height, pya.DCplxTrans(pixel, 0, False, origin.x, origin.y), *channels)


def add_boxes(layer_number, boxes):
    layer = layout.layer(layer_number, 0)
    for x0, y0, x1, y1 in boxes:
        top.shapes(layer).insert(pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    return layer


# Overlay layers beyond the kit's numbers
def tile_boxes(region):
    x0, y0, x1, y1 = tile_regions[region]
    return [(x + x0, y + y0, x + x1, y + y1) for x, y in tiles.values()]


tile_top = max(y for _, y in tiles.values()) + tile_die[3]
overlays = [
    (1003, "chain registers", "#e08a00", tile_boxes("chain_west") + tile_boxes("chain_east")),
    (1001, "engine 0", "#1040c0", tile_boxes("engine_0")),
    (1002, "engine 1", "#108030", tile_boxes("engine_1")),
    (1004, "north strip", "#c8302c", [(array_die[0], tile_top, array_die[2], array_die[3])]),
    (1005, "port columns", "#8e44ad", [array_regions["west_port"], array_regions["east_port"]]),
]
for number, _, _, boxes in overlays:
    add_boxes(number, boxes)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.insert_image(background)

# Overlays as outlines only
view.clear_layers()
for number, _, color, _ in overlays:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1
    props.width = 2
    view.insert_layer(view.end_layers(), props)

view.zoom_box(pya.DBox(origin.x, origin.y, origin.x + width * pixel, origin.y + height * pixel))
view.save_image(image, width, height)
print(f"routed_picture: {image} {width} x {height} px, 16 tiles, cells with M3 and M4 by coverage, outlines of "
      + ", ".join(label for _, label, _, _ in overlays))
