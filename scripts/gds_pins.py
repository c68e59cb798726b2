import sys

import klayout.db as db

source, target = sys.argv[1:3]
metal_layers = [19, 20, 30, 40, 50, 60, 70, 80, 90]  # M1 to M9
pin_datatype = 251

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# The stream-out puts port shapes on the pin datatype only, so an abutting copy or a parent route would
# meet no drawn metal where the router stopped short of the edge. Every top-level pin shape is also drawn.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype or info.layer not in metal_layers:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

layout.write(target)
print(f"gds_pins: {copied} pin shapes drawn in {target}")
if copied == 0:
    sys.exit("gds_pins: no pin shapes found")
