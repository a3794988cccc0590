#!/usr/bin/env python3
# ============================================================================
# flat_budgets.py : crossing paths against the slice's port budgets
# ============================================================================

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CROSSING_FIELDS = ["mode", "corner", "check", "path", "slack_ns", "startpoint", "endpoint",
                   "slice", "pin", "direction", "pin_arrival_ns", "mean_arrival_ns",
                   "end_arrival_ns", "margin_ns"]

failures = 0


def item(verdict, name, figure, text):
    global failures
    if verdict != "PASS":
        failures += 1
    print(f"FLAT {verdict} {name} {figure} {text}")


def die(text):
    print(f"FLAT FAIL input - {text}")
    sys.exit(1)


def read_config(path):
    config = {}
    files = [Path(path)]
    while files:
        file = files.pop(0)
        if not file.is_file():
            die(f"no configuration {file}")
        with open(file, "rb") as handle:
            data = tomllib.load(handle)
        for key, value in data.items():
            if key == "include":
                files.append(Path(value))
            elif isinstance(value, list):
                config.setdefault(key, []).extend(value)
            elif isinstance(value, dict):
                config.setdefault(key, {}).update(value)
            else:
                config[key] = value
    return config


def as_list(value):
    return value if isinstance(value, list) else [value]


def applies(entry, name, mode):
    if "modes" in entry and mode not in entry["modes"]:
        return False
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in as_list(entry["name"]))


def clock_limits(config, mode):
    for entry in config.get("timing", {}).get("clock", []):
        if applies(entry, "clk", mode):
            hold, setup = entry["uncertainty_ns"]
            return entry["period_ns"], setup, hold
    die(f"no [[timing.clock]] entry for clk in mode {mode}")


# The first entry that names the port binds; a delay is in ns or in
# percent of the period.
def port_window(config, port, kind, mode, period):
    base = re.sub(r"\[\d+\]$", "", port)
    for entry in config.get("timing", {}).get("port", []):
        if not applies(entry, base, mode):
            continue
        if f"{kind}_ns" in entry:
            return tuple(entry[f"{kind}_ns"])
        if f"{kind}_pct" in entry:
            low, high = entry[f"{kind}_pct"]
            return low * period / 100.0, high * period / 100.0
    die(f"no [[timing.port]] budget for {kind} {port}")


# The reset's bound runs from the pin to every flip-flop, whatever the clock.
def reset_bound(sdc):
    text = Path(sdc).read_text()
    found = re.search(r"set_max_delay\s+([\d.]+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+rst_n\]",
                      text)
    if not found:
        die(f"no bound on rst_n in {sdc}")
    return float(found.group(1))


def slice_slack(row, config, mode, bound):
    period, setup_uncertainty, hold_uncertainty = clock_limits(config, mode)
    slack = float(row["slack_ns"])
    arrival = float(row["pin_arrival_ns"])
    mean = float(row["mean_arrival_ns"])
    port = row["pin"]
    setup = row["check"] == "setup"

    if port == "rst_n":
        if not setup:
            return None
        return bound - (float(row["end_arrival_ns"]) - arrival + float(row["margin_ns"]))

    if row["direction"] == "out":
        low, high = port_window(config, port, "output", mode, period)
        if setup:
            return mean + period - setup_uncertainty - high - arrival
        return arrival - mean + low - hold_uncertainty

    low, high = port_window(config, port, "input", mode, period)
    if setup:
        return slack + arrival - mean - high
    return slack + mean + low - arrival


def describe(crossings):
    parts = []
    for row, margin in crossings:
        budget = "unbudgeted" if margin is None else f"{margin:+.3f}"
        parts.append(f"{row['slice']}/{row['pin']} {row['direction']} {budget}")
    first = crossings[0][0]
    return f"{first['startpoint']} -> {first['endpoint']} via " + ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="MODE_CORNER")
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    bound = reset_bound(arguments.sdc)

    for run in arguments.runs:
        mode, corner = run.split("_", 1)
        summary_file = Path(arguments.dir) / f"summary_{run}.csv"
        crossing_file = Path(arguments.dir) / f"crossings_{run}.csv"
        if not summary_file.is_file() or not crossing_file.is_file():
            die(f"no flat timing results for {run} in {arguments.dir}")

        with open(summary_file) as handle:
            summary = {row["item"]: row["value"] for row in csv.DictReader(handle)}
        for key in ("setup_slack_ns", "hold_slack_ns", "unannotated_drivers", "crossing_paths",
                    "pins_without_paths", "estimated_top"):
            if key not in summary:
                die(f"{summary_file} has no {key}")
        print(f"FLAT NOTE {run}: parasitics of the slice from {summary.get('slice_parasitics')}, "
              f"of the top from {summary.get('top_parasitics')}")
        if summary["estimated_top"] == "1":
            print(f"FLAT NOTE {run}: the top's parasitics are estimated, not extracted")

        # Parasitics and whole-design slack
        unannotated = int(summary["unannotated_drivers"])
        item("PASS" if unannotated == 0 else "FAIL", f"parasitics/{run}", unannotated,
             "loaded drivers without parasitics")
        for check in ("setup", "hold"):
            worst = float(summary[f"{check}_slack_ns"])
            item("PASS" if worst >= 0 else "FAIL", f"{check}/{run}", f"{worst:.3f}",
                 "ns worst flat slack")

        # Pins that no path passes: unconnected, tied or held by case analysis
        quiet_file = Path(arguments.dir) / f"quiet_{run}.csv"
        if not quiet_file.is_file():
            die(f"no list of quiet pins {quiet_file}")
        with open(quiet_file) as handle:
            quiet = [f"{row['slice']}/{row['pin']}" for row in csv.DictReader(handle)]
        if len(quiet) != int(summary["pins_without_paths"]):
            die(f"{quiet_file} lists {len(quiet)} pins, the summary {summary['pins_without_paths']}")
        names = sorted({name.split("/", 1)[1] for name in quiet})
        print(f"FLAT NOTE {run}: {len(quiet)} slice pins carry no timed path: {' '.join(names)}")

        # Crossing paths
        paths = defaultdict(list)
        with open(crossing_file) as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != CROSSING_FIELDS:
                die(f"{crossing_file} has columns {reader.fieldnames}")
            for row in reader:
                paths[(row["check"], row["path"])].append(row)
        if len(paths) != int(summary["crossing_paths"]):
            die(f"{crossing_file} holds {len(paths)} paths, the summary {summary['crossing_paths']}")

        # Every slice port is registered inside the slice, so a path enters a
        # slice only to end there and leaves one only from its own register.
        through = set()
        for rows in paths.values():
            for row in rows:
                inside = row["endpoint"] if row["direction"] == "in" else row["startpoint"]
                if not inside.startswith(row["slice"] + "/"):
                    through.add(f"{row['slice']}/{row['pin']}")
        item("PASS" if not through else "FAIL", f"registered/{run}", len(through),
             "slice pins crossed by a path that starts or ends outside that slice"
             + (f", first {sorted(through)[0]}" if through else ""))

        for check in ("setup", "hold"):
            judged = []
            for (kind, path), rows in paths.items():
                if kind != check:
                    continue
                crossings = [(row, slice_slack(row, config, mode, bound)) for row in rows]
                flat = float(rows[0]["slack_ns"])
                within = all(margin is None or margin >= 0 for _, margin in crossings)
                judged.append((flat, within, path, crossings))
            judged.sort(key=lambda entry: entry[0])
            if not judged:
                item("FAIL", f"budget/{run}/{check}", 0, "no crossing path was found")
                continue

            missed = [entry for entry in judged if entry[1] and entry[0] < 0]
            failing = sum(1 for entry in judged if entry[0] < 0)
            item("PASS" if not missed else "FAIL", f"budget/{run}/{check}", len(missed),
                 f"crossing paths within the slice budgets that fail flat "
                 f"(of {len(judged)} paths, {failing} failing flat)")
            for flat, _, path, crossings in missed:
                print(f"FLAT MISS {check}/{run} {flat:.3f} ns {describe(crossings)}")
            for flat, within, path, crossings in judged[:arguments.worst]:
                state = "within budgets" if within else "over a budget"
                print(f"FLAT WORST {check}/{run} {flat:.3f} ns {state}: {describe(crossings)}")

    print("FLAT FAILED" if failures else "FLAT PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
