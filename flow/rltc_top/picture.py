# rltc_top layout picture

import pya

WIDTH_PIXELS = 1200

# Layers of the picture, drawn in this order
KINDS = [
    ("standard cells", 1, "#9fb7cf"),
    ("clock buffers", 7, "#2e7d32"),
    ("capture registers", 8, "#7b1fa2"),
    ("end and slot blockages", 2, "#d9d9d9"),
    ("partitions", 3, "#3c6e9f"),
    ("banks", 4, "#c0504d"),
    ("keep-out", 5, "#f2a900"),
    ("bank clock gates", 9, "#000000"),
]

# Bank clock gates are about 2 um wide, so each is drawn as a marker
GATE_MARKER_UM = 8.0


def kind_of(cell_name, instance_name):
    if cell_name == "rltc_port":
        return "partitions"
    if cell_name.startswith("fakeram"):
        return "banks"
    if cell_name.startswith("ICG") and ".u_bank.u_clock_gate" in instance_name:
        return "bank clock gates"
    if cell_name.startswith(("TAPCELL", "FILLER", "DECAP", "VIA", "via")):
        return None
    if "u_pcs_capture" in instance_name:
        return "capture registers"
    if instance_name.startswith(("clkbuf", "clkload")) or "_clk" in instance_name and cell_name.startswith("BUF"):
        return "clock buffers"
    return "standard cells"


# Read the macro sizes from the LEFs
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
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_obstructions = True
config.produce_pins = False
config.produce_via_geometry = False
config.produce_routing = False
config.produce_special_routing = False
config.instance_property_name = "name"
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# Copy the objects into a picture layout, one layer for each kind
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("rltc_top")
layers = {name: picture.layer(number, 0) for name, number, colour in KINDS}
counts = {name: 0 for name, number, colour in KINDS}
for instance in top.each_inst():
    instance_name = str(instance.property("name") or "")
    kind = kind_of(instance.cell.name, instance_name)
    if kind and instance.cell.name in sizes:
        width, height = sizes[instance.cell.name]
        outline = pya.Box(0, 0, int(round(width / source.dbu)), int(round(height / source.dbu)))
        outline = outline.transformed(instance.trans)
        if kind == "bank clock gates":
            outline = pya.Box(outline.center(), outline.center()).enlarged(int(GATE_MARKER_UM / 2 / source.dbu))
        canvas.shapes(layers[kind]).insert(outline)
        counts[kind] += 1

# Copy the blockages
# A 20 um square placement blockage is the keep-out; the others are the end
# and slot blockages of the macro row. The supply mesh is left out, since
# at this size it would hide the cells.
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    if info.name == "PLACEMENT_BLK":
        for shape in top.shapes(layer_index).each():
            box = shape.bbox()
            square = abs(box.width() - box.height()) < 10 and abs(box.width() * source.dbu - 20.0) < 0.01
            kind = "keep-out" if square else "end and slot blockages"
            canvas.shapes(layers[kind]).insert(box)
            counts[kind] += 1
for name, number, colour in KINDS:
    print(f"picture: {counts[name]} {name}")

# Draw the die and save the image
die = top.bbox()
canvas.shapes(picture.layer(10, 0)).insert(die)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "rltc_top"
for name, number, colour in KINDS + [("die", 10, "#000000")]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_box(pya.DBox(die.left * picture.dbu - 2, die.bottom * picture.dbu - 2,
                       die.right * picture.dbu + 2, die.top * picture.dbu + 2))
height_pixels = int(WIDTH_PIXELS * (die.height() + 4 / picture.dbu) / (die.width() + 4 / picture.dbu))
view.save_image(image, WIDTH_PIXELS, height_pixels)
print(f"picture: wrote {image}, {WIDTH_PIXELS} x {height_pixels} pixels")
