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
    sys.exit(2)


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


# ----------------------------------------------------------------------------
# Reports for the hand-off
# ----------------------------------------------------------------------------

LEVEL_FIELDS = ["path", "check", "launch_ns", "slice_ns", "top_ns"]
CLASS_FIELDS = ["class", "check", "slack_ns", "startpoint", "endpoint", "launch_ns",
                "arrival_ns", "required_ns", "slice_ns", "top_ns"]
CLASSES = [("within_hub", "Within the hub"), ("hub_to_slice", "Hub to slice"),
           ("slice_to_hub", "Slice to hub"), ("slice_to_slice", "Slice to slice"),
           ("within_slice", "Within a slice"), ("port_to_slice", "Port to slice"),
           ("slice_to_port", "Slice to port"), ("port_to_hub", "Port to hub"),
           ("hub_to_port", "Hub to port"), ("port_to_port", "Port to port")]

# Port groups of the slice, in the order of the report. A pin belongs to the
# first group in MATCH_ORDER that names it.
GROUPS = [("quad", "Quad"), ("result", "Result"), ("lookup", "Lookup"), ("grant", "Grant"),
          ("response", "Response"), ("fill", "Fill"), ("notices", "Notices"),
          ("miss", "Miss"), ("control", "Control")]
MATCH_ORDER = [("grant", ["lookup_grant", "bank_hold"]),
               ("response", ["resp_*", "bank_resp_*"]),
               ("notices", ["notice_*", "bank_notice_*"]),
               ("control", ["head_*", "release_head", "bank_release", "flush", "idle", "rule",
                            "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"]),
               ("quad", ["quad_*"]),
               ("result", ["result_*"]),
               ("lookup", ["lookup_*", "bank_*"]),
               ("fill", ["fill_*"]),
               ("miss", ["miss_*"])]


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_of(port):
    base = base_name(port)
    for group, patterns in MATCH_ORDER:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return group
    die(f"slice pin {port} belongs to no port group")


def read_rows(path, fields):
    if not path.is_file():
        die(f"no file {path}")
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != fields:
            die(f"{path} has columns {reader.fieldnames}")
        return list(reader)


def read_levels(path, paths):
    levels = {(row["check"], row["path"]): row for row in read_rows(path, LEVEL_FIELDS)}
    missing = [key for key in paths if key not in levels]
    if missing:
        die(f"{path} has no levels of path {missing[0][1]} ({missing[0][0]})")
    return levels


def read_classes(path):
    rows = read_rows(path, CLASS_FIELDS)
    found = {(row["class"], row["check"]): row for row in rows}
    for name, _ in CLASSES:
        for check in ("setup", "hold"):
            if (name, check) not in found:
                die(f"{path} has no {check} row for class {name}")
    return found


def read_clocks(path):
    return read_rows(path, ["level", "instance", "pin", "kind", "early_ns", "late_ns"])


def number(value, signed=False):
    return f"{value:+.3f}" if signed else f"{value:.3f}"


def table(caption, headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(str(cell).ljust(width)
                                           for cell, width in zip(cells, widths))).rstrip()
    text = [f".. table:: {caption}", "", rule, line(headers), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def budget_rows(config, bound, ports):
    period, setup_uncertainty, _ = clock_limits(config, "func")
    kinds = {}
    for port, direction in sorted(ports):
        base = base_name(port)
        if base == "rst_n":
            kinds.setdefault(("reset", bound, None), set()).add(base)
            continue
        kind = "input" if direction == "in" else "output"
        low, high = port_window(config, port, kind, "func", period)
        kinds.setdefault((kind, high, low), set()).add(base)
    rows = []
    for (kind, high, low), names in sorted(kinds.items(), key=lambda entry: entry[0][0]):
        if kind == "reset":
            rows.append(("Reset", ", ".join(sorted(names)), "none", "none",
                         f"{high:.3f} to every flip-flop"))
        else:
            inside = period - setup_uncertainty - high
            rows.append((kind.capitalize(), ", ".join(sorted(names)), f"{high:.3f}",
                         f"{low:.3f}", f"{inside:.3f}"))
    return rows


def crossing_worst(result, check, slice_name, group):
    worst = None
    for flat, within, path, crossings in result["judged"].get(check, []):
        for row, margin in crossings:
            if row["slice"] != slice_name or group_of(row["pin"]) != group:
                continue
            if worst is None or flat < worst[0]:
                worst = (flat, path, margin)
    if worst is None:
        return ["none", "", "", ""]
    flat, path, margin = worst
    levels = result["levels"][(check, path)]
    return [number(flat, True), number(float(levels["slice_ns"])), number(float(levels["top_ns"])),
            "none" if margin is None else number(margin, True)]


def least_margin(result, check, slice_name, group):
    margins = [margin for _, _, _, crossings in result["judged"].get(check, [])
               for row, margin in crossings
               if margin is not None and row["slice"] == slice_name and group_of(row["pin"]) == group]
    return min(margins) if margins else None


def over_budget(results, runs):
    pins = defaultdict(set)
    for run in runs:
        for check, judged in results[run]["judged"].items():
            for flat, _, _, crossings in judged:
                for row, margin in crossings:
                    if margin is not None and margin < 0:
                        pins[(run, check)].add(f"{row['slice']}/{row['pin']}")
    return pins


# The least margin of each slice pin over every run and check, for the
# repairs at the top that keep the slice's part within its budget
def write_pin_margins(destination, results):
    least = {}
    for run, result in results.items():
        for check, judged in result["judged"].items():
            for _, _, _, crossings in judged:
                for row, margin in crossings:
                    if margin is None:
                        continue
                    key = (row["slice"], row["pin"], row["direction"])
                    if key not in least or margin < least[key][0]:
                        least[key] = (margin, run, check)
    if not least:
        die("no slice pin has a budget margin")
    with open(destination, "w") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["slice", "pin", "direction", "margin_ns", "run", "check"])
        for (slice_name, pin, direction), (margin, run, check) in sorted(least.items()):
            writer.writerow([slice_name, pin, direction, f"{margin:.4f}", run, check])


def misses_of(results):
    found = []
    for run, result in results.items():
        for check, judged in result["judged"].items():
            for flat, within, path, crossings in judged:
                if within and flat < 0:
                    found.append((run, check, flat, crossings))
    return found


def write_budget_table(destination, results, config, bound, source):
    func_runs = [run for run in results if run.startswith("func_")]
    slices = sorted({row["slice"] for result in results.values()
                     for judged in result["judged"].values()
                     for _, _, _, crossings in judged for row, _ in crossings})
    ports = defaultdict(set)
    for result in results.values():
        for judged in result["judged"].values():
            for _, _, _, crossings in judged:
                for row, _ in crossings:
                    ports[group_of(row["pin"])].add((row["pin"], row["direction"]))

    text = ["=" * 40, "tc_slice: Port Budgets and Flat Timing", "=" * 40, ""]
    text.append(heading("1 Result", "="))
    misses = misses_of(results)
    if misses:
        text.append(f"{len(misses)} crossing paths pass their budgets and fail flat. Each is "
                    "listed below.\n")
        for run, check, flat, crossings in misses:
            text.append(f"- {check}, {run.replace('_', ' at ')}: {flat:.3f} ns, {describe(crossings)}")
        text.append("")
    else:
        text.append("No crossing path passes its budgets and fails flat.\n")
    text.append(f"The inputs are {source}. Both levels' final netlists are timed flat, each slice "
                "with its own parasitics read under its instance path. The budgets are one set "
                "for the slice's ports, the same in all four placements. The crossing paths of "
                "each run are counted below.\n")
    over = over_budget(results, list(results))
    rows = []
    for run, result in results.items():
        for check in ("setup", "hold"):
            judged = result["judged"].get(check, [])
            rows.append([run.replace("_", " "), check, len(judged),
                         sum(1 for entry in judged if entry[0] < 0),
                         sum(1 for entry in judged if entry[1] and entry[0] < 0),
                         len(over.get((run, check), ()))])
    text.append(table("Table 1. Crossing paths of each run",
                      ["Run", "Check", "Paths", "Failing flat", "Within budgets, failing flat",
                       "Slice pins over a budget"], rows))
    if over:
        text.append("A slice pin is over a budget where the slice's own part of a crossing path "
                    "through it takes longer than its budget. Those paths pass flat, because "
                    "their hub part is shorter than its share. Section 4 gives the least margin "
                    "of each group in each placement.\n")

    text.append(heading("2 Budgets", "="))
    text.append("The budgets of each port group are listed below. Delays count from the mean "
                "clock arrival at the slice's registers, and the part inside the slice is the "
                "period less the setup uncertainty and the delay. Hold budgets are the minimum "
                "delays.\n")
    rows = []
    for group, title in GROUPS:
        for kind, names, high, low, inside in budget_rows(config, bound, ports.get(group, ())):
            rows.append((title, kind, names, high, low, inside))
    text.append(table("Table 2. Budgets of the slice's ports, func mode",
                      ["Group", "Direction", "Ports", "Delay, max (ns)", "Delay, min (ns)",
                       "Inside the slice (ns)"], rows))

    text.append(heading("3 Flat timing of each port group", "="))
    text.append("For each group, the tables give the worst flat slack of the crossing paths "
                "through its pins in each placement, in func mode, with the data time of that "
                "path inside the slices and inside the top, and the margin of the slice's own "
                "part against its budget at that pin. Launch clock time is not counted in "
                "either level.\n")
    table_number = 3
    for index, (group, title) in enumerate(GROUPS, start=1):
        text.append(heading(f"3.{index} {title}", "-"))
        rows = []
        for slice_name in slices:
            for run in func_runs:
                corner = run.split("_", 1)[1]
                rows.append([slice_name, corner]
                            + crossing_worst(results[run], "setup", slice_name, group)
                            + crossing_worst(results[run], "hold", slice_name, group))
        text.append(f"The crossing paths of the {title.lower()} group are listed below.\n")
        text.append(table(f"Table {table_number}. {title} group",
                          ["Slice", "Corner", "Setup (ns)", "Slices (ns)", "Top (ns)", "Margin (ns)",
                           "Hold (ns)", "Slices (ns)", "Top (ns)", "Margin (ns)"], rows))
        table_number += 1

    text.append(heading("4 Margins against the budgets", "="))
    text.append("The least margin of the slice's own part against its budget, over every "
                "crossing path through each group's pins in func mode, is listed below. A "
                "negative margin is a slice part over its budget in that placement.\n")
    rows = []
    for group, title in GROUPS:
        for slice_name in slices:
            row = [title, slice_name]
            for run in func_runs:
                for check in ("setup", "hold"):
                    margin = least_margin(results[run], check, slice_name, group)
                    row.append("none" if margin is None else number(margin, True))
            rows.append(row)
    headers = ["Group", "Slice"] + [f"{check.capitalize()}, {run.split('_', 1)[1]} (ns)"
                                    for run in func_runs for check in ("setup", "hold")]
    text.append(table(f"Table {table_number}. Least margins against the budgets", headers, rows))
    Path(destination).write_text("\n".join(text))


def write_timing_report(destination, results, source, worst):
    text = ["=" * 36, "mooreite-tc: Flat Timing Report", "=" * 36, ""]
    text.append(heading("1 Sources", "="))
    first = next(iter(results.values()))["summary"]
    text.append(f"Both levels' final netlists are linked flat and timed in each mode at the slow "
                f"and fast corners, one corner to a session. The inputs are {source}. Each slice "
                f"reads its parasitics under its instance path. At the slow corner the slice's "
                f"parasitics are {first['slice_parasitics']} and the top's "
                f"{first['top_parasitics']}, and the fast corner reads the matching files.\n")

    text.append(heading("2 Summary", "="))
    text.append("The worst slack of the whole design and the crossing paths of each run are "
                "listed below. A crossing path is the worst late or early path through one "
                "slice pin.\n")
    rows = []
    for run, result in results.items():
        summary = result["summary"]
        judged = result["judged"]
        crossing = sum(len(judged.get(check, [])) for check in ("setup", "hold"))
        failing = sum(1 for check in judged for entry in judged[check] if entry[0] < 0)
        missed = sum(1 for check in judged for entry in judged[check] if entry[1] and entry[0] < 0)
        rows.append([run.replace("_", " "), number(float(summary["setup_slack_ns"]), True),
                     number(float(summary["hold_slack_ns"]), True), crossing, failing, missed,
                     summary["pins_without_paths"]])
    text.append(table("Table 1. Flat timing of each run",
                      ["Run", "Setup (ns)", "Hold (ns)", "Crossing paths", "Failing flat",
                       "Within budgets, failing", "Slice pins without paths"], rows))

    text.append(heading("3 Worst path of each class", "="))
    text.append("The worst path of each class of startpoint and endpoint is listed below for "
                "each run. Launch is the clock arrival at the launching register, or the "
                "arrival at an input port. The data time after launch is split into the time "
                "inside the slices and inside the top. The full path of each row is in "
                "classes_MODE_CORNER.rpt beside this report.\n")
    table_number = 2
    for run, result in results.items():
        rows = []
        for name, title in CLASSES:
            for check in ("setup", "hold"):
                row = result["classes"][(name, check)]
                if row["slack_ns"] == "none":
                    rows.append([title, check, "none", "", "", "", "", "", "no path", ""])
                    continue
                rows.append([title, check, number(float(row["slack_ns"]), True),
                             number(float(row["launch_ns"])), number(float(row["arrival_ns"])),
                             number(float(row["required_ns"])), number(float(row["slice_ns"])),
                             number(float(row["top_ns"])), row["startpoint"], row["endpoint"]])
        text.append(f"The classes of {run.replace('_', ' at ')} are listed below.\n")
        text.append(table(f"Table {table_number}. Worst paths, {run.replace('_', ' at ')}",
                          ["Class", "Check", "Slack (ns)", "Launch (ns)", "Arrival (ns)",
                           "Required (ns)", "Slices (ns)", "Top (ns)", "Startpoint", "Endpoint"],
                          rows))
        table_number += 1

    text.append(heading("4 Clock insertion", "="))
    text.append("The clock arrivals of func mode are listed below, midway between early and "
                "late. A slice's clock pin is taken at the first cell inside it, and its latest "
                "register or SRAM is given as a time behind that pin and as a flat arrival.\n")
    rows = []
    for run, result in results.items():
        if not run.startswith("func_"):
            continue
        corner = run.split("_", 1)[1]
        clocks = result["clocks"]
        sinks = [row for row in clocks if row["kind"] in ("register", "sram")
                 and row["early_ns"] != "nan" and row["late_ns"] != "nan"]
        unclocked = sum(1 for row in clocks if row["kind"] in ("register", "sram")
                        and (row["early_ns"] == "nan" or row["late_ns"] == "nan"))
        if unclocked:
            die(f"{unclocked} register and SRAM clock pins of {run} have no clock arrival")
        middle = lambda row: (float(row["early_ns"]) + float(row["late_ns"])) / 2.0
        levels = sorted({row["level"] for row in clocks if row["kind"] == "slice_clock"})
        for level in levels:
            pins = [row for row in clocks if row["level"] == level and row["kind"] == "slice_clock"
                    and row["early_ns"] != "nan"]
            if not pins:
                die(f"no clock arrival at the clock pin of {level} in {run}")
            pin = min(pins, key=middle)
            latest = max((row for row in sinks if row["level"] == level), key=middle)
            rows.append([level, corner, number(float(pin["early_ns"])), number(float(pin["late_ns"])),
                         number(middle(latest) - middle(pin)), number(middle(latest)), latest["pin"]])
        latest = max((row for row in sinks if row["level"] == "hub"), key=middle)
        rows.append(["hub", corner, "", "", "", number(middle(latest)), latest["pin"]])
        latest = max(sinks, key=middle)
        rows.append(["flat", corner, "", "", "", number(middle(latest)), latest["pin"]])
    text.append(table(f"Table {table_number}. Clock arrivals, func mode",
                      ["Level", "Corner", "Clock pin, early (ns)", "Clock pin, late (ns)",
                       "Latest behind the pin (ns)", "Latest, flat (ns)", "Latest sink"], rows))

    text.append(heading("5 Crossing paths against the budgets", "="))
    text.append("Every crossing path is set against the slice's budgets at each slice pin that "
                "it crosses, as the port budget report of the slice gives them. A path within "
                "its budgets that fails flat is a miss.\n")
    misses = misses_of(results)
    if misses:
        text.append(f"{len(misses)} crossing paths pass their budgets and fail flat:\n")
        for run, check, flat, crossings in misses:
            text.append(f"- {check}, {run.replace('_', ' at ')}: {flat:.3f} ns, {describe(crossings)}")
        text.append("")
    else:
        text.append("No crossing path passes its budgets and fails flat.\n")
    text.append(f"The {worst} worst crossing paths of each run and check follow, with the margin "
                "of each slice pin against its budget.\n")
    for run, result in results.items():
        for check in ("setup", "hold"):
            text.append(f"{check.capitalize()}, {run.replace('_', ' at ')}:\n")
            for flat, within, path, crossings in result["judged"].get(check, [])[:worst]:
                state = "within budgets" if within else "over a budget"
                text.append(f"- {flat:.3f} ns, {state}: {describe(crossings)}")
            text.append("")
    Path(destination).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="MODE_CORNER")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--budget-table", help="port budget tables of the slice, reStructuredText")
    parser.add_argument("--timing-report", help="flat timing report, reStructuredText")
    parser.add_argument("--source", default="", help="the runs and commit that the inputs come from")
    parser.add_argument("--pins", help="least budget margin of each slice pin over the runs, CSV")
    arguments = parser.parse_args()
    reporting = arguments.budget_table or arguments.timing_report
    results = {}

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

        results[run] = {"summary": summary, "quiet": names, "judged": {}}
        if reporting:
            results[run]["levels"] = read_levels(Path(arguments.dir) / f"levels_{run}.csv", paths)
            results[run]["classes"] = read_classes(Path(arguments.dir) / f"classes_{run}.csv")
            results[run]["clocks"] = read_clocks(Path(arguments.dir) / f"clock_{run}.csv")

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
            results[run]["judged"][check] = judged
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

            # The slice's own part must keep to its budget at every pin, in
            # every placement, whatever the hub's part leaves over.
            over = {}
            for _, _, _, crossings in judged:
                for row, margin in crossings:
                    pin = f"{row['slice']}/{row['pin']}"
                    if margin is not None and margin < over.get(pin, 0.0):
                        over[pin] = margin
            worst_pin = min(over, key=over.get) if over else None
            item("PASS" if not over else "FAIL", f"pins/{run}/{check}", len(over),
                 "slice pins at which the slice's own part of a crossing path is over its budget"
                 + (f", worst {worst_pin} {over[worst_pin]:+.3f} ns" if over else ""))
            for flat, within, path, crossings in judged[:arguments.worst]:
                state = "within budgets" if within else "over a budget"
                print(f"FLAT WORST {check}/{run} {flat:.3f} ns {state}: {describe(crossings)}")

    if arguments.pins:
        write_pin_margins(arguments.pins, results)
    if arguments.budget_table:
        write_budget_table(arguments.budget_table, results, config, bound, arguments.source)
    if arguments.timing_report:
        write_timing_report(arguments.timing_report, results, arguments.source, arguments.worst)

    print("FLAT FAILED" if failures else "FLAT PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
