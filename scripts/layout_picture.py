# Small picture of a routed layout from its GDS, upper routing metals only
# Usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.gds PICTURE.png [SIZE]
import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 600

# ASAP7 stream numbers of M3 to M7. M1 and M2 carry the rails and would hide the rest.
metals = {30: "#30a030", 40: "#e08020", 50: "#c030c0", 60: "#2090d0", 70: "#d0b000"}

view = lay.LayoutView()
view.load_layout(gds)
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 0 and info.layer in metals:
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/0@1"
        props.fill_color = int(metals[info.layer][1:], 16)
        props.frame_color = props.fill_color
        props.dither_pattern = 1
        view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, size, size)
