#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : the kit's antenna deck with no diode credit
# ============================================================================
#
# A level's antenna check sees a hardened slice only as its abstract, and
# the kit's antenna deck gives a gate its diode credit when any diffusion
# lies on its net once every layer is connected, even where only a higher
# metal joins the two. A hub wire that crosses a slice edge is then judged
# on one side only. This check runs a run-time copy of the kit's antenna
# deck on a merged GDS in which the diode credit is taken step by step: at
# each metal or via layer a gate counts as protected only if a diffusion
# reaches its net through that layer and the ones below it, the connectivity
# that the deck already builds for that layer's ratio. The ratios and limits
# are the kit's. The copy lives in the output folder, outside the repository.
#
#   antenna_strict.py --gds G --top CELL --out DIR [--threads N]
#
# Exit 0 with ANTENNA PASSED when the report holds no marker in any of the
# deck's 31 categories, 1 with ANTENNA FAILED when it holds one, and 2 when
# the deck cannot be copied, edited, run or read.

import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The deck's categories: Ant.a and Ant.c, the cumulative metal ratios
# without and with a diode, the cumulative via ratios likewise, and the
# diode rules.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.{rule}_{layer}" for layer in METALS for rule in ("b", "e")]
              + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in ("d", "f")]
              + ["Ant.g", "Ant.h", "Ant.i"])

# The edits to the deck: each text must be found exactly once. The first
# adds a diode flag for each layer's step, with the connectivity of that
# step; the others make each rule read its own step's flag in place of the
# flag taken over all layers.
RATIO = """    "put('#{ratio_name}', area(#{var}) / area)"
  )
"""
STEP_FLAG = RATIO + """  antenna_ratios["hd_#{ratio_name}"] = evaluate_nets(
    gate,
    { 'd' => diode },
    "put('hd_#{ratio_name}', area(d) > 0.16 ? 1 : 0)"
  )
"""
METAL_FLAG = "hd_#{step[:add] || step[:ratio]}"
VIA_FLAG = "hd_#{step[:add]}"
EDITS = [
    (RATIO, STEP_FLAG),
    ("\"(value('has_diode') == 0 && value('#{ratio}') >= #{ant_b_ratio})\"",
     f"\"(value('{METAL_FLAG}') == 0 && value('#{{ratio}}') >= #{{ant_b_ratio}})\""),
    ("\"(value('has_diode') == 1 && value('#{ratio}') >= #{ant_e_ratio})\"",
     f"\"(value('{METAL_FLAG}') == 1 && value('#{{ratio}}') >= #{{ant_e_ratio}})\""),
    ("\"(value('has_diode') == 0 && value('#{ratio}') >= #{ant_d_ratio})\"",
     f"\"(value('{VIA_FLAG}') == 0 && value('#{{ratio}}') >= #{{ant_d_ratio}})\""),
    ("\"(value('has_diode') == 1 && value('#{ratio}') >= #{ant_f_ratio})\"",
     f"\"(value('{VIA_FLAG}') == 1 && value('#{{ratio}}') >= #{{ant_f_ratio}})\""),
]


def stop(text):
    print(f"ANTENNA ERROR {text}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout"
    decks = pdk / "tech" / "drc" / "rule_decks"
    rules = pdk / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"
    gds = Path(arguments.gds).resolve()
    for path in (decks / "antenna.drc", decks / "sg13g2_tech_default.json", rules, gds):
        if not path.is_file():
            stop(f"missing {path}")
    klayout = shutil.which("klayout")
    if not klayout:
        stop("no klayout on PATH")

    out = Path(arguments.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    deck = out / "deck"
    deck.mkdir()
    shutil.copy(decks / "sg13g2_tech_default.json", deck)
    text = (decks / "antenna.drc").read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            stop(f"the kit's antenna deck holds {old.strip()[:60]!r} {text.count(old)} times, not once")
        text = text.replace(old, new)
    (deck / "antenna.drc").write_text(text)
    print(f"ANTENNA NOTE deck {decks / 'antenna.drc'} copied to {deck} with a diode flag for each layer's step")

    report = out / "antenna.lyrdb"
    log = out / "antenna.log"
    command = [klayout, "-b", "-r", str(deck / "antenna.drc"),
               "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"log={log}",
               "-rd", f"threads={arguments.threads}", "-rd", "run_mode=deep",
               "-rd", f"drc_json={rules}"]
    with open(out / "klayout.txt", "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop(f"klayout exited {result.returncode}; see {out / 'klayout.txt'}")
    if not report.is_file():
        stop(f"no report {report}")

    tree = ElementTree.parse(report)
    root = tree.getroot()
    found = {element.findtext("name") for element in root.iter("category")}
    missing = [name for name in CATEGORIES if name not in found]
    if missing:
        stop(f"report lacks {len(missing)} of the deck's {len(CATEGORIES)} categories: {' '.join(missing)}")
    counts = {name: 0 for name in CATEGORIES}
    items = root.find("items")
    for item in (items if items is not None else []):
        name = (item.findtext("category") or "").strip("'")
        if name not in counts:
            stop(f"marker in a category that the deck does not define: {name}")
        counts[name] += 1

    log_text = log.read_text() if log.is_file() else ""
    polygons = re.search(r"Total no\. of polygons in the design is (\d+)", log_text)
    if not polygons:
        stop(f"the deck's log {log} gives no polygon count")
    print(f"ANTENNA NOTE {gds.name} top {arguments.top}: {polygons.group(1)} polygons read")

    failed = 0
    for name in CATEGORIES:
        state = "FAIL" if counts[name] else "PASS"
        failed += bool(counts[name])
        print(f"ANTENNA {state} {name} {counts[name]} markers")
    print("ANTENNA FAILED" if failed else "ANTENNA PASSED")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
