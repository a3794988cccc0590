#!/usr/bin/env python3
# ============================================================================
# cut_use.py : routed wires across the hub cuts, by layer
# ============================================================================

import re
import sys

PITCH_UM = 0.42

definition, lef = sys.argv[1], sys.argv[2]
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

width, height = [float(v) for v in re.search(r"MACRO tc_slice.*?SIZE\s+(\S+)\s+BY\s+(\S+)",
                                             open(lef).read(), re.S).groups()]

# Slice boxes from their placement
boxes = {}
for name, x, y, orient in re.findall(
        r"^\s*-\s+(u_slice\d)\s+tc_slice\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
    x, y = float(x) / units, float(y) / units
    boxes[name] = (x, y, x + width, y + height)
if sorted(boxes) != ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]:
    sys.exit(f"cut_use: slices found {sorted(boxes)}")

s0, s1, s2, s3 = (boxes[f"u_slice{i}"] for i in range(4))
middle = s1[1] - (s1[1] - s3[3]) / 2
# Upright cuts across the strip at x, and the level cut H along the hub
# block's north edge at y
cuts = {
    "W": ("x", (s0[2] + s1[0]) / 2, s2[3], s0[1]),
    "E": ("x", (s2[0] + s2[2]) / 2, s2[3], s1[1]),
    "N": ("x", s3[0] - 1.0, s3[3], middle),
    "H": ("y", s2[3], 0.0, s2[0] - 1.0),
}

# Straight segments of routed signal nets
section = re.search(r"^NETS\s.*?^END NETS", text, re.S | re.M).group(0)
point = r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)"
crossing = {cut: {} for cut in cuts}
for block in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
    net = block.split()[0]
    for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(\w+)((?:\s*\(\s*[^)]*\))+)", block):
        points = re.findall(point, body)
        previous = None
        for x, y in points:
            if previous is None:
                current = (float(x) / units, float(y) / units)
            else:
                current = (previous[0] if x == "*" else float(x) / units,
                           previous[1] if y == "*" else float(y) / units)
                for cut, (axis, at, low, high) in cuts.items():
                    if axis == "x" and current[1] == previous[1]:
                        first, last = sorted((previous[0], current[0]))
                        if first < at < last and low <= current[1] <= high:
                            crossing[cut].setdefault(layer, set()).add(net)
                    if axis == "y" and current[0] == previous[0]:
                        first, last = sorted((previous[1], current[1]))
                        if first < at < last and low <= current[0] <= high:
                            crossing[cut].setdefault(layer, set()).add(net)
            previous = current

for cut, (axis, at, low, high) in cuts.items():
    length = high - low
    tracks = int(length / (PITCH_UM if axis == "x" else 0.48))
    print(f"cut {cut} at {axis} = {at:.2f} um, {length:.2f} um long, {tracks} tracks a layer")
    total = 0
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        nets = len(crossing[cut].get(layer, ()))
        total += nets
        print(f"  {layer:7s} {nets:6d} wires  {100.0 * nets / tracks:5.1f} %")
    print(f"  all     {total:6d} wires")
