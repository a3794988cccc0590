#!/usr/bin/env python3
# ============================================================================
# insertion_delay.py : clock insertion delay of both levels, flat
# ============================================================================

import argparse
import csv
import math
import sys
from pathlib import Path

CLOCK_FIELDS = ["level", "instance", "pin", "kind", "early_ns", "late_ns"]

failures = 0


def item(verdict, name, figure, text):
    global failures
    if verdict != "PASS":
        failures += 1
    print(f"INSERTION {verdict} {name} {figure} {text}")


def die(text):
    print(f"INSERTION FAIL input - {text}")
    sys.exit(1)


# A pin's latency is taken midway between early and late, so that the
# derates for variation do not count as delay.
def midway(row):
    return (float(row["early_ns"]) + float(row["late_ns"])) / 2.0


def judge(name, value, limit, where):
    verdict = "PASS" if value <= limit else "FAIL"
    item(verdict, name, f"{value:.3f}", f"ns, limit {limit} ns, at {where}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slice-limit", type=float, required=True)
    parser.add_argument("--top-limit", type=float, required=True)
    parser.add_argument("--flat-limit", type=float, required=True)
    arguments = parser.parse_args()

    for corner in arguments.corners:
        file = Path(arguments.dir) / f"clock_{arguments.mode}_{corner}.csv"
        if not file.is_file():
            die(f"no clock arrivals {file}")
        with open(file) as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != CLOCK_FIELDS:
                die(f"{file} has columns {reader.fieldnames}")
            rows = list(reader)

        # Every register and SRAM must be clocked.
        sinks = [row for row in rows if row["kind"] in ("register", "sram")]
        unclocked = [row["pin"] for row in sinks if math.isnan(float(row["early_ns"]))]
        item("PASS" if not unclocked else "FAIL", f"clocked/{corner}", len(unclocked),
             "register and SRAM clock pins without a clock arrival"
             + (f", first {unclocked[0]}" if unclocked else ""))
        sinks = [row for row in sinks if not math.isnan(float(row["early_ns"]))]
        if not sinks:
            die(f"{file} holds no clocked register")

        # Each slice's clock pin, at the first cell inside it; a diode on
        # the pin has no arrival of its own.
        pins = {}
        for row in rows:
            if row["kind"] == "slice_clock" and not math.isnan(float(row["early_ns"])):
                pins[row["level"]] = min(pins.get(row["level"], math.inf), midway(row))
        if len(pins) != 4:
            die(f"{file} gives the clock pins of {len(pins)} slices, 4 expected")

        slice_worst = (-math.inf, "")
        for slice_name, arrival in sorted(pins.items()):
            own = [row for row in sinks if row["level"] == slice_name]
            if not own:
                die(f"no clocked register in {slice_name}")
            latest = max(own, key=midway)
            delay = midway(latest) - arrival
            print(f"INSERTION NOTE {corner} {slice_name}: clock pin {arrival:.3f} ns, "
                  f"registers and SRAMs {min(map(midway, own)) - arrival:.3f} to {delay:.3f} ns behind it")
            if delay > slice_worst[0]:
                slice_worst = (delay, latest["pin"])

        top_slice = max(pins, key=pins.get)
        latest = max(sinks, key=midway)
        judge(f"slice/{corner}", slice_worst[0], arguments.slice_limit, slice_worst[1])
        judge(f"top/{corner}", pins[top_slice], arguments.top_limit, f"{top_slice}/clk")
        judge(f"flat/{corner}", midway(latest), arguments.flat_limit, latest["pin"])

    print("INSERTION FAILED" if failures else "INSERTION PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
