# Naiad-RX GDS stream

import os
import re
import sys

import klayout.db as kdb

build = os.environ["NAIAD_BUILD"]
platform = "/opt/orfs/flow/platforms/asap7"
lefs = [f"{build}/platform/asap7_tech_7layer.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [f"{platform}/lef/fakeregfile_{size}.lef" for size in ("128x64", "64x64")]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

# The register files ship no layout; they stay empty cells, black boxes to the decks
empty_allowed = re.compile(r"fakeregfile_.*")

# Read the routed DEF with the kit's layer map, and the LEFs by their full paths rather than beside the DEF
technology = kdb.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = kdb.Layout()
layout.read(f"{build}/6_final.def", options)
top = layout.top_cell()
print(f"stream: read {build}/6_final.def, top cell {top.name}")

# Clear each cell's LEF view and put the kit's drawn cell in its place; via cells stay as the DEF made them
macro_names = set()
for file_name in lefs:
    with open(file_name) as lef:
        macro_names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
masters = {layout.cell(index).name: index for index in top.called_cells() if layout.cell(index).name in macro_names}
for index in masters.values():
    layout.cell(index).clear()
for file_name in cell_gds:
    cells = kdb.Layout()
    cells.read(file_name)
    for name, index in masters.items():
        source = cells.cell(name)
        if source is not None and layout.cell(index).is_empty():
            layout.cell(index).copy_tree(source)
    print(f"stream: merged {file_name}")

# Every cell needs a drawing, except the register files
empty = [name for name, index in masters.items() if layout.cell(index).is_empty()]
missing = [name for name in empty if not empty_allowed.fullmatch(name)]
for name in empty:
    print(f"stream: {name} has no drawing{'' if name in missing else ', allowed'}")
if missing:
    sys.exit(f"stream: {len(missing)} cells without a drawing")

# Drop the cells that the merge left on top
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.delete_cell_rec(index)

# Check that nothing lies above M7: V7 75, M8 80, V8 85, M9 90, V9 95
forbidden = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95}
shapes_above = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    for name, number in forbidden.items():
        if info.layer == number:
            count = sum(1 for _ in top.begin_shapes_rec(layer_index))
            print(f"stream: {count} shapes on {name} ({info})")
            shapes_above += count
if shapes_above:
    sys.exit(f"stream: {shapes_above} shapes above M7")
print("stream: no shape on V7, M8, V8 or M9")

# Leave the time stamps out, so that the same layout always streams to the same file
save_options = kdb.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(f"{build}/6_final.gds", save_options)
print(f"stream: wrote {build}/6_final.gds with {len(masters)} cells under {top.name}")
