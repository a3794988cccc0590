#!/usr/bin/env python3
# ============================================================================
# remove_reset.py : RTL copy with one register's reset taken out
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: remove_reset.py SOURCE REGISTER COPY")
source, register, copy = sys.argv[1:]

lines = open(source).read().splitlines(keepends=True)
reset_value = re.compile(r"^\s*%s\s*<=\s*('[01]|\d*'[bdh][0-9a-fA-F_]+)\s*;" % re.escape(register))
found = [index for index, line in enumerate(lines) if reset_value.match(line)]

# Exactly one constant load of the register, its reset, must be found.
if len(found) != 1:
    sys.exit(f"remove_reset: {len(found)} constant loads of {register} in {source}, expected 1")

print(f"remove_reset: {source}:{found[0] + 1}: {lines[found[0]].strip()} taken out, in {copy}")
del lines[found[0]]
open(copy, "w").writelines(lines)
