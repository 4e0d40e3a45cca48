"""Puts each hardened block's own GDS into a merged top-level GDS.

The top's merge leaves each block's cell empty (the block is listed as allowed to be empty, not as a
GDS to merge), since a merge adds the shapes of cells that two files share: the standard cells came
out twice, and via cells that the top and a block name alike but draw differently came out as the
union of both. This script then copies each block's hierarchy from its own GDS into the empty cell:

- a cell of the block that the top holds under the same name with the same shapes on every layer
  (a standard cell, or a via drawn alike) is used from the top;
- any other cell whose name the top already uses is copied under the block's name as a prefix, so
  the top's cell and the block's cell both stay as drawn;
- every other cell is copied under its own name.

The block's cell then holds exactly what the block streamed. It fails if a block's cell is missing
from the top or already has content there, or if a block's GDS has more than one top cell.

Usage: block_gds.py MERGED.gds OUT.gds BLOCK.gds [BLOCK.gds ...]
"""
import sys

import klayout.db as db


def shapes_by_layer(layout, cell):
    """Region and shape count of each layer of a cell, keyed by layer and datatype."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
        if count:
            found[(info.layer, info.datatype)] = (count, db.Region(cell.begin_shapes_rec(index)))
    return found


def same_cell(source, source_cell, target, target_cell):
    if source_cell.child_cells() or target_cell.child_cells():
        return False
    ours = shapes_by_layer(source, source_cell)
    theirs = shapes_by_layer(target, target_cell)
    if ours.keys() != theirs.keys():
        return False
    for key, (count, region) in ours.items():
        other_count, other_region = theirs[key]
        if count != other_count or not (region ^ other_region).is_empty():
            return False
    return True


def put_block(layout, path):
    source = db.Layout()
    source.read(path)
    tops = source.top_cells()
    if len(tops) != 1:
        sys.exit(f"block_gds: {path} has {len(tops)} top cells, not one")
    block = tops[0]
    placeholder = layout.cell(block.name)
    if placeholder is None:
        sys.exit(f"block_gds: the merged GDS has no cell {block.name}")
    if not placeholder.is_empty():
        sys.exit(f"block_gds: {block.name} already has content in the merged GDS; the merge must leave it empty")

    mapping = {block.cell_index(): placeholder.cell_index()}
    copied = [block.cell_index()]
    reused = renamed = 0
    for index in block.called_cells():
        cell = source.cell(index)
        existing = layout.cell(cell.name)
        if existing is not None and same_cell(source, cell, layout, existing):
            mapping[index] = existing.cell_index()
            reused += 1
            continue
        name = cell.name
        if existing is not None:
            name = f"{block.name}_{cell.name}"
            renamed += 1
            if layout.cell(name) is not None:
                sys.exit(f"block_gds: the merged GDS already has a cell {name}")
        mapping[index] = layout.add_cell(name)
        copied.append(index)

    layers = db.LayerMapping()
    layers.create_full(layout, source)
    for index in copied:
        target = layout.cell(mapping[index])
        cell = source.cell(index)
        target.copy_shapes(cell, layers)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)
    print(f"block_gds: {block.name} from {path}: {len(copied) - 1} cells copied "
          f"({renamed} renamed with the prefix {block.name}_), {reused} taken from the top")


merged, output, blocks = sys.argv[1], sys.argv[2], sys.argv[3:]
if not blocks:
    sys.exit("block_gds: no block GDS given")
layout = db.Layout()
layout.read(merged)
for block_path in blocks:
    put_block(layout, block_path)
layout.write(output)
print(f"block_gds: {len(blocks)} block GDS put into {output}")
