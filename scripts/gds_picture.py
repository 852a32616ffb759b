# Layout picture of a level's GDS
#
# Usage: klayout -zz -r scripts/gds_picture.py -rd layout=GDS -rd picture=PNG

import pya

print(f"picture: reading {layout}")
view = pya.LayoutView()
view.load_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the metal layers, M1 to M9 by their GDS numbers, finest below
metals = {19: 0xc0c0c0, 20: 0x909090, 30: 0x40a040, 40: 0x4080c0, 50: 0xc0a030, 60: 0xc05050, 70: 0x8050c0, 80: 0x30a0a0, 90: 0xa0a030}
shown = 0
for layer in view.each_layer():
    color = metals.get(layer.source_layer) if layer.source_datatype == 0 else None
    layer.visible = color is not None
    if color is not None:
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = 1
        shown += 1
if shown == 0:
    raise SystemExit("picture: no metal layer found")

view.zoom_fit()
view.save_image(picture, 1400, 800)
print(f"picture: wrote {picture}, {shown} layers")
