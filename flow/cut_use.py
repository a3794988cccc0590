#!/usr/bin/env python3
# ============================================================================
# cut_use.py : routed wires across the strip's cuts, by layer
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
cuts = {
    "W": ((s0[2] + s1[0]) / 2, s2[3], s0[1]),
    "N": (s3[0] - 1.0, s3[3], (s1[1] + s3[3]) / 2),
}

# Horizontal segments of routed signal nets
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
                if current[1] == previous[1]:
                    low, high = sorted((previous[0], current[0]))
                    for cut, (cx, y0, y1) in cuts.items():
                        if low < cx < high and y0 <= current[1] <= y1:
                            crossing[cut].setdefault(layer, set()).add(net)
            previous = current

for cut, (cx, y0, y1) in cuts.items():
    span = y1 - y0
    tracks = int(span / PITCH_UM)
    print(f"cut {cut} at x = {cx:.2f} um, strip {span:.2f} um high, {tracks} tracks a layer")
    total = 0
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        nets = len(crossing[cut].get(layer, ()))
        total += nets
        print(f"  {layer:7s} {nets:6d} wires  {100.0 * nets / tracks:5.1f} %")
    print(f"  all     {total:6d} wires")
