#!/usr/bin/env python3
# ============================================================================
# tie_reset.py : netlist copy with one flip-flop's reset tied off
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: tie_reset.py NETLIST COPY REGISTER")
netlist, copy, register = sys.argv[1:]

# The flip-flop is found by the register name that synthesis kept, with or
# without the escape and the cell suffix after it.
text = open(netlist).read()
cell = re.compile(r"^\s*sg13g2_\w+\s+\\?%s(?:\$\S*)?\s*\((.*?)\);" % re.escape(register), re.M | re.S)
found = list(cell.finditer(text))
if len(found) != 1:
    sys.exit(f"tie_reset: {len(found)} flip-flops named {register} in {netlist}, expected 1")

statement = found[0]
pins, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement.group(1))
if count != 1:
    sys.exit(f"tie_reset: {register} has {count} RESET_B pins in {netlist}, expected 1")

start, end = statement.span(1)
open(copy, "w").write(text[:start] + pins + text[end:])
print(f"tie_reset: RESET_B of {register} tied high in {copy}")
