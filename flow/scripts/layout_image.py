# Small picture of a placed level: klayout -zz -rd def_file=... -rd lefs=a.lef,b.lef -rd out=x.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (999/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (998/0)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
top_layers = set()
layout = view.cellview(index).layout()
top = view.cellview(index).cell
for layer_index in layout.layer_indexes():
    if not top.shapes(layer_index).is_empty():
        top_layers.add(layout.get_info(layer_index).name)
view.set_config("background-color", "#ffffff")

# Cell outlines and the top straps of each level (M6 in a tile, where its
# gaps mark the bands left to the top, M9 above); the lower grid would
# hide the cells
for layer in view.each_layer():
    name = layer.source.split()[0]
    layer.visible = name in ("OUTLINE", "M9") or (name == "M6" and "M9" not in top_layers)
    if name == "OUTLINE":
        layer.fill_color = 0x3060c0
        layer.frame_color = 0x203080
        layer.dither_pattern = 1
    if name in ("M6", "M9"):
        layer.fill_color = 0xe0a040
        layer.frame_color = 0xe0a040
        layer.dither_pattern = 5
view.zoom_fit()
view.save_image(out, int(width), int(height))
print(f"layout_image: wrote {out}")
