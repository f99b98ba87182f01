#!/usr/bin/env python3
# GDS cell replacement

# Replaces one cell of a merged GDS, such as a hardened partition in the
# top, with the top cell of another GDS, and leaves every other cell and
# every placement of the replaced cell as it was. Run it with the
# KLayout Python module ($PYTHON_EXE).

import argparse
import sys

import klayout.db as db


def shape_counts(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        number = cell.shapes(layer).size()
        if number:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = number
    return counts


def placements(cell, name):
    return sorted(str(inst.trans) for inst in cell.each_inst() if inst.cell.name == name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged GDS that holds the cell")
    parser.add_argument("--cell", required=True, help="name of the cell to replace")
    parser.add_argument("--with-gds", required=True, help="GDS whose top cell replaces it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    failures = 0

    # Read the merged GDS
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if layout.cell(args.cell) is None:
        print(f"gds-replace: FAIL, {args.gds} has no cell {args.cell}")
        return 1
    top_shapes_before = shape_counts(layout, top)
    placed_before = placements(top, args.cell)
    print(f"gds-replace: {top.name} places {args.cell} {len(placed_before)} times")

    # Read the replacement, which must have that cell as its top
    replacement = db.Layout()
    replacement.read(args.with_gds)
    if replacement.top_cell().name != args.cell:
        print(f"gds-replace: FAIL, the top cell of {args.with_gds} is {replacement.top_cell().name}, not {args.cell}")
        return 1
    if abs(replacement.dbu - layout.dbu) > 1e-12:
        print(f"gds-replace: FAIL, database units differ ({replacement.dbu} and {layout.dbu})")
        return 1

    # Replace the cell's own shapes and placements
    # Cells that the replacement places are taken from the merged GDS by
    # name, so that every other cell stays as it was. A leaf cell that the
    # merged GDS lacks is copied from the replacement.
    source = replacement.top_cell()
    target = layout.cell(args.cell)
    target.clear()
    for source_layer in replacement.layer_indexes():
        if source.shapes(source_layer).size():
            target.shapes(layout.layer(replacement.get_info(source_layer))).insert(source.shapes(source_layer))
    copied = 0
    for inst in source.each_inst():
        child = inst.cell
        if child.child_instances():
            print(f"gds-replace: FAIL, {args.cell} places {child.name}, which has cells of its own")
            return 1
        mapped = layout.cell(child.name)
        if mapped is None:
            mapped = layout.create_cell(child.name)
            for source_layer in replacement.layer_indexes():
                if child.shapes(source_layer).size():
                    mapped.shapes(layout.layer(replacement.get_info(source_layer))).insert(child.shapes(source_layer))
            copied += 1
        array = inst.cell_inst.dup()
        array.cell_index = mapped.cell_index()
        target.insert(array)
    print(f"gds-replace: {target.child_instances()} placements and {copied} new leaf cells in {args.cell}")

    # Check the result
    top = layout.top_cell()
    if shape_counts(layout, top) != top_shapes_before:
        print(f"gds-replace: FAIL, the shapes of {top.name} itself changed")
        failures += 1
    if placements(top, args.cell) != placed_before:
        print(f"gds-replace: FAIL, the placements of {args.cell} changed")
        failures += 1
    replaced = layout.cell(args.cell)
    if shape_counts(layout, replaced) != shape_counts(replacement, replacement.top_cell()):
        print(f"gds-replace: FAIL, {args.cell} differs from the top cell of {args.with_gds}")
        failures += 1
    if replaced.child_instances() != replacement.top_cell().child_instances():
        print(f"gds-replace: FAIL, {args.cell} has {replaced.child_instances()} instances, "
              f"the replacement {replacement.top_cell().child_instances()}")
        failures += 1
    if failures:
        return 1

    layout.write(args.out)
    print(f"gds-replace: PASS, {args.cell} replaced in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
