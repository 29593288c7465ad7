"""Streams the top's DEF to GDS with the kit's cell layouts and the partitions' own GDS.

usage: merge_gds.py TECH.lyt TOP.def TOP_NAME OUT.gds KIT_GDS,... PARTITION_GDS,... EMPTY_CELLS

Each partition's layout is copied into the cell that the DEF places, with its standard cells
taken from the kit's layouts already read, so that no cell is defined twice. The run stops
when a cell of the top stays empty (other than those named in EMPTY_CELLS), or when a copied
partition differs from its own GDS in the number of shapes on any layer.
"""

import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


def flat_counts(layout, cell, memo=None):
    """Shapes per layer in the cell and everything below it, each instance counted."""
    memo = {} if memo is None else memo
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            key = f"{info.layer}/{info.datatype}"
            counts[key] = counts.get(key, 0) + count
    children = {}
    for instance in cell.each_inst():
        size = instance.size() if instance.is_regular_array() else 1
        children[instance.cell_index] = children.get(instance.cell_index, 0) + size
    for index, number in children.items():
        for key, count in flat_counts(layout, layout.cell(index), memo).items():
            counts[key] = counts.get(key, 0) + number * count
    memo[cell.cell_index()] = counts
    return counts


def main():
    tech_file, def_file, top_name, out_file, kit, partitions, empty = sys.argv[1:8]
    kit = [path for path in kit.split(",") if path]
    partitions = [path for path in partitions.split(",") if path]
    empty = set(name for name in empty.split(",") if name)

    tech = db.Technology()
    tech.load(tech_file)
    layout = db.Layout()
    layout.read(def_file, tech.load_layout_options)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{def_file} has no cell {top_name}")

    # cells that the DEF places are emptied and filled from the layouts below
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    kit_names = set()
    for path in kit:
        names = db.Layout()
        names.read(path)
        kit_names.update(cell.name for cell in names.each_cell())
        layout.read(path)

    for path in partitions:
        source_layout = db.Layout()
        source_layout.read(path)
        source = source_layout.top_cell()
        target = layout.cell(source.name)
        if target is None:
            fail(f"the top places no cell {source.name} from {path}")

        if source_layout.dbu != layout.dbu:
            fail(f"{path} has a database unit of {source_layout.dbu}, the top {layout.dbu}")

        # Kit cells are the ones read above. A via that the top's DEF defines alike is shared.
        # Any other cell, such as a via of the same name but another shape, is copied with its
        # own hierarchy under the partition's name.
        mapping = {}
        for instance in source.each_inst():
            index = instance.cell_index
            if index in mapping:
                continue
            child = source_layout.cell(index)
            existing = layout.cell(child.name)
            if existing is not None and child.name in kit_names:
                mapping[index] = existing.cell_index()
            elif (existing is not None and child.name.startswith("VIA_") and existing.bbox() == child.bbox()
                  and flat_counts(layout, existing) == flat_counts(source_layout, child)
                  and all((db.Region(existing.begin_shapes_rec(layout.layer(source_layout.get_info(layer))))
                           ^ db.Region(child.begin_shapes_rec(layer))).is_empty()
                          for layer in source_layout.layer_indexes())):
                mapping[index] = existing.cell_index()
            else:
                name = child.name if existing is None else f"{source.name}_{child.name}"
                copy = layout.create_cell(name)
                copy.copy_tree(child)
                mapping[index] = copy.cell_index()
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            target.insert(array)
        for index in source_layout.layer_indexes():
            shapes = source.shapes(index)
            if not shapes.is_empty():
                target.shapes(layout.layer(source_layout.get_info(index))).insert(shapes)

        ours = flat_counts(layout, target)
        theirs = flat_counts(source_layout, source)
        if ours != theirs or not theirs:
            differ = sorted(key for key in set(ours) | set(theirs) if ours.get(key) != theirs.get(key))
            fail(f"{source.name} differs from {path} after the copy, on " +
                 ", ".join(f"{key} ({ours.get(key, 0)} against {theirs.get(key, 0)})" for key in differ[:6]))
        print(f"merge_gds: {source.name} from {path}, {sum(theirs.values())} shapes on {len(theirs)} layers")

    # only the top's tree is written
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(top_name).copy_tree(top)
    missing = [cell.name for cell in out.each_cell() if cell.is_empty() and cell.name not in empty]
    if missing:
        fail(f"cells without layout: {', '.join(sorted(missing))}")
    orphans = [cell.name for cell in out.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
    if orphans:
        fail(f"cells outside the top: {', '.join(sorted(orphans))}")
    out.write(out_file)
    print(f"merge_gds: wrote {out_file} with {out.cells()} cells")


if __name__ == "__main__":
    main()
