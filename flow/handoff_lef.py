# ============================================================================
# handoff_lef.py : the top's abstract with the L and its notch
# ============================================================================

import os
import re
import sys

try:
    import pya
except ImportError:
    import klayout.db as pya

raw_path = os.environ["LEF_RAW"]
def_path = os.environ["LEF_DEF"]
out_path = os.environ["LEF_OUT"]
layers = os.environ["LEF_LAYERS"].split()
supply_layer = os.environ["LEF_SUPPLY_LAYER"]


def fail(text):
    print(f"LEF ERROR {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Outline, notch and pins of the final DEF
# ----------------------------------------------------------------------------

# The DEF's layer blockages fill the notch, where the L2 stands, and stop
# short of the notch pins. They are kept in the abstract as they are.
die = None
units = None
blockages = {}
signal_pins = set()
section = None
with open(def_path) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Polygon([pya.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)])
        elif words[0] in ("PINS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "BLOCKAGES":
                break
            section = None
        elif section == "PINS" and words[0] == "-" and "SPECIAL" not in line:
            signal_pins.add(words[1])
        elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
            pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            numbers = [int(value) for pair in pairs for value in pair]
            if "RECT" not in words or len(numbers) != 4:
                fail(f"unread blockage: {line.strip()}")
            box = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            blockages.setdefault(words[2], pya.Region()).insert(box)

if die is None or units != 1000:
    fail(f"no outline in database units of 1000 per um in {def_path}")
outline = pya.Region(die)
if outline.bbox().area() == die.area():
    fail("the outline is a rectangle, not the L")

# ----------------------------------------------------------------------------
# The layout tool's abstract
# ----------------------------------------------------------------------------

with open(raw_path) as handle:
    text = handle.read()
obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
if not obstruction:
    fail(f"no obstruction section in {raw_path}")
if not re.search(r"^\s*UNITS\s*\n\s*DATABASE MICRONS 1000 ;", text, re.M):
    fail(f"{raw_path} is not in database units of 1000 per um")

pins = {}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    name, body = match.group(1), match.group(2)
    use = re.search(r"USE (\w+) ;", body)
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            numbers = [round(float(value) * 1000) for value in words[1:5]]
            shapes.append((layer, pya.Box(*numbers)))
        elif words[:1] == ["POLYGON"]:
            fail(f"pin {name} has a polygon, which this script does not read")
    pins[name] = (use.group(1) if use else "", shapes)

# A planted fault, for the script's own test
if os.environ.get("LEF_FAULT"):
    with open(os.environ["LEF_FAULT"]) as handle:
        exec(handle.read(), {"pins": pins, "blockages": blockages, "pya": pya})

# ----------------------------------------------------------------------------
# Checks of the pins
# ----------------------------------------------------------------------------

signal = {name for name, (use, _) in pins.items() if use == "SIGNAL"}
if signal != signal_pins:
    fail(f"{len(signal)} signal pins in the abstract against {len(signal_pins)} in the DEF, "
         f"first difference {sorted(signal ^ signal_pins)[:1]}")
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if name not in pins or pins[name][0] != use:
        fail(f"no {use.lower()} pin {name}")
    wrong = {layer for layer, _ in pins[name][1] if layer != supply_layer}
    if wrong or not pins[name][1]:
        fail(f"{name} has shapes on {sorted(wrong) or 'no layer'}, {supply_layer} expected")
for name, (_, shapes) in pins.items():
    if not shapes:
        fail(f"pin {name} has no shape")
    for layer, box in shapes:
        if layer not in layers:
            fail(f"pin {name} on {layer}, outside {layers[0]} to {layers[-1]}")
        if not (pya.Region(box) - outline).is_empty():
            fail(f"pin {name} reaches outside the L at {box}")

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Each layer is blocked over the L and the notch, less the pin shapes on it,
# so that every pin stays open to the integrator's router.
lines = ["  OBS", "    LAYER OVERLAP ;",
         "      POLYGON " + " ".join(f"{point.x / 1000:g} {point.y / 1000:g}"
                                     for point in die.each_point_hull()) + " ;"]
counts = []
for layer in layers:
    holes = pya.Region()
    for _, (_, shapes) in pins.items():
        for pin_layer, box in shapes:
            if pin_layer == layer:
                holes.insert(box)
    region = (outline + blockages.get(layer, pya.Region())) - holes
    region.merge()
    boxes = []
    for polygon in region.each():
        for piece in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            if not piece.is_box():
                fail(f"obstruction on {layer} is not Manhattan")
            boxes.append(piece.bbox())
    lines.append(f"    LAYER {layer} ;")
    lines += [f"      RECT {box.left / 1000:g} {box.bottom / 1000:g} {box.right / 1000:g} {box.top / 1000:g} ;"
              for box in sorted(boxes, key=lambda box: (box.bottom, box.left))]
    counts.append(f"{layer} {len(boxes)}")
lines.append("  END")

with open(out_path, "w") as handle:
    handle.write(text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():])

print(f"LEF wrote {out_path}: {len(signal)} signal pins, VDD {len(pins['VDD'][1])} and VSS "
      f"{len(pins['VSS'][1])} shapes on {supply_layer}, notch blocked on "
      f"{len(blockages)} layers, obstruction rectangles {', '.join(counts)}")
