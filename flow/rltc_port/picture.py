# rltc_port layout picture: cells, clock tree buffers and the M5 straps

import re

import pya

WIDTH_PIXELS = 1000

# Layers of the picture, drawn in this order
KINDS = [
    ("standard cells", 1, "#c6d3e0"),
    ("register file", 4, "#c0504d"),
    ("M5 straps", 6, "#f2a900"),
    ("other clock tree buffers", 7, "#2e7d32"),
    ("trunk clock buffers", 8, "#000000"),
]


def kind_of(cell_name, instance_name, trunk):
    if cell_name.startswith("fakeregfile"):
        return "register file"
    if cell_name.startswith(("TAPCELL", "FILLER", "DECAP", "VIA", "via")):
        return None
    # A trunk buffer drives other tree buffers (the flow's own rule)
    if instance_name in trunk:
        return "trunk clock buffers"
    if instance_name.startswith("clkbuf_"):
        return "other clock tree buffers"
    return "standard cells"


# Read the cell sizes from the LEFs
# def_file, lef_files and image come from klayout's -rd options.
sizes = {}
for lef in lef_files.split():
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

print(f"picture: reading {def_file}")
with open(def_file) as handle:
    text = handle.read()

# Trunk buffers: tree buffers whose output net reaches another tree buffer
trunk = set()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
for block in nets.split(";\n"):
    pins = re.findall(r"\( (\S+) (\S+) \)", block.split(" + ")[0])
    drivers = [inst for inst, pin in pins if inst.startswith("clkbuf_") and pin == "Y"]
    loads = [inst for inst, pin in pins if inst.startswith("clkbuf_") and pin == "A"]
    if drivers and loads:
        trunk.update(name.replace("\\", "") for name in drivers)
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_pins = False
config.produce_via_geometry = False
config.produce_routing = False
config.produce_special_routing = False
config.instance_property_name = "name"
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("rltc_port")
layers = {name: picture.layer(number, 0) for name, number, colour in KINDS}
counts = {name: 0 for name, number, colour in KINDS}
missing = set()
for instance in top.each_inst():
    instance_name = str(instance.property("name") or "")
    kind = kind_of(instance.cell.name, instance_name.replace("\\", ""), trunk)
    if not kind:
        continue
    if instance.cell.name not in sizes:
        missing.add(instance.cell.name)
        continue
    width, height = sizes[instance.cell.name]
    outline = pya.Box(0, 0, int(round(width / source.dbu)), int(round(height / source.dbu)))
    canvas.shapes(layers[kind]).insert(outline.transformed(instance.trans))
    counts[kind] += 1
if missing:
    raise RuntimeError(f"picture: FAIL, no LEF size for {sorted(missing)}")

# The M5 stripes of the supply nets, read from the DEF's special wiring
# (points in DEF units, width in DEF units)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = 1.0 / (units * source.dbu)
for width, x0, y0, x1, y1 in re.findall(
        r"M5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", text):
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    half = int(width) / 2
    box = pya.Box(int((min(int(x0), int(x1)) - half) * scale), int((min(int(y0), int(y1)) - half) * scale),
                  int((max(int(x0), int(x1)) + half) * scale), int((max(int(y0), int(y1)) + half) * scale))
    canvas.shapes(layers["M5 straps"]).insert(box)
    counts["M5 straps"] += 1
for name, number, colour in KINDS:
    print(f"picture: {counts[name]} {name}")
if counts["M5 straps"] == 0 or counts["trunk clock buffers"] == 0:
    raise RuntimeError("picture: FAIL, no M5 strap or no trunk buffer found")

die = top.bbox()
canvas.shapes(picture.layer(10, 0)).insert(die)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "rltc_port"
for name, number, colour in KINDS + [("die", 10, "#000000")]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_box(pya.DBox(die.left * picture.dbu - 1, die.bottom * picture.dbu - 1,
                       die.right * picture.dbu + 1, die.top * picture.dbu + 1))
height_pixels = int(WIDTH_PIXELS * (die.height() + 2 / picture.dbu) / (die.width() + 2 / picture.dbu))
view.save_image(image, WIDTH_PIXELS, height_pixels)
print(f"picture: wrote {image}, {WIDTH_PIXELS} x {height_pixels} pixels")
