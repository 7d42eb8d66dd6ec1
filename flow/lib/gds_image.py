# Layout picture of a GDS with its metals, for klayout -zz -rd gds_file=FILE -rd png_file=FILE
import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()

# Metals only, by their layer numbers in the kit's layer map. M8 and M9 are drawn as hatched frames so that
# the routing below shows through.
metals = {20: 0x3050ff, 30: 0x30b030, 40: 0xff9020, 50: 0xd03030, 60: 0x9040c0, 70: 0x20a0a0,
          80: 0x707070, 90: 0xa0a0a0}
layout = view.active_cellview().layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in metals:
        continue
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % info.layer
    node.frame_color = metals[info.layer]
    node.fill_color = metals[info.layer]
    node.dither_pattern = 1 if info.layer in (80, 90) else 0
    node.transparent = info.layer in (80, 90)
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = layout.top_cell().dbbox()
view.zoom_box(box)
width = 1200
view.save_image(png_file, width, int(width * box.height() / box.width()))
