# Picture of a placed DEF: klayout -b -r render_layout.py -rd def_file=... -rd png_file=... -rd lef_files="..."
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()  # noqa: F821 (set by -rd)
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = False
config.produce_via_geometry = False
config.produce_routing = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Placed: cell outlines, blockages and pins. Routed: signal wiring by layer
# over hollow cell outlines, so fill cells do not hide the wires.
routed = globals().get("mode", "placed") == "routed"
wire_colors = {"M2": 0x4060E0, "M3": 0x20A040, "M4": 0xE04040, "M5": 0xD0A000, "M6": 0x9040C0, "M7": 0x20A0C0}
view.clear_layers()
layout = view.cellview(0).layout()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = info.name
    if routed:
        if info.name in wire_colors:
            node.frame_color = wire_colors[info.name]
            node.fill_color = wire_colors[info.name]
            node.dither_pattern = 0
        elif info.name == "OUTLINE":
            node.frame_color = 0xB0B0B0
            node.dither_pattern = 1
        else:
            node.visible = False
    elif info.name == "OUTLINE":
        node.frame_color = 0x6080C0
        node.fill_color = 0x6080C0
        node.dither_pattern = 1
    elif info.name == "PLACEMENT_BLK":
        node.frame_color = 0xC04040
        node.fill_color = 0xE0A0A0
        node.dither_pattern = 2
    elif info.name.endswith(".PIN") and not info.name.startswith(("M8", "M9")):
        node.frame_color = 0xD08000
        node.fill_color = 0xD08000
        node.dither_pattern = 0
    else:
        node.visible = False
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png_file, 2000, 1100)  # noqa: F821
print("wrote", png_file)  # noqa: F821
