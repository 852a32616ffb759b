# Layout picture of a placed level
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd layout=DEF -rd picture=PNG -rd lefs="LEF ..."

import pya

print(f"picture: reading {layout}")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show cell outlines, macros and the M5 straps only
for layer in view.each_layer():
    name = layer.source
    keep = name.startswith("OUTLINE") or name.startswith("M5") or "BLOCK" in name.upper()
    layer.visible = keep
    if name.startswith("M5"):
        layer.fill_color = 0x3060c0
        layer.frame_color = 0x3060c0
        layer.dither_pattern = 1

view.zoom_fit()
view.save_image(picture, 700, 900)
print(f"picture: wrote {picture}")
