#!/usr/bin/env python3
# ============================================================================
# ir_split.py : static IR drop of each level against its share
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

failures = 0


def item(verdict, name, figure, text):
    global failures
    if verdict != "PASS":
        failures += 1
    print(f"IR {verdict} {name} {figure} {text}")


# The level's share of the drop, from its sign-off limits
def share_of(config):
    files = [Path(config)]
    while files:
        file = files.pop(0)
        if not file.is_file():
            print(f"IR FAIL input - no configuration {file}")
            sys.exit(1)
        data = tomllib.loads(file.read_text())
        if "ir_drop_pct" in data.get("limits", {}):
            return float(data["limits"]["ir_drop_pct"])
        included = data.get("include", [])
        if isinstance(included, str):
            included = [included]
        files.extend(Path(name) for name in included)
    print(f"IR FAIL input - {config} sets no ir_drop_pct")
    sys.exit(1)


# Drop of each supply net from a sign-off report, in percent of the supply
def level_drops(level, report):
    path = Path(report)
    if not path.is_file():
        item("FAIL", f"{level}/report", "-", f"no sign-off report {path}")
        return None
    data = json.loads(path.read_text())
    check = data.get("checks", {}).get("ir")
    if not check:
        item("FAIL", f"{level}/report", "-", f"{path} holds no ir check")
        return None
    drops = {}
    for entry in check.get("items", []):
        found = re.match(r"drop/(\S+)$", entry.get("name", ""))
        if not found:
            continue
        figure = re.match(r"\s*([\d.]+)\s*%", entry.get("text", ""))
        if not figure:
            item("FAIL", f"{level}/{found.group(1)}", "-", f"unparsed item text '{entry.get('text')}'")
            continue
        drops[found.group(1)] = float(figure.group(1))
    if not drops:
        item("FAIL", f"{level}/report", "-", f"the ir check of {path} gives no drop ({check.get('status')})")
        return None
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--slice-config", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--total", type=float, required=True)
    arguments = parser.parse_args()

    levels = {}
    for level, report, config in (("tc_slice", arguments.slice_report, arguments.slice_config),
                                  ("mooreite_tc", arguments.top_report, arguments.top_config)):
        share = share_of(config)
        drops = level_drops(level, report)
        if drops is None:
            continue
        levels[level] = drops
        for net, drop in sorted(drops.items()):
            item("PASS" if drop <= share else "FAIL", f"{level}/{net}", f"{drop:.3f}",
                 f"% static drop, share {share} %")

    # The drops add, since the top feeds the slices' supply pins.
    if len(levels) == 2:
        for net in sorted(set(levels["tc_slice"]) | set(levels["mooreite_tc"])):
            if net not in levels["tc_slice"] or net not in levels["mooreite_tc"]:
                item("FAIL", f"total/{net}", "-", "the net is not reported at both levels")
                continue
            total = levels["tc_slice"][net] + levels["mooreite_tc"][net]
            item("PASS" if total <= arguments.total else "FAIL", f"total/{net}", f"{total:.3f}",
                 f"% slice and top together, at most {arguments.total} %")
    else:
        item("FAIL", "total", "-", "the drops of both levels are needed")

    print("IR FAILED" if failures else "IR PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
