"""Puts each hardened block's own GDS into a merged top-level GDS.

The merge reads every GDS into one layout and adds the shapes of cells that two files share, so the
standard cells that both the kit's GDS and a block's GDS hold came out twice in the top, and the
block no longer matched its own GDS. Reading each block's GDS again with its cells overwriting those
of the same name leaves the block exactly as it was streamed.

Usage: block_gds.py MERGED.gds OUT.gds BLOCK.gds [BLOCK.gds ...]
"""
import sys

import klayout.db as db

merged, output, blocks = sys.argv[1], sys.argv[2], sys.argv[3:]
if not blocks:
    sys.exit("block_gds: no block GDS given")

layout = db.Layout()
layout.read(merged)
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for block in blocks:
    layout.read(block, options)
layout.write(output)
print(f"block_gds: {len(blocks)} block GDS put into {output}")
