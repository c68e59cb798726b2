import sys

import klayout.db as db

source, bank_lef, target = sys.argv[1:4]
bank_name = "fakeregfile_128x64"
metals = {f"M{index}": number for index, number in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), start=1)}
pin_datatype = 251
label_datatype = 2
boundary = (100, 0)

layout = db.Layout()
layout.read(source)
bank = layout.cell(bank_name)
if bank is None:
    sys.exit(f"handoff_gds: no cell {bank_name} in {source}")
if not bank.is_empty():
    sys.exit(f"handoff_gds: {bank_name} already has layout, which the abstract must not overlay")

# BANK ABSTRACT
# The kit has no layout for the bank, so its cell gets the LEF outline, pins and labels. Obstructions stay out,
# since drawn metal over the whole macro would short every route across it.
mapping = [f"BOUNDARY : {boundary[0]}/{boundary[1]}"]
for name, number in metals.items():
    mapping += [f"{name} : {number}/0", f"{name}.PIN : {number}/{pin_datatype}",
                f"{name}.LABEL : {number}/{label_datatype}"]
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = layout.dbu
lefdef.layer_map = db.LayerMap.from_string("\n".join(mapping))
lefdef.read_all_layers = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "BOUNDARY"
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_lef_pins = True
lefdef.produce_labels = True
options.lefdef_config = lefdef

abstract = db.Layout()
abstract.read(bank_lef, options)
bank.copy_tree(abstract.cell(bank_name))

# The bank pins are also drawn, so the vias and wires that land on them meet metal, as in the sign-off run.
drawn = 0
labels = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in metals.values():
        continue
    if info.datatype == pin_datatype:
        target_layer = layout.layer(info.layer, 0)
        for shape in bank.shapes(index).each():
            bank.shapes(target_layer).insert(shape)
            drawn += 1
    elif info.datatype == label_datatype:
        labels += bank.shapes(index).size()

outline = bank.bbox_per_layer(layout.layer(*boundary))
pins = sum(1 for line in open(bank_lef) if line.strip().startswith("PIN "))
if drawn == 0 or labels != pins or outline.empty():
    sys.exit(f"handoff_gds: abstract of {bank_name} has {drawn} pin shapes, {labels} labels for {pins} pins")

# Timestamps are left out, so the same database gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(target, save)
instances = sum(1 for parent in bank.each_parent_inst())
print(f"handoff_gds: {bank_name} abstract {outline.width() * layout.dbu:.3f} x {outline.height() * layout.dbu:.3f} um, "
      f"{drawn} pin shapes, {labels} labels, {instances} instances in {layout.top_cell().name}")
