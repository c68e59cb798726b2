import sys

import klayout.db as kdb

# Two M1 rectangles, one 5 nm inside the north edge and one 5 nm inside the south edge at the same x.
# Neither reaches the edge, and one copy has no marker from them, but two stacked copies put them 10 nm
# apart, below the 18 nm M1 spacing.
source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
block = layout.top_cell()
die = block.dbbox_per_layer(layout.find_layer(235, 0))
metal = layout.layer(19, 0)
block.shapes(metal).insert(kdb.DBox(50.0, die.top - 0.105, 50.2, die.top - 0.005))
block.shapes(metal).insert(kdb.DBox(50.0, die.bottom + 0.005, 50.2, die.bottom + 0.105))
layout.write(target)
