import sys

import klayout.db as kdb

if len(sys.argv) != 5:
    sys.exit("usage: view_check_gds.py GDS TOP DIE_WIDTH DIE_HEIGHT")
gds_file, top_name = sys.argv[1:3]
die_width, die_height = (float(value) for value in sys.argv[3:5])

layout = kdb.Layout()
layout.read(gds_file)
faults = []

# top cell and outline
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: {gds_file}, database unit {layout.dbu} um, top cells {' '.join(tops)}")
if tops != [top_name]:
    faults.append(f"the top cells are {tops}, expected {top_name} alone")
top = layout.cell(top_name)
if top is not None:
    box = top.dbbox()
    print(f"gds: {top_name} spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    outline = (box.left, box.bottom, box.right, box.top)
    die = (0.0, 0.0, die_width, die_height)
    if any(abs(side - planned) > layout.dbu for side, planned in zip(outline, die)):
        faults.append(f"the bounding box {outline} is not the die {die}")

# cells and layers
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
print(f"gds: {layout.cells()} cells, {len(empty)} without shapes or instances ({' '.join(empty)})")
print(f"gds: {len(layers)} layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")
if layout.cells() < 2 or not layers:
    faults.append("the layout holds no cells or no layers")

for fault in faults:
    print(f"fault: {fault}")
if faults:
    sys.exit(f"gds check failed: {len(faults)} faults")
print("gds check passed")
