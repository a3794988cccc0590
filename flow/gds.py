# ============================================================================
# gds.py : GDS of a stage's DEF with the cells' own layouts
# ============================================================================

import os
import pya

platform = os.environ["PLATFORM_DIR"]
lefs = os.environ["GDS_LEFS"].split()
cell_gds = os.environ["GDS_CELLS"].split()

# LEF and DEF reading as the kit's technology gives it, with the LEF files
# named in full, since the technology's own paths count from the DEF's folder
# and the vias are lost without a warning that stops the run.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell().name
masters = [cell.name for cell in layout.each_cell() if cell.name != top]

# The cells come from the DEF as LEF abstracts. Each one that a GDS holds is
# emptied and then filled from that GDS.
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    for cell in layout.each_cell():
        if cell.name in names:
            cell.clear()
    layout.read(path)

# A hardened block's GDS comes with its own copies of the cells and vias.
# Each such cell that the design already holds must match it in outline and
# shapes, since the block's copy replaces it.
def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())

for path in os.environ.get("GDS_BLOCKS", "").split():
    part = pya.Layout()
    part.read(path)
    block = part.top_cell().name
    if not layout.has_cell(block):
        raise RuntimeError("gds: %s holds %s, which the design does not place" % (path, block))
    for cell in part.each_cell():
        if cell.name == block or not layout.has_cell(cell.name):
            continue
        ours = layout.cell(cell.name)
        if ours.bbox() != cell.bbox() or shape_count(ours) != shape_count(cell):
            raise RuntimeError("gds: %s differs between the design and %s" % (cell.name, path))
    for cell in layout.each_cell():
        if part.has_cell(cell.name):
            cell.clear()
    layout.read(path)

# Library cells that the design does not use go again.
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top]:
    layout.delete_cell_rec(index)

# Every cell that the design places must have come with a layout; the
# SRAMs' own GDS holds a few empty cells of its bit array.
missing = [name for name in masters if layout.cell(name).is_empty()]
if missing:
    raise RuntimeError("gds: cells without a layout: %s" % " ".join(sorted(missing)[:10]))

# No time stamps, so that the same layout gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["GDS_OUT"], options)
print("gds: wrote %s, top cell %s, %d cells" % (os.environ["GDS_OUT"], top, layout.cells()))
