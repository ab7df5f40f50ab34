# ============================================================================
# layout_png.py    PNG picture of the routed GDS, M2 to M7
# ============================================================================
#
# Run as: $PYTHON_EXE flow/scripts/layout_png.py FINAL.gds OUT.png

import sys

import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]

# GDS layer numbers of the kit and their colours
COLOURS = {
    20: 0x3B7DD8,  # M2
    30: 0x2CA25F,  # M3
    40: 0xE6550D,  # M4
    50: 0xC51B8A,  # M5
    60: 0x756BB1,  # M6
    70: 0xD4A017,  # M7
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, False)
layout = view.cellview(index).layout()

# Outlines only, since filled shapes of every wire hide the layers below
for layer in sorted(layout.layer_indexes(), key=lambda i: layout.get_info(i).layer):
    info = layout.get_info(layer)
    if info.layer not in COLOURS or info.datatype != 0:
        continue
    props = lay.LayerPropertiesNode()
    props.source_layer = info.layer
    props.source_datatype = info.datatype
    props.fill_color = COLOURS[info.layer]
    props.frame_color = COLOURS[info.layer]
    props.dither_pattern = 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, 800)
