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

# Layers shown (show=a,b,...): by default cell outlines and the top straps
# of each level (M6 in a tile, where its gaps mark the bands left to the
# top, M9 above); the lower grid would hide the cells. A routed level is
# clearer as its upper routing layers alone.
colours = {"OUTLINE": 0x3060c0, "M4": 0x60a060, "M5": 0x3060c0, "M6": 0xe0a040, "M7": 0xc04040, "M9": 0xe0a040}
default = ["OUTLINE", "M9"] + ([] if "M9" in top_layers else ["M6"])
shown = show.split(",") if "show" in globals() and show else default
for layer in view.each_layer():
    name = layer.source.split()[0]
    layer.visible = name in shown
    if name in colours:
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 1 if name == "OUTLINE" else 5
view.zoom_fit()
view.save_image(out, int(width), int(height))
print(f"layout_image: wrote {out}")
