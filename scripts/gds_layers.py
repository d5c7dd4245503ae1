#!/usr/bin/env python3
"""Compares two GDS files of one top cell layer by layer and fails where a layer other than a metal or via layer
differs, as a metal-only change requires. Each layer and datatype is hashed over the whole hierarchy, cell by cell,
and a layer whose hashes differ is compared flat by XOR."""

import argparse
import hashlib
import re
import sys
import time
from collections import Counter
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
VIAS = {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
PURPOSES = {"drawing", "pin", "text"}
SOURCE = re.compile(r"^(\d+)/(\d+)(?:@\d+)?$")
MARGIN = 10


class CompareError(Exception):
    pass


def read_names(path):
    """Layer names of the kit's layer properties, keyed by (layer, datatype)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer names {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = SOURCE.match((properties.findtext("source") or "").strip())
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.strip())
    if not names:
        raise CompareError(f"{path} names no layer")
    return names


def load(path, top):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise CompareError(f"{path} has the top cells {tops}, expected only {top}")
    return layout


def instance_key(instance):
    """Placement of an instance or array, independent of the cell's index in its layout."""
    key = str(instance.dcplx_trans)
    if instance.is_regular_array():
        key += f" array {instance.da} {instance.db} {instance.na} {instance.nb}"
    return key


def signatures(layout, layers):
    """For each layer, a hash of every cell's content on it with that of the cells below, and the flat shape count.

    A cell with nothing on a layer, itself or below, has no hash there, so that instances of it leave the layer's hash
    alone. Equal hashes of the top cell mean equal flat shapes."""
    hashes = {layer: {} for layer in layers}
    counts = {layer: {} for layer in layers}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        placements = {}
        for instance in cell.each_inst():
            placements.setdefault(instance.cell_index, []).append(instance_key(instance))
        children = []
        for child, keys in placements.items():
            keys.sort()
            children.append((child, hashlib.sha256("\n".join(keys).encode()).hexdigest(), len(keys)))
        for layer, index_of in layers.items():
            shapes = sorted(str(shape) for shape in cell.shapes(index_of).each()) if index_of is not None else []
            parts = []
            total = len(shapes)
            for child, placement, number in children:
                below = hashes[layer].get(child)
                if below is not None:
                    parts.append(f"{below} {placement}")
                    total += counts[layer][child] * number
            if not shapes and not parts:
                continue
            digest = hashlib.sha256()
            for text in shapes:
                digest.update(text.encode() + b"\n")
            digest.update(b"instances\n")
            for text in sorted(parts):
                digest.update(text.encode() + b"\n")
            hashes[layer][index] = digest.hexdigest()
            counts[layer][index] = total
    return hashes, counts


def top_items(layout, index_of, hashes):
    """Own shapes and instances of the top cell on one layer, counted by their content, each with its bounding box."""
    items = Counter()
    boxes = {}
    if index_of is None:
        return items, boxes
    top = layout.top_cell()
    for shape in top.shapes(index_of).each():
        key = f"shape {shape}"
        items[key] += 1
        boxes[key] = shape.bbox()
    for instance in top.each_inst():
        below = hashes.get(instance.cell_index)
        if below is None:
            continue
        key = f"instance {below} {instance_key(instance)}"
        items[key] += 1
        boxes[key] = instance.cell_inst.bbox(layout, index_of)
    return items, boxes


def windowed(layout, index_of, windows, flags):
    iterator = db.RecursiveShapeIterator(layout, layout.top_cell(), index_of, windows, False)
    iterator.shape_flags = flags
    return iterator


def flat_difference(layouts, indexes, hashes, threads):
    """XOR area (um2), polygon count and bounding box of one layer, and the number of texts found in one file only.

    Shapes and instances of the top cell that both files hold alike draw the same, so the files can differ only
    within the boxes of the others, and the XOR is taken there alone."""
    found = [top_items(layout, index_of, hashes_of) for layout, index_of, hashes_of in zip(layouts, indexes, hashes)]
    windows = db.Region()
    for key in (found[0][0] - found[1][0]) + (found[1][0] - found[0][0]):
        box = found[0][1].get(key) or found[1][1].get(key)
        windows.insert(box.enlarged(MARGIN, MARGIN))
    windows.merge()
    regions = []
    texts = []
    for layout, index_of in zip(layouts, indexes):
        if index_of is None or windows.is_empty():
            regions.append(db.Region())
            texts.append(Counter())
            continue
        regions.append(db.Region(windowed(layout, index_of, windows, db.Shapes.SAll & ~db.Shapes.STexts)))
        iterator = windowed(layout, index_of, windows, db.Shapes.STexts)
        counted = Counter()
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            counted[(text.string, text.x, text.y)] += 1
            iterator.next()
        texts.append(counted)
    regions[0].threads = threads
    difference = (regions[0] ^ regions[1]) & windows
    difference.merge()
    dbu = layouts[0].dbu
    only = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return difference.area() * dbu * dbu, difference.count(), only, difference.bbox()


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def classify(name):
    base, _, purpose = name.partition(".")
    if base in METALS or base in VIAS:
        return ("metal" if base in METALS else "via"), purpose in PURPOSES
    return "base", False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path, help="GDS of the earlier release")
    parser.add_argument("after", type=Path, help="GDS of the later release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-names", type=Path, required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--title", default="", help="first line of the table")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    start = time.monotonic()
    try:
        names = read_names(args.layer_names)
        before = load(args.before, args.top)
        after = load(args.after, args.top)
    except CompareError as error:
        print(f"gds_layers: FAIL {error}")
        return 1
    if abs(before.dbu - after.dbu) > 1e-12:
        print(f"gds_layers: FAIL database units {before.dbu} and {after.dbu} differ")
        return 1

    pairs = sorted({(info.layer, info.datatype) for layout in (before, after)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    indexes = [{pair: layout.find_layer(*pair) for pair in pairs} for layout in (before, after)]
    hashes = []
    cells = []
    counts = []
    for layout, index in zip((before, after), indexes):
        found, counted = signatures(layout, index)
        top = layout.top_cell().cell_index()
        cells.append(found)
        hashes.append({pair: found[pair].get(top) for pair in pairs})
        counts.append({pair: counted[pair].get(top, 0) for pair in pairs})

    rows = []
    faults = []
    for pair in pairs:
        name = names.get(pair, "unnamed")
        kind, allowed = classify(name)
        shapes = (counts[0][pair], counts[1][pair])
        if hashes[0][pair] == hashes[1][pair]:
            rows.append((pair, name, kind, shapes, "same", ""))
            continue
        area, polygons, texts, box = flat_difference((before, after), (indexes[0][pair], indexes[1][pair]),
                                                     (cells[0][pair], cells[1][pair]), args.threads)
        if not polygons and not texts:
            rows.append((pair, name, kind, shapes, "same", "equal flat, other hierarchy"))
            continue
        where = ""
        if polygons:
            box = box.to_dtype(before.dbu)
            where = f"XOR {area:.3f} um2 in {plural(polygons, 'polygon')} within ({box.left:.2f} {box.bottom:.2f}) " \
                    f"({box.right:.2f} {box.top:.2f})"
        if texts:
            where += ("; " if where else "") + f"{plural(texts, 'text')} in one file only"
        rows.append((pair, name, kind, shapes, "differs", where))
        if not allowed:
            faults.append(f"layer {name} ({pair[0]}/{pair[1]}) differs: {where}")

    header = ("layer", "name", "class", "shapes before", "shapes after", "state", "difference")
    lines = [(f"{pair[0]}/{pair[1]}", name, kind, str(shapes[0]), str(shapes[1]), state, detail)
             for pair, name, kind, shapes, state, detail in rows]
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header) - 1)]
    table = [args.title] if args.title else []
    table += [f"before: {args.before}", f"after: {args.after}", f"top cell: {args.top}", ""]
    for line in [header] + lines:
        table.append("  ".join(value.ljust(width) for value, width in zip(line, widths)) + "  " + line[-1])
    differing = [row for row in rows if row[4] == "differs"]
    table += ["", f"{len(differing)} of {len(rows)} layers differ: "
              + (", ".join(row[1] for row in differing) if differing else "none")]
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(line.rstrip() for line in table) + "\n")

    for pair, name, kind, shapes, state, detail in differing:
        print(f"gds_layers: {name} ({pair[0]}/{pair[1]}, {kind}) differs, {detail}")
    for fault in faults:
        print(f"gds_layers: FAIL {fault}")
    elapsed = time.monotonic() - start
    if faults:
        return 1
    print(f"gds_layers: PASS {len(differing)} of {len(rows)} layers differ, none of them outside the metal and via "
          f"layers ({args.table}, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
