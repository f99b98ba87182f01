#!/usr/bin/env python3
# ECO layout picture

# Draws a window of the ECO partition's GDS around the cells that the ECO
# added, each outlined, from the placements that the ECO stage reports.
# Run it with the KLayout Python module ($PYTHON_EXE).

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARGIN_UM = 4.0
OUTLINE_LAYER = (255, 0)

# Metal layers shown, with their colors: M1, M2, M3
SHOWN = {(19, 0): 0xb0b0b0, (20, 0): 0x6f9fd8, (30, 0): 0x7fbf7f}


def read_added(report):
    added = []
    pattern = re.compile(r"^added: (\S+)\s+(\S+)\s+at \(([-\d.]+), ([-\d.]+)\) um")
    with open(report) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                added.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
    return added


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True, help="the ECO stage's report")
    parser.add_argument("--lef", nargs="+", required=True, help="the standard cells' LEFs")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    # Read the added cells and their sizes
    added = read_added(args.report)
    if not added:
        print(f"eco-picture: FAIL, no added cell in {args.report}")
        return 1
    sizes = read_sizes(args.lef)
    missing = [master for _, master, _, _ in added if master not in sizes]
    if missing:
        print(f"eco-picture: FAIL, no size for {', '.join(missing)}")
        return 1

    # Outline each added cell on a layer of its own
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    outline = layout.layer(*OUTLINE_LAYER)
    box = db.DBox()
    for name, master, x, y in added:
        width, height = sizes[master]
        cell_box = db.DBox(x, y, x + width, y + height)
        top.shapes(outline).insert(cell_box)
        box += cell_box
    window = box.enlarged(MARGIN_UM, MARGIN_UM)
    print(f"eco-picture: {len(added)} cells in {box}, window {window}")

    # Draw the window
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.load_layer_props(args.layers)
    view.add_missing_layers()
    for layer in view.each_layer():
        source = layer.source_layer, layer.source_datatype
        if source == OUTLINE_LAYER:
            layer.fill_color = 0xff0000
            layer.frame_color = 0xff0000
            layer.dither_pattern = 1
            layer.width = 3
        elif source in SHOWN:
            layer.fill_color = SHOWN[source]
            layer.frame_color = SHOWN[source]
            layer.dither_pattern = 0
            layer.visible = True
        else:
            layer.visible = False
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(window)
    height = int(args.width * window.height() / window.width())
    view.save_image(args.image, args.width, height)
    print(f"eco-picture: PASS, {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
