#!/usr/bin/env python3
# ============================================================================
# sort_derates.py  Library-cell derates of an SDC in name order
# ============================================================================
# Run as: sort_derates.py IN.sdc OUT.sdc
# write_sdc gives the derates on library cells in the order of the cells in
# memory, which differs between machines. Each run of those lines is sorted
# by cell, then by early and late, so that one layout gives one file.

import re
import sys

pattern = re.compile(r"^set_timing_derate .*\[get_lib_cells \{(.*)\}\]$")
lines = open(sys.argv[1]).read().split("\n")
out = []
block = []
for line in lines + [None]:
    if line is not None and pattern.match(line):
        block.append(line)
        continue
    out.extend(sorted(block, key=lambda text: (pattern.match(text).group(1), text)))
    block = []
    if line is not None:
        out.append(line)
note = "# derates on library cells in name order, by scripts/sort_derates.py"
if note not in out:
    heading = 0
    while heading < len(out) and out[heading].startswith("#") and heading < 2:
        heading += 1
    out.insert(heading, note)
with open(sys.argv[2], "w") as sdc:
    sdc.write("\n".join(out))
