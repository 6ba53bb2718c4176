# Picture of ECO 2's wiring: klayout -b -r eco2_picture.py -rd before_def=... -rd after_def=...
#   -rd lef_files="..." -rd png_file=... -rd window="x0 y0 x1 y1" (um)
# The wires and vias that differ between the two DEF files are drawn in
# colour over the kept wiring in grey and the cell outlines.
import pya


def load(def_file):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files.split()  # noqa: F821 (set by -rd)
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_regions = False
    config.produce_via_geometry = True
    config.produce_routing = True
    config.macro_resolution_mode = 1
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


before = load(before_def)  # noqa: F821
after = load(after_def)  # noqa: F821
top_before = before.top_cell()
top_after = after.top_cell()

# Changed shapes, layer by layer
layers = {"M1": 0x808080, "M2": 0x4060E0, "M3": 0x20A040, "M4": 0xE04040,
          "M5": 0xD0A000, "M6": 0x9040C0, "M7": 0x20A0C0}
changed_layers = {}
for index in after.layer_indexes():
    info = after.get_info(index)
    if info.name not in layers or info.datatype != 0 and not info.name:
        continue
    match = before.find_layer(info)
    old = pya.Region(top_before.begin_shapes_rec(match)) if match is not None else pya.Region()
    new = pya.Region(top_after.begin_shapes_rec(index))
    difference = new ^ old
    if difference.is_empty():
        continue
    changed = after.layer(pya.LayerInfo(info.layer, info.datatype + 1000, info.name + ".eco2"))
    top_after.shapes(changed).insert(difference)
    changed_layers[changed] = info.name

view = pya.LayoutView()
view.show_layout(after, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for index in after.layer_indexes():
    info = after.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    if index in changed_layers:
        node.frame_color = layers[changed_layers[index]]
        node.fill_color = layers[changed_layers[index]]
        node.dither_pattern = 0
        node.width = 2
    elif info.name in layers and info.datatype == 0:
        node.frame_color = 0xD8D8D8
        node.fill_color = 0xE8E8E8
        node.dither_pattern = 0
    elif info.name == "OUTLINE":
        node.frame_color = 0xB0B0B0
        node.dither_pattern = 1
    else:
        node.visible = False
    view.insert_layer(view.end_layers(), node)

x0, y0, x1, y1 = (float(value) for value in window.split())  # noqa: F821
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(png_file, 1600, 1600)  # noqa: F821
print("wrote", png_file, "changed layers:", " ".join(sorted(set(changed_layers.values()))))  # noqa: F821
