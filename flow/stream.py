# percale_enc GDS merge and picture

import sys

import klayout.db as db
import klayout.lay as lay

top_name = sys.argv[1]
def_path = sys.argv[2]
gds_path = sys.argv[3]
picture_path = sys.argv[4]
tech_dir = sys.argv[5]
lef_paths = sys.argv[6].split(",")
cell_gds_paths = sys.argv[7].split(",")
picture_width = int(sys.argv[8])

# Metal layers by GDS number, with their drawing and pin datatypes
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
cuts = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
drawing = 0
pin = 2

# Read the DEF with the kit's layer map and the LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{tech_dir}/sg13g2.map"
config.lef_files = lef_paths
config.read_lef_with_def = False
config.dbu = 0.001
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: {def_path} has no cell {top_name}")
print(f"stream: read {def_path}")

# Replace the LEF views of the cells with their layouts
macros = set()
for path in lef_paths:
    with open(path) as lef:
        macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
abstract_cells = {layout.cell(index).name for index in top.each_child_cell()} & macros
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
gds_cells = set()
for path in cell_gds_paths:
    library = db.Layout()
    library.read(path)
    gds_cells |= {cell.name for cell in library.each_cell()}
    layout.read(path, gds_options)
missing = sorted(abstract_cells - gds_cells)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
print(f"stream: {len(abstract_cells)} cells taken from {len(cell_gds_paths)} GDS files")

# Drop library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Copy the top's pin shapes onto the drawing datatype
# The layer map puts DEF pins on the pin datatype, while the DRC deck checks metal on the drawing datatype.
for name, number in metals.items():
    pins = top.shapes(layout.layer(number, pin))
    if not pins.is_empty():
        top.shapes(layout.layer(number, drawing)).insert(pins)

# Check that every wire layer and cut layer made it into the top cell
# Vias come in as cells of their own, so the cut layers are counted in those.
via_cells = [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).name not in macros]
via_instances = sum(1 for instance in top.each_inst() if instance.cell.name not in macros)
for name, number in {**metals, **cuts}.items():
    layer = layout.layer(number, drawing)
    count = top.shapes(layer).size() + sum(1 for cell in via_cells if not cell.shapes(layer).is_empty())
    print(f"stream: {name} {count} shapes or via kinds")
    if count == 0:
        sys.exit(f"stream: nothing on {name}, so the DEF's wiring was not read")
print(f"stream: {top.child_instances() - via_instances} cell instances, {via_instances} vias")

layout.write(gds_path)
print(f"stream: wrote {gds_path}")

# Draw the layout at README size
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, False)
view.load_layer_props(f"{tech_dir}/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
box = layout.cell(top_name).dbbox()
height = int(picture_width * box.height() / box.width())
view.save_image(picture_path, picture_width, height)
print(f"stream: wrote {picture_path}, {picture_width} x {height} pixels")
