"""Streams the routed top to GDS: the DEF's wires with the kit's cells, the kit's SRAMs and the engine's own layout."""

import os
import sys

import pya

# GDS datatype of pin labels in the kit's layer map
label_datatype = 25


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def shapes_of(layout, cell):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found += [f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(index).each()]
    found += [f"{inst.cell.name} {inst.trans}" for inst in cell.each_inst()]
    return sorted(found)


def pin_options(options):
    abstract = pya.LoadLayoutOptions()
    abstract.lefdef_config = options.lefdef_config.dup()
    abstract.lefdef_config.produce_pin_names = True
    abstract.lefdef_config.pin_property_name = 1
    abstract.lefdef_config.lef_files = [path for path in lefs.split() if path.endswith("_tech.lef")]
    return abstract


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs.split()
    # the technology's paths would count from the DEF's folder
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = pya.Layout()
    layout.read(globals()["def"], options)
    design = layout.cell(top)
    kept = set(boxes.split())
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_") and cell.name not in kept:
            cell.clear()
            masters.add(cell.name)

    # Black boxes keep the pins of their abstracts, labelled, read from their LEF alone.
    for name in kept:
        abstract = pya.Layout()
        abstract.read(next(path for path in lefs.split() if os.path.basename(path) == f"{name}.lef"), pin_options(options))
        source = abstract.cell(name)
        target = layout.cell(name)
        for index in abstract.layer_indexes():
            info = abstract.get_info(index)
            shapes = target.shapes(layout.layer(info.layer, info.datatype))
            for shape in source.shapes(index).each():
                shapes.insert(shape)
                pin = shape.property(1)
                if pin is not None and info.datatype == 0:
                    label = pya.Text(str(pin), shape.bbox().center().x, shape.bbox().center().y)
                    target.shapes(layout.layer(info.layer, label_datatype)).insert(label)
        print(f"gds: {name} drawn from its abstract, {source.bbox()}")

    # cells of the kit: each empty cell takes the content of its name, and cells that are not used are left out below
    skip = pya.LoadLayoutOptions()
    skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in cells.split():
        layout.read(path, skip)

    # Each macro comes from its own file. An inner cell is shared with one of the same name already read only where the
    # two and all cells below them are equal; otherwise the macro's copy is kept under a new name.
    errors = 0
    for path in macros.split():
        source = load(path)
        origin = source.top_cell()
        target = layout.cell(origin.name)
        if target is None:
            print(f"gds: no instance of {origin.name} from {path}")
            errors += 1
            continue
        equal = {}

        def shared(index):
            if index not in equal:
                inner = source.cell(index)
                present = layout.cell(inner.name)
                equal[index] = (present is not None and not present.is_empty()
                                and all(shared(child) for child in inner.each_child_cell())
                                and shapes_of(layout, present) == shapes_of(source, inner))
            return equal[index]

        layers = pya.LayerMapping()
        layers.create_full(layout, source)
        placed = {}

        def copy(index):
            if index in placed:
                return placed[index]
            inner = source.cell(index)
            for child in inner.each_child_cell():
                copy(child)
            if index == origin.cell_index():
                cell = target
            elif shared(index):
                placed[index] = layout.cell(inner.name).cell_index()
                return placed[index]
            else:
                name = inner.name if layout.cell(inner.name) is None else f"{inner.name}_{origin.name}"
                cell = layout.create_cell(name)
            cell.copy_shapes(inner, layers)
            for inst in inner.each_inst():
                array = inst.cell_inst.dup()
                array.cell_index = placed[inst.cell_index]
                cell.insert(array)
            placed[index] = cell.cell_index()
            return placed[index]

        copy(origin.cell_index())
        own = sum(1 for index in origin.called_cells() if not shared(index))
        print(f"gds: {origin.name} from {path}, {own} of its {len(origin.called_cells())} inner cells its own")

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(design)
    for cell in result.each_cell():
        if cell.is_empty() and cell.name in masters:
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} faults, no GDS written")
    result.write(out)
    print(f"gds: wrote {out} with {result.cells()} cells")


main()
