import sys

import klayout.lay as lay

gds, png = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Cell outlines and device layers hide the wiring at this scale, so only metal is drawn, lower layers first.
metals = [
    ("M1", 19, "#b0b0b0"), ("M2", 20, "#4060ff"), ("M3", 30, "#20a040"), ("M4", 40, "#e08000"),
    ("M5", 50, "#c02020"), ("M6", 60, "#8020c0"), ("M7", 70, "#00a0a0"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, number, color in metals:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# IMAGE
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"wrote {png} {width} x {height}")
