# mct layout picture
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# Colours of the groups: frame, fill, dither pattern
lane_colours = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0x9a6324]
styles = {"die": (0x000000, 0xffffff, 1), "logic": (0x909090, 0xc8c8c8, 0), "tile": (0x606060, 0x707070, 0),
          "tap": (0xd0d0d0, 0xd0d0d0, 0), "macro": (0x202020, 0xf0d060, 0), "pin": (0xff0000, 0xff0000, 0),
          "eco": (0x000000, 0x000000, 0)}
for lane, colour in enumerate(lane_colours):
    styles[f"lane{lane}"] = (colour, colour, 0)

# Build a layout with one layer a group
print(f"image: reading {boxes_file}")
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mct")
layers = {}
with open(boxes_file) as boxes:
    for line in boxes:
        group, x0, y0, x1, y1 = line.split()
        if group not in styles:
            group = "logic"
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        box = db.Box(int(x0), int(y0), int(x1), int(y1))
        if group == "die":
            top.shapes(layers[group]).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                      db.Point(box.right, box.bottom), box.p1], 200))
        else:
            top.shapes(layers[group]).insert(box)

# Draw the groups, macros and pins last
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
order = ["die", "tap", "logic", "tile"] + [f"lane{lane}" for lane in range(len(lane_colours))] + ["macro", "eco", "pin"]
for group in order:
    if group not in layers:
        continue
    frame, fill, pattern = styles[group]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[group]).layer}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

# Save the whole die
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = int(width * box.height() / box.width()) + 40
view.save_image(png_file, width, height)
print(f"image: wrote {png_file}")
