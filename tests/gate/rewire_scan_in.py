#!/usr/bin/env python3
# ============================================================================
# rewire_scan_in.py : netlist copy with one scan input re-wired
# ============================================================================

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: rewire_scan_in.py NETLIST COPY FROM TO")
netlist, copy, source, target = sys.argv[1:]

# Every connection of the input port bit moves to the other bit, as if the
# chain's input wire had been joined to its neighbour's.
text = open(netlist).read()
reference = re.compile(r"(?<![\w.\\])scan_in\[%d\](?!\w)" % int(source))
copied, count = reference.subn(f"scan_in[{int(target)}]", text)

if count == 0:
    sys.exit(f"rewire_scan_in: nothing reads scan_in[{source}] in {netlist}")

open(copy, "w").write(copied)
print(f"rewire_scan_in: {count} connections of scan_in[{source}] moved to scan_in[{target}] in {copy}")
