# Draw the floorplan written by layout_picture.tcl to a small PNG with KLayout
import os
import re
import pya

units = [
    ("bank0", "#2f6db5", "bank 0"),
    ("bank1", "#93bde8", "bank 1"),
    ("bank2", "#2a8a55", "bank 2"),
    ("bank3", "#9ad69a", "bank 3"),
    ("load0", "#d94801", "load port 0"),
    ("load1", "#fd8d3c", "load port 1"),
    ("load2", "#fdc38d", "load port 2"),
    ("store0", "#6a51a3", "store port 0"),
    ("store1", "#bcb3dd", "store port 1"),
    ("drain", "#c2185b", "drain"),
    ("commit", "#e6b800", "commit"),
    ("csr", "#8c564b", "CSR"),
    ("credit", "#17becf", "credits"),
    ("other", "#9a9a9a", "other"),
]
macro_style = {"fill": "#ffffff", "frame": "#000000", "width": 2}
notch_style = {"fill": "#808080", "pattern": 5}

layout = pya.Layout()
top = layout.create_cell("stq")
boxes = {}
macros = []
for line in open(os.environ["PICTURE_SHAPES"]):
    kind, *fields = line.split()
    if kind == "units":
        layout.dbu = 1 / float(fields[0])
    elif kind == "macro":
        macros.append((pya.Box(*map(int, fields[:4])), fields[4]))
    else:
        key = fields[4] if kind == "cell" else kind
        boxes.setdefault(key, pya.Region()).insert(pya.Box(*map(int, fields[:4])))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)


def draw(region, fill, frame=None, pattern=0, width=1):
    layer = layout.layer()
    top.shapes(layer).insert(region)
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int((frame or fill)[1:], 16)
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)


# Text is drawn as polygons so that it scales with the picture. The font has
# capitals only, 0.7 um tall at magnification 1.
def text(string, size, angle=0):
    shape = pya.TextGenerator.default_generator().text(string, layout.dbu, size / 0.7)
    return shape.transformed(pya.ICplxTrans(1, angle, False, 0, 0))


# Core rows, notch and cells by unit
die = boxes["die"].bbox()
draw(boxes["row"].merged(), "#eeeeee")
draw(boxes["notch"], **notch_style)
for key, colour, name in units:
    if key in boxes:
        draw(boxes[key], colour)

# Macros
labels = pya.Region()
for box, name in macros:
    bank, role = re.match(r"g_bank\[(\d)\]\.u_bank\.u_(fwd|drain)", name).groups()
    shape = text(f"{role} {bank}", 2.4, angle=90)
    labels += shape.moved(box.center() - shape.bbox().center())
draw(pya.Region([pya.Polygon(box) for box, name in macros]), **macro_style)

# Legend
legend = [(name, {"fill": colour}) for key, colour, name in units if key in boxes]
legend += [("macro", macro_style), ("notch", notch_style)]
step = round(5.2 / layout.dbu)
swatch = pya.Box(0, 0, round(3.6 / layout.dbu), round(3.6 / layout.dbu))
corner = pya.Vector(die.right + 2 * step // 3, die.top - step)
for index, (name, style) in enumerate(legend):
    origin = corner - pya.Vector(0, index * step)
    draw(pya.Region(swatch.moved(origin)), **style)
    labels += text(name, 2.6).moved(origin + pya.Vector(swatch.width() + step // 3, (swatch.height() - round(2.6 / layout.dbu)) // 2))

draw(labels, "#000000")
draw(pya.Region(die) - boxes["notch"], "#ffffff", "#000000", pattern=1, width=2)

# Picture
view.max_hier()
frame = (die + labels.bbox()).enlarged(round(2 / layout.dbu)).to_dtype(layout.dbu)
width = 880
view.save_image_with_options(os.environ["PICTURE_PNG"], width, round(width * frame.height() / frame.width()), 0, 1, 0, frame, False)
