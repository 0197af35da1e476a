"""Bad input for the GDS read-back: a copy of a hand-off GDS in which the
partition keeps only its outline, as an abstract would, so the read-back must
fail on it.

usage: abstract_partition.py GDS PARTITION OUT
"""

import sys

import klayout.db as db

source, partition, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(partition)
if cell is None:
    sys.exit(f"abstract_partition: no cell {partition} in {source}")
box = cell.bbox()
cell.prune_subcells()
cell.clear_shapes()
cell.shapes(layout.layer(189, 0)).insert(box)
layout.write(target)
print(f"abstract_partition: {partition} reduced to its outline in {target}")
