# Layout picture of a DEF, for klayout -zz -rd def_file=FILE -rd png_file=FILE
import os
import pya

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef"]
build = os.path.dirname(os.path.dirname(os.path.abspath(def_file)))
for partition in ("fwu_warp_slice", "fwu_consistency"):
    abstract = os.path.join(build, partition, "6_abstract", partition + ".lef")
    if os.path.exists(abstract):
        lefs.append(abstract)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [name if os.path.isabs(name) else os.path.join(kit, "lef", name) for name in lefs]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.active_cellview().layout()

# Only what the instances hold: their outlines, and M1 for the cells, so that the rails stay out of the picture
view.min_hier_levels = 1
styles = {"OUTLINE": (0xd0d0d0, 1), "M1": (0x5080ff, 0)}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    color, pattern = styles[info.name]
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d" % (info.layer, info.datatype)
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.zoom_fit()

# 800 pixels on the longer side keeps the picture small
box = view.active_cellview().cell.dbbox()
scale = 800 / max(box.width(), box.height())
view.save_image(png_file, int(box.width() * scale), int(box.height() * scale))
