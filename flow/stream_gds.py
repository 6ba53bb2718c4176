# Final DEF to GDS: klayout -b -r stream_gds.py -rd def_file=... -rd gds_file=... -rd top=...
#   -rd lyt_file=... -rd lef_files="..." -rd cell_gds="..."
import sys

import pya

# Reader settings from the platform's technology
# The LEF files are given with full paths: the technology's own paths count
# from the DEF's folder, and a DEF read from elsewhere silently loses its vias.
technology = pya.Technology()
technology.load(lyt_file)  # noqa: F821 (set by -rd)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()  # noqa: F821
config.read_lef_with_def = False
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 251

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {def_file}")  # noqa: F821

# Cell views from the kit's GDS
# The LEF abstracts are cleared first, so every cell is drawn exactly as in
# its library. Vias made from the DEF keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in cell_gds.split():  # noqa: F821
    layout.read(gds)

# Top cell and its tree only
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)  # noqa: F821

# Cells without a view
# The fakeram macros ship no layout and stay black boxes. Any other empty
# cell is a missing view.
empty = sorted(cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != top)  # noqa: F821
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    sys.exit(f"stream: no GDS for {', '.join(missing)}")
print(f"stream: black boxes {', '.join(empty) or 'none'}")

pins = sum(1 for index in output.layer_indexes() if output.get_info(index).datatype == 251
           for _ in output.top_cell().each_shape(index))
print(f"stream: {pins} pin shapes on datatype 251")
output.write(gds_file)  # noqa: F821
print(f"stream: {gds_file}")  # noqa: F821
