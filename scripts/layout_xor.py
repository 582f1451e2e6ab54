#!/usr/bin/env python3
# Layout XOR of two revisions

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal and via layers from M1 upwards, as named in the kit's layer properties
METAL_NAME = re.compile(r"^[MV][1-9](?!\d)")


def kit_layers(path, technology):
    names = {}

    # Take the names of the LEF/DEF layer map first, then the display names
    with open(technology) as handle:
        for match in re.finditer(r"'([\w.]+) : (\d+)/(\d+)'", handle.read()):
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    tree = ElementTree.parse(path)
    for entry in tree.getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)", source)
        if not match:
            continue
        words = name.split()

        # Drop the "19 / 0" prefix that the kit puts in front of each name
        while words and (words[0].isdigit() or words[0] == "/"):
            words.pop(0)
        if words:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(words)
    return names


def top_cell(layout, path, wanted):
    if wanted:
        cell = layout.cell(wanted)
        if cell is None:
            sys.exit(f"layout_xor: no cell {wanted} in {path}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layout_xor: {path} has {len(tops)} top cells, name one with --cell")
    return tops[0]


def tiles(box, size, dbu):
    step = int(round(size / dbu)) if size > 0 else max(box.width(), box.height()) + 1
    y = box.bottom
    while y < box.top:
        x = box.left
        while x < box.right:
            yield db.Box(x, y, min(x + step, box.right), min(y + step, box.top))
            x += step
        y += step


def flat_region(layout, cell, index, tile):
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, cell, index, tile, False))


def flat_texts(layout, cell, index, tile):
    found = set()
    if index is None:
        return found
    shapes = db.RecursiveShapeIterator(layout, cell, index, tile, False)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        if tile.contains(db.Point(text.x, text.y)):
            found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one level layer by layer.")
    parser.add_argument("old", help="GDS of the earlier revision (A0)")
    parser.add_argument("new", help="GDS of the later revision (A1)")
    parser.add_argument("--cell", help="top cell, if a file has more than one")
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um, 0 for one tile")
    parser.add_argument("--kit", help="folder of the kit's KLayout files")
    options = parser.parse_args()

    # Find the kit's layer names
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = options.kit or os.path.join(flow_home, "platforms/asap7/KLayout")
    properties = os.path.join(kit, "asap7.lyp")
    technology = os.path.join(kit, "asap7.lyt")
    if not (os.path.isfile(properties) and os.path.isfile(technology)):
        sys.exit(f"layout_xor: the kit's KLayout layer files are missing in {kit}")
    names = kit_layers(properties, technology)

    # Check the layers that bound the comparison
    for key, expected in (((18, 0), "V0"), ((19, 0), "M1"), ((20, 0), "M2")):
        if names.get(key, "").split()[0:1] != [expected]:
            sys.exit(f"layout_xor: the kit does not name {key[0]}/{key[1]} as {expected}")

    # Read both layouts
    layouts = []
    cells = []
    for path in (options.old, options.new):
        if not os.path.isfile(path):
            sys.exit(f"layout_xor: no file {path}")
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        cells.append(top_cell(layout, path, options.cell))
        print(f"read {path}: top cell {cells[-1].name}, {layout.cells()} cells", flush=True)

    dbu = layouts[0].dbu
    if abs(layouts[1].dbu - dbu) > 1e-9:
        sys.exit(f"layout_xor: database units differ ({dbu} and {layouts[1].dbu} um)")

    # Compare over the union of both outlines
    box = cells[0].bbox() + cells[1].bbox()
    if cells[0].bbox() != cells[1].bbox():
        print(f"outlines differ: {cells[0].dbbox()} and {cells[1].dbbox()}", flush=True)
    parts = list(tiles(box, options.tile, dbu))
    print(f"comparing {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um in {len(parts)} tiles", flush=True)

    # Index the layers of both files
    keys = set()
    indices = [{}, {}]
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            keys.add(key)
            indices[side][key] = index

    # XOR every layer tile by tile
    failures = []
    changed = 0
    for key in sorted(keys):
        name = names.get(key, "not in the kit's layer map")
        metal = key in names and METAL_NAME.match(name) is not None
        area = 0
        labels = 0
        for tile in parts:
            # Clip only the difference, because shapes that cross the tile's edge are taken whole
            regions = [flat_region(layouts[side], cells[side], indices[side].get(key), tile) for side in (0, 1)]
            area += ((regions[0] ^ regions[1]) & db.Region(tile)).area()
            texts = [flat_texts(layouts[side], cells[side], indices[side].get(key), tile) for side in (0, 1)]
            labels += len(texts[0] ^ texts[1])
        label = f"{key[0]}/{key[1]} ({name})"
        if area == 0 and labels == 0:
            print(f"  same     {label}", flush=True)
            continue
        changed += 1
        verdict = "allowed" if metal else "BELOW M1"
        print(f"  differs  {label}: {area * dbu * dbu:.6f} um2, {labels} labels, {verdict}", flush=True)
        if not metal:
            failures.append(label)

    # Report the verdict
    print(f"{changed} of {len(keys)} layers differ")
    if failures:
        print("LAYOUT XOR FAIL: layers below M1 differ: " + ", ".join(failures))
        return 1
    print("LAYOUT XOR PASS: differences only at M1 and above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
