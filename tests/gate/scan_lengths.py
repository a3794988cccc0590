#!/usr/bin/env python3
# ============================================================================
# scan_lengths.py : expected chain lengths from the stitch reports
# ============================================================================

import re
import sys

REPORT_LINE = re.compile(r"chain\s+(\d+)\s+clock\s+(\S+)\s+(\d+) flip-flops\s+first\s+\S+\s+last\s+\S+\s*$")
CELL_LINE = re.compile(r"^\s*(sg13g2_\w+|tc_slice)\s+(\\?\S+)\s*\(")
SCAN_PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;")
FLIP_FLOP = re.compile(r"sg13g2_s?df\w*$")
SCAN_FLIP_FLOP = re.compile(r"sg13g2_sdf\w*$")


def fail(text):
    sys.exit(f"scan_lengths: {text}")


def read_report(path):
    lengths = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = REPORT_LINE.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unread line: {line.strip()}")
            chain = int(match.group(1))
            if chain in lengths:
                fail(f"{path}:{number}: chain {chain} given twice")
            lengths[chain] = int(match.group(3))
    if not lengths:
        fail(f"{path}: no chain")
    return lengths


def read_netlist(path):
    flops = 0
    plain = []
    slices = []
    width = None
    with open(path) as netlist:
        for line in netlist:
            port = SCAN_PORT.match(line)
            if port:
                width = int(port.group(1)) + 1
                continue
            cell = CELL_LINE.match(line)
            if not cell:
                continue
            master, name = cell.groups()
            if master == "tc_slice":
                slices.append(name)
            elif FLIP_FLOP.match(master):
                flops += 1
                if not SCAN_FLIP_FLOP.match(master):
                    plain.append(name)
    if width is None:
        fail(f"{path}: no scan_in port")
    if plain:
        fail(f"{path}: {len(plain)} flip-flops without scan, first {plain[0]}")
    return flops, slices, width


# Every flip-flop of a level must be on one of its chains.
def check_count(report, netlist, lengths, flops):
    if sum(lengths.values()) != flops:
        fail(f"{report} stitches {sum(lengths.values())} flip-flops, {netlist} has {flops}")


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

if len(sys.argv) not in (3, 5):
    sys.exit("usage: scan_lengths.py SLICE_REPORT SLICE_NETLIST [TOP_REPORT TOP_NETLIST]")

slice_report, slice_netlist = sys.argv[1:3]
slice_lengths = read_report(slice_report)
slice_flops, _, slice_width = read_netlist(slice_netlist)
check_count(slice_report, slice_netlist, slice_lengths, slice_flops)
if sorted(slice_lengths) != list(range(slice_width)):
    fail(f"{slice_report} has chains {sorted(slice_lengths)}, the slice has {slice_width} scan inputs")
expected = dict(slice_lengths)

# ----------------------------------------------------------------------------
# Top, with the slices' chains on their scan inputs
# ----------------------------------------------------------------------------

if len(sys.argv) == 5:
    top_report, top_netlist = sys.argv[3:5]
    top_lengths = read_report(top_report)
    top_flops, slices, top_width = read_netlist(top_netlist)
    check_count(top_report, top_netlist, top_lengths, top_flops)
    expected = dict(top_lengths)
    for name in slices:
        index = re.fullmatch(r"u_slice(\d+)", name)
        if not index:
            fail(f"{top_netlist}: slice instance {name} has no number")
        for chain, length in slice_lengths.items():
            top_chain = slice_width * int(index.group(1)) + chain
            if top_chain in expected:
                fail(f"top chain {top_chain} is both a hub chain and chain {chain} of {name}")
            expected[top_chain] = length
    if sorted(expected) != list(range(top_width)):
        fail(f"chains {sorted(expected)} against {top_width} scan inputs of the top")

print(" ".join(f"+length{chain}={expected[chain]}" for chain in sorted(expected)))
