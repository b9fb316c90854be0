# Layout drawing from a shape table
import os
import sys

import pya

table_file = os.environ["DRAW_TABLE"]
pictures = [(os.environ["DRAW_PNG"], int(os.environ.get("DRAW_WIDTH", "1800")))]
if os.environ.get("DRAW_SMALL_PNG"):
    pictures.append((os.environ["DRAW_SMALL_PNG"], int(os.environ.get("DRAW_SMALL_WIDTH", "600"))))
marker_size = 1.6
text_height = 6.0
legend_columns = 3


# Stop with a failing exit status, which klayout gives for sys.exit with a number alone
def fail(message):
    print(f"draw: error: {message}", file=sys.stderr)
    sys.exit(1)


# Read the table
if not os.path.exists(table_file):
    fail(f"no table at {table_file}")
die = None
title = ""
styles = []
boxes = {}
with open(table_file) as table:
    for line in table:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            die = pya.DBox(*map(float, fields[1:5]))
        elif fields[0] == "columns":
            legend_columns = int(fields[1])
        elif fields[0] == "title":
            title = line.split(None, 1)[1].strip()
        elif fields[0] == "style":
            name, colour, mode = fields[1:4]
            label = " ".join(fields[4:]) or name
            styles.append((name, int(colour.lstrip("#"), 16), mode, label))
        elif fields[0] == "box":
            boxes.setdefault(fields[1], []).append(pya.DBox(*map(float, fields[2:6])))
if die is None or not styles:
    fail(f"{table_file} gives no die or no styles")
unknown = set(boxes) - {name for name, colour, mode, label in styles}
if unknown:
    fail(f"{table_file} has boxes of classes without a style: {' '.join(sorted(unknown))}")
shape_count = sum(len(shapes) for shapes in boxes.values())
if shape_count == 0:
    fail(f"{table_file} holds no shapes")

# Put each class on a layer of its own, markers as squares of a fixed size
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
text_layer = layout.layer(1000, 0)
generator = pya.TextGenerator.default_generator()
for number, (name, colour, mode, label) in enumerate(styles):
    layer = layout.layer(number + 1, 0)
    for box in boxes.get(name, []):
        if mode == "marker":
            box = pya.DBox(box.center(), box.center()).enlarged(marker_size / 2, marker_size / 2)
        top.shapes(layer).insert(box)

# Lay out the legend under the die, in columns, with the title above the die
column_width = die.width() / legend_columns
row_height = text_height * 1.8
legend_top = die.bottom - row_height
for number, (name, colour, mode, label) in enumerate(styles):
    column = number % legend_columns
    row = number // legend_columns
    x = die.left + column * column_width
    y = legend_top - row * row_height
    swatch = pya.DBox(x, y, x + text_height, y + text_height)
    if mode == "marker":
        swatch = swatch.enlarged(-text_height / 4, -text_height / 4)
    top.shapes(layout.layer(number + 1, 0)).insert(swatch)
    text = generator.text(label, layout.dbu, text_height)
    top.shapes(text_layer).insert(text.moved(round((x + 1.6 * text_height) / layout.dbu), round(y / layout.dbu)))
if title:
    text = generator.text(title, layout.dbu, text_height)
    top.shapes(text_layer).insert(text.moved(round(die.left / layout.dbu), round((die.top + 0.8 * text_height) / layout.dbu)))
top.shapes(layout.layer(1001, 0)).insert(die)

# Style the layers: filled, outlined or hatched
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
patterns = {"fill": 0, "marker": 0, "frame": 1, "band": 5}
layers = [(number + 1, colour, mode) for number, (name, colour, mode, label) in enumerate(styles)]
layers += [(1000, 0xffffff, "fill"), (1001, 0x606060, "frame")]
for number, colour, mode in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = patterns.get(mode, 0)
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

# Save each size, framed on the die, the title and the legend
rows = (len(styles) + legend_columns - 1) // legend_columns
area = pya.DBox(die.left, legend_top - (rows - 1) * row_height, die.right, die.top + 2 * text_height).enlarged(4, 4)
for path, width in pictures:
    height = round(width * area.height() / area.width())
    view.save_image_with_options(path, width, height, 0, 0, 0, area, False)
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        fail(f"no picture written to {path}")
    print(f"draw: wrote {path}, {width} x {height} px, {shape_count} shapes")
