# ============================================================================
# handoff_check.py : the top's abstract read back against its GDS
# ============================================================================

import os
import re
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya

lef_path = os.environ["CHECK_LEF"]
gds_path = os.environ["CHECK_GDS"]
map_path = os.environ["CHECK_MAP"]
failures = 0


def item(verdict, name, text):
    global failures
    if verdict != "PASS":
        failures += 1
    print(f"HANDOFF {verdict} {name} {text}")


def stop(text):
    print(f"HANDOFF FAIL input - {text}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Layers of the kit's stream map
# ----------------------------------------------------------------------------

# Pin shapes, pin names and the outline as the GDS writer placed them
pin_layer = {}
label_layer = {}
outline_layer = None
with open(map_path) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purpose, number, datatype = words
        if purpose == "PIN,LEFPIN":
            pin_layer[name] = (int(number), int(datatype))
        elif name == "NAME" and purpose.endswith("/PIN"):
            label_layer[purpose.split("/")[0]] = (int(number), int(datatype))
        elif name == "DIEAREA":
            outline_layer = (int(number), int(datatype))
if not pin_layer or outline_layer is None:
    stop(f"no pin or outline layers in {map_path}")

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

with open(lef_path) as handle:
    text = handle.read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
overlap = re.search(r"LAYER OVERLAP ;\s*POLYGON ([^;]*);", text)
if not size or not overlap:
    stop(f"no size or outline polygon in {lef_path}")
to_dbu = lambda value: round(float(value) * 1000)
lef_size = pya.Box(0, 0, to_dbu(size.group(1)), to_dbu(size.group(2)))
numbers = [to_dbu(value) for value in overlap.group(1).split()]
lef_outline = pya.Polygon([pya.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)])

lef_pins = {}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    layer = None
    shapes = []
    for line in match.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, pya.Box(*[to_dbu(value) for value in words[1:5]])))
        elif words[:1] == ["POLYGON"]:
            stop(f"pin {match.group(1)} has a polygon, which this check does not read")
    lef_pins[match.group(1)] = shapes
if not lef_pins:
    stop(f"no pins in {lef_path}")

# A planted fault, for the check's own test
if os.environ.get("CHECK_FAULT"):
    with open(os.environ["CHECK_FAULT"]) as handle:
        exec(handle.read(), {"lef_pins": lef_pins, "lef_outline": lef_outline, "pya": pya})

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds_path)
if layout.dbu != 0.001:
    stop(f"{gds_path} has a database unit of {layout.dbu} um")
top = layout.top_cell()
shapes_of = lambda pair: top.shapes(layout.layer(*pair))

gds_outline = pya.Region(shapes_of(outline_layer))
gds_pins = {}
for layer, pair in pin_layer.items():
    boxes = [shape.box for shape in shapes_of(pair).each() if shape.is_box()]
    if len(boxes) != shapes_of(pair).size():
        stop(f"a pin shape on {layer} in {gds_path} is not a rectangle")
    gds_pins[layer] = boxes
gds_labels = {}
for layer, pair in label_layer.items():
    for shape in shapes_of(pair).each():
        if shape.is_text():
            gds_labels.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp))

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

bbox = top.bbox()
item("PASS" if bbox == lef_size else "FAIL", "size",
     f"GDS {bbox.width() / 1000:g} x {bbox.height() / 1000:g} um, "
     f"LEF {lef_size.width() / 1000:g} x {lef_size.height() / 1000:g} um")
difference = gds_outline ^ pya.Region(lef_outline)
item("PASS" if gds_outline.count() == 1 and difference.is_empty() else "FAIL", "outline",
     f"GDS outline of {gds_outline.count()} polygons with {gds_outline.area() / 1e6:.3f} um2, LEF "
     f"{lef_outline.num_points()} corners with {lef_outline.area() / 1e6:.3f} um2, "
     f"{difference.area() / 1e6:.3f} um2 differ")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every LEF shape must be a pin shape of the GDS on the same layer, with
# the pin's name on it, and the GDS must hold no other pin shape.
unmatched = {layer: list(boxes) for layer, boxes in gds_pins.items()}
wrong = []
unnamed = []
for name, shapes in sorted(lef_pins.items()):
    named = False
    for layer, box in shapes:
        if layer not in unmatched or box not in unmatched[layer]:
            wrong.append(f"{name} on {layer} at {box}")
            continue
        unmatched[layer].remove(box)
        if any(label_on == layer and box.contains(point) for label_on, point in gds_labels.get(name, [])):
            named = True
    if not named:
        unnamed.append(name)
extra = [f"{layer} {box}" for layer, boxes in unmatched.items() for box in boxes]
count = sum(len(shapes) for shapes in lef_pins.values())
item("PASS" if not wrong else "FAIL", "pins",
     f"{count - len(wrong)} of {count} LEF pin shapes of {len(lef_pins)} pins found in the GDS"
     + (f", first missing {wrong[0]}" if wrong else ""))
item("PASS" if not unnamed else "FAIL", "names",
     f"{len(lef_pins) - len(unnamed)} of {len(lef_pins)} pins named on one of their shapes"
     + (f", first unnamed {unnamed[0]}" if unnamed else ""))
item("PASS" if not extra else "FAIL", "extra",
     f"{len(extra)} GDS pin shapes that the LEF does not have" + (f", first {extra[0]}" if extra else ""))

print("HANDOFF FAILED" if failures else "HANDOFF PASSED")
sys.exit(1 if failures else 0)
