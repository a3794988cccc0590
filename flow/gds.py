# ============================================================================
# gds.py : GDS of a stage's DEF with cell layouts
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

# The DEF reader places a hardened block mirrored or turned about its own
# origin, without the shift that brings its outline back to the DEF's
# location (slices 2 and 3 of the top came out 907.2 um south of their
# places). Each block instance is therefore placed again from the DEF, so
# that its outline's lower left corner is the DEF's location.
# DEF orientation: quarter turns counterclockwise after a mirror at the x axis
orientations = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
block_names = set()
for path in os.environ.get("GDS_BLOCKS", "").split():
    part = pya.Layout()
    part.read(path)
    block_names.add(part.top_cell().name)
if block_names:
    places = []
    with open(os.environ["GDS_DEF"]) as file:
        units = None
        in_components = False
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and len(words) >= 3 and words[0] == "-" and words[2] in block_names:
                at = words.index("(")
                places.append((words[1], words[2], float(words[at + 1]) / units,
                               float(words[at + 2]) / units, words[at + 4]))
    top_cell = layout.cell(top)
    instances = {}
    for inst in top_cell.each_inst():
        if inst.cell.name in block_names:
            code = (inst.trans.angle, inst.trans.is_mirror())
            instances.setdefault((inst.cell.name, code), []).append(inst)
    for name, master, x, y, orient in places:
        code = orientations[orient]
        outline = layout.cell(master).dbbox().transformed(pya.DTrans(code[0], code[1], 0.0, 0.0))
        wanted = pya.DTrans(code[0], code[1], x - outline.left, y - outline.bottom)
        candidates = instances.get((master, code), [])
        # The reader's instance has the DEF's location, or its outline there
        match = [inst for inst in candidates
                 if abs(inst.dtrans.disp.x - x) < 1e-3 and abs(inst.dtrans.disp.y - y) < 1e-3
                 or abs(inst.dbbox().left - x) < 1e-3 and abs(inst.dbbox().bottom - y) < 1e-3]
        if len(match) != 1:
            raise RuntimeError("gds: %s (%s) found %d times in the DEF's placement" % (name, master, len(match)))
        match[0].dtrans = wanted
        candidates.remove(match[0])
        box = match[0].dbbox()
        if abs(box.left - x) > 1e-3 or abs(box.bottom - y) > 1e-3:
            raise RuntimeError("gds: %s placed at (%.3f, %.3f), the DEF gives (%.3f, %.3f)"
                               % (name, box.left, box.bottom, x, y))
        print("gds: %s %s at (%.3f, %.3f) %s" % (name, master, x, y, orient))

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
