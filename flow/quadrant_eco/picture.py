# klayout -zz -r flow/quadrant_eco/picture.py -rd boxes=BOXES -rd image=PNG -rd width=PIXELS
import pya

width = int(width)
objects = []
with open(boxes) as lines:
    for line in lines:
        fields = line.split()
        objects.append((fields[0], [int(value) for value in fields[1:5]]))
dies = [box for kind, box in objects if kind == "die"]
if len(dies) != 1:
    raise RuntimeError(f"picture: {boxes} has {len(dies)} die lines, expected one")
die = pya.Box(*dies[0])

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
um = 1000
pixel = (die.width() + 40 * um) / width
label_height = 14 * pixel

styles = {
    "density_1": (0xd3ebcf, 0xd3ebcf, 0, 0),
    "density_2": (0xa3d49b, 0xa3d49b, 0, 0),
    "density_3": (0x6fb566, 0x6fb566, 0, 0),
    "die": (0xffffff, 0x808080, 1, 1),
    "eco": (0xd62020, 0xd62020, 0, 0),
    "label": (0x202020, 0x202020, 0, 0),
}
layers = {name: layout.layer(number, 0) for number, name in enumerate(styles, 1)}


def glyphs(text, height):
    return pya.TextGenerator.default_generator().text(text, layout.dbu, height / 0.8 / um)


# cell area per bin of four pixels, in three shades
bin_size = int(4 * pixel)
columns = die.width() // bin_size + 1
rows = die.height() // bin_size + 1
area = [[0.0] * columns for _ in range(rows)]
for kind, (x0, y0, x1, y1) in objects:
    if kind == "cell":
        area[((y0 + y1) // 2 - die.bottom) // bin_size][((x0 + x1) // 2 - die.left) // bin_size] += (x1 - x0) * (y1 - y0)
shades = [pya.Region() for _ in range(3)]
for row in range(rows):
    for column in range(columns):
        density = area[row][column] / bin_size**2
        shade = (density > 0) + (density > 0.3) + (density > 0.6)
        if shade:
            x = die.left + column * bin_size
            y = die.bottom + row * bin_size
            shades[shade - 1].insert(pya.Box(x, y, x + bin_size, y + bin_size))
for level, region in enumerate(shades, 1):
    top.shapes(layers[f"density_{level}"]).insert(region.merged())

# ECO cells are drawn at least three pixels wide, since a cell is far below a pixel here
eco = pya.Region()
for kind, (x0, y0, x1, y1) in objects:
    if kind == "eco":
        middle = pya.Point((x0 + x1) // 2, (y0 + y1) // 2)
        half = max(int(1.5 * pixel), (x1 - x0) // 2)
        eco.insert(pya.Box(middle.x - half, middle.y - half, middle.x + half, middle.y + half))
top.shapes(layers["eco"]).insert(eco.merged())
top.shapes(layers["die"]).insert(die)

legend_y = die.bottom - 14 * pixel
swatch = int(label_height)
x = die.left
for name, text in [("eco", "cells added by the ECO"), ("density_2", "quadrant cells")]:
    top.shapes(layers[name]).insert(pya.Box(x, legend_y - swatch // 2, x + 2 * swatch, legend_y + swatch // 2))
    text_region = glyphs(text, label_height)
    text_region.move(x + 3 * swatch - text_region.bbox().left, legend_y - text_region.bbox().center().y)
    top.shapes(layers["label"]).insert(text_region)
    x = text_region.bbox().right + 3 * swatch

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (fill, frame, frame_width, dither) in enumerate(styles.values(), 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = frame_width
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = pya.DBox(die.left / um - 20, legend_y / um - 12 * pixel / um, die.right / um + 20, die.top / um + 10 * pixel / um)
height = round(frame.height() / frame.width() * width)
view.save_image_with_options(image, width, height, 0, 3, 0, frame, False)
print(f"picture: {image}, {width} x {height} pixels")
