#!/usr/bin/env python3
# ============================================================================
# current_density.py : supply grid current against the LEF's DC limits
# ============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CURRENT_FIELDS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                  "Node1 X location", "Node1 Y location", "Current"]
SHAPE_FIELDS = ["net", "kind", "layer", "x_min", "y_min", "x_max", "y_max", "cuts"]
BUCKET = 20.0
TOLERANCE = 1e-3
VIA_REACH = 5.0

failures = 0


def item(verdict, name, figure, text):
    global failures
    if verdict != "PASS":
        failures += 1
    print(f"CURRENT {verdict} {name} {figure} {text}")


def die(text):
    print(f"CURRENT FAIL input - {text}")
    sys.exit(1)


# Layers in order, with their type and DC limit (mA per um of width on
# metal, mA per cut on vias)
def read_lef(path):
    layers = []
    current = None
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if found := re.match(r"LAYER\s+(\S+)$", line):
            current = {"name": found.group(1), "type": None, "limit": None}
            layers.append(current)
        elif current and (found := re.match(r"TYPE\s+(\S+)\s*;", line)):
            current["type"] = found.group(1)
        elif current and (found := re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", line)):
            current["limit"] = float(found.group(1))
        elif current and re.match(rf"END\s+{re.escape(current['name'])}$", line):
            current = None
    return [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]


def cut_between(layers, lower, upper):
    names = [layer["name"] for layer in layers]
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    between = [layer for layer in layers[low + 1:high] if layer["type"] == "CUT"]
    return between[0]["name"] if high - low == 2 and len(between) == 1 else None


def buckets(x_min, y_min, x_max, y_max):
    for column in range(int(x_min // BUCKET), int(x_max // BUCKET) + 1):
        for row in range(int(y_min // BUCKET), int(y_max // BUCKET) + 1):
            yield column, row


def contains(shape, x, y):
    return (shape[0] - TOLERANCE <= x <= shape[2] + TOLERANCE
            and shape[1] - TOLERANCE <= y <= shape[3] + TOLERANCE)


def read_shapes(path):
    index = defaultdict(list)
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != SHAPE_FIELDS:
            die(f"{path} has columns {reader.fieldnames}")
        for row in reader:
            shape = tuple(float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")) \
                + (int(row["cuts"]),)
            for bucket in buckets(*shape[:4]):
                index[(row["net"], row["layer"]) + bucket].append(shape)
    if not index:
        die(f"{path} holds no supply shape")
    return index


def found_shapes(index, net, layer, x, y):
    key = (net, layer, int(x // BUCKET), int(y // BUCKET))
    return [shape for shape in index.get(key, []) if contains(shape, x, y)]


# The grid's model can place a via's node a little off its cuts, on the
# node grid of the wire above, which is 4 um on TopMetal2.
def nearest_via(index, net, layer, points):
    best = None
    for x, y in points:
        for column in range(int((x - VIA_REACH) // BUCKET), int((x + VIA_REACH) // BUCKET) + 1):
            for row in range(int((y - VIA_REACH) // BUCKET), int((y + VIA_REACH) // BUCKET) + 1):
                for shape in index.get((net, layer, column, row), []):
                    gap = max(shape[0] - x, x - shape[2], shape[1] - y, y - shape[3], 0.0)
                    if gap <= VIA_REACH and (best is None or gap < best[0]):
                        best = (gap, shape)
    return [best[1]] if best else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.current.csv")
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()

    layers = read_lef(arguments.lef)
    limits = {layer["name"]: layer for layer in layers}
    index = read_shapes(arguments.shapes)
    files = sorted(Path(arguments.ir).glob("*.current.csv"))
    if not files:
        die(f"no current files in {arguments.ir}")

    for file in files:
        net = file.name.removesuffix(".current.csv")
        worst = {}
        unmatched = []
        count = 0
        with open(file) as handle:
            reader = csv.reader(handle)
            if next(reader, None) != CURRENT_FIELDS:
                die(f"{file} does not start with the expected columns")
            for line, row in enumerate(reader, start=2):
                if len(row) != 7:
                    die(f"{file} line {line} is unparsed: {row}")
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
                milliamps = abs(float(amperes)) * 1e3
                count += 1

                # A via carries its current over its cuts, the array nearest
                # its nodes, and a wire over its widest shape that holds the
                # whole segment, or over the narrower end where a segment
                # bends through two shapes of a cell's pin.
                if layer0 != layer1:
                    layer = cut_between(layers, layer0, layer1)
                    shapes = nearest_via(index, net, layer, ((x1, y1), (x0, y0))) if layer else []
                    if not shapes:
                        unmatched.append(f"{layer0}-{layer1} at ({x0}, {y0})")
                        continue
                    density = milliamps / max(shape[4] for shape in shapes)
                else:
                    layer = layer0
                    across = 3 if abs(x1 - x0) >= abs(y1 - y0) else 2
                    start = found_shapes(index, net, layer, x0, y0)
                    whole = [shape for shape in start if contains(shape, x1, y1)]
                    if whole:
                        widths = [max(shape[across] - shape[across - 2] for shape in whole)]
                    else:
                        widths = []
                        for shapes in (start, found_shapes(index, net, layer, x1, y1)):
                            if shapes:
                                widths.append(max(shape[across] - shape[across - 2] for shape in shapes))
                        if len(widths) < 2:
                            unmatched.append(f"{layer} from ({x0}, {y0}) to ({x1}, {y1})")
                            continue
                    density = milliamps / min(widths)
                if density > worst.get(layer, (-1.0,))[0]:
                    worst[layer] = (density, x0, y0)

        if count == 0:
            die(f"{file} holds no segment")
        item("PASS" if not unmatched else "FAIL", f"{arguments.level}/{net}/segments", len(unmatched),
             f"of {count} segments lie on no supply shape"
             + (f", first {unmatched[0]}" if unmatched else ""))
        for layer, (density, x, y) in sorted(worst.items(), key=lambda entry: entry[0]):
            limit = limits[layer]["limit"]
            unit = "mA per cut" if limits[layer]["type"] == "CUT" else "mA/um"
            if limit is None:
                item("FAIL", f"{arguments.level}/{net}/{layer}", f"{density:.4f}",
                     f"{unit}, and the LEF gives no limit")
                continue
            verdict = "PASS" if density <= limit else "FAIL"
            item(verdict, f"{arguments.level}/{net}/{layer}", f"{density:.4f}",
                 f"{unit}, limit {limit}, {100 * density / limit:.1f} % at ({x}, {y})")

    print("CURRENT FAILED" if failures else "CURRENT PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
