#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order files of the top's edges
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

FIELDS = ["order", "pin", "group", "direction", "edge", "layer", "x_um", "y_um",
          "x_min_um", "y_min_um", "x_max_um", "y_max_um"]

# Edge         runs along  order from
EDGES = {
    "west":        ("y", "north"),
    "notch_west":  ("y", "corner"),
    "notch_south": ("x", "corner"),
    "south":       ("x", "west"),
}


def fail(text):
    print(f"PINS FAIL {text}")
    sys.exit(1)


def group_of(pin):
    found = re.match(r"(req|ret)(\d)_", pin)
    if found:
        return f"{found.group(1)}{found.group(2)}"
    if pin.startswith("m_axi_ar"):
        return "axi_ar"
    if pin.startswith("m_axi_r"):
        return "axi_r"
    if pin.startswith("s_axil_"):
        return "axi_lite"
    if pin.startswith("scan_") or pin == "test_mode":
        return "test"
    if pin in ("rst_n", "cfg_rst_n"):
        return "resets"
    if pin in ("clk", "cfg_clk"):
        return "clocks"
    fail(f"pin {pin} belongs to no group")


def read_def(path):
    units = None
    die = None
    pins = []
    with open(path) as handle:
        in_pins = False
        entry = ""
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                entry += line
                if line.rstrip().endswith(";"):
                    pins.append(entry)
                    entry = ""
    if units is None or die is None or not pins:
        fail(f"no units, outline or pins in {path}")
    return units, die, pins


def parse_pin(entry, units):
    name = re.search(r"^\s*-\s+(\S+)", entry).group(1)
    if "+ SPECIAL" in entry:
        return None
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    shapes = re.findall(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\w+)", entry)
    if len(shapes) != 1 or not place or not direction:
        fail(f"pin {name} has {len(shapes)} shapes or no place: the script reads one shape a pin")
    if place.group(3) != "N":
        fail(f"pin {name} is placed {place.group(3)}; the script reads orientation N only")
    layer, x1, y1, x2, y2 = shapes[0]
    x, y = int(place.group(1)), int(place.group(2))
    box = [(x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units]
    return {"pin": name, "direction": direction.group(1).lower(), "layer": layer, "box": box}


def edges_of(die, units):
    xs = [x / units for x, _ in die]
    ys = [y / units for _, y in die]
    found = []
    for (xa, ya), (xb, yb) in zip(die, die[1:] + die[:1]):
        xa, ya, xb, yb = xa / units, ya / units, xb / units, yb / units
        if xa == xb:
            name = "west" if xa == min(xs) else "east" if xa == max(xs) else "notch_west"
            found.append((name, "x", xa, min(ya, yb), max(ya, yb)))
        elif ya == yb:
            name = "south" if ya == min(ys) else "north" if ya == max(ys) else "notch_south"
            found.append((name, "y", ya, min(xa, xb), max(xa, xb)))
        else:
            fail("the outline has an edge that is not Manhattan")
    return found


# A pin lies on an edge when one side of its shape lies on that edge.
def edge_of(pin, edges):
    x1, y1, x2, y2 = pin["box"]
    for name, axis, position, low, high in edges:
        if axis == "x" and position in (x1, x2) and low <= y1 and y2 <= high:
            return name
        if axis == "y" and position in (y1, y2) and low <= x1 and x2 <= high:
            return name
    fail(f"pin {pin['pin']} at {pin['box']} lies on no edge of the outline")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", help="a planted fault, for the script's own test")
    arguments = parser.parse_args()

    units, die, entries = read_def(arguments.def_file)
    pins = [pin for pin in (parse_pin(entry, units) for entry in entries) if pin]
    edges = edges_of(die, units)
    if arguments.fault:
        exec(Path(arguments.fault).read_text(), {"pins": pins, "edges": edges})

    by_edge = {}
    for pin in pins:
        pin["edge"] = edge_of(pin, edges)
        pin["group"] = group_of(pin["pin"])
        by_edge.setdefault(pin["edge"], []).append(pin)
    others = sorted(set(by_edge) - set(EDGES))
    if others:
        fail(f"pins on the {' and '.join(others)} edges, where the floorplan places none")

    # Order along each edge from the end that the floorplan names
    corner = {name: position for name, _, position, _, _ in edges}
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for edge, (along, start) in EDGES.items():
        placed = by_edge.get(edge, [])
        if not placed:
            fail(f"no pin on the {edge} edge")
        centre = (lambda pin: (pin["box"][1] + pin["box"][3]) / 2) if along == "y" else \
                 (lambda pin: (pin["box"][0] + pin["box"][2]) / 2)
        placed.sort(key=centre, reverse=(start == "north"))
        with open(out / f"{edge}.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(FIELDS)
            for order, pin in enumerate(placed, start=1):
                x1, y1, x2, y2 = pin["box"]
                writer.writerow([order, pin["pin"], pin["group"], pin["direction"], edge, pin["layer"],
                                 f"{(x1 + x2) / 2:.3f}", f"{(y1 + y2) / 2:.3f}",
                                 f"{x1:.3f}", f"{y1:.3f}", f"{x2:.3f}", f"{y2:.3f}"])

        # Span of each group, which must be one unbroken run
        runs = []
        for order, pin in enumerate(placed, start=1):
            if runs and runs[-1]["group"] == pin["group"]:
                runs[-1]["last"] = order
                runs[-1]["end"] = centre(pin)
                runs[-1]["layers"].add(pin["layer"])
            else:
                runs.append({"group": pin["group"], "first": order, "last": order,
                             "start": centre(pin), "end": centre(pin), "layers": {pin["layer"]}})
        split = sorted({run["group"] for run in runs if [r["group"] for r in runs].count(run["group"]) > 1})
        if split:
            fail(f"groups {' '.join(split)} are split along the {edge} edge")
        for run in runs:
            print(f"PINS {edge} {run['group']} orders {run['first']} to {run['last']}, "
                  f"{run['last'] - run['first'] + 1} pins, {along} from {run['start']:.3f} to "
                  f"{run['end']:.3f} um, span {abs(run['end'] - run['start']):.3f} um, "
                  f"{' '.join(sorted(run['layers']))}")
    print(f"PINS wrote {len(pins)} pins to {out}")


if __name__ == "__main__":
    main()
