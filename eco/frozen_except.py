#!/usr/bin/env python3
# ============================================================================
# frozen_except.py  The [frozen] exceptions of ECO 1 from its change lists
# ============================================================================
# Run as: frozen_except.py ECO_BACKEND_FOLDER TOML
# Writes the except list of the [frozen] table in TOML from the stage's lists
# of removed, moved and added cells: the swept release gates and the resized
# cells that legalization moved (placement), and the new flip-flops, which
# are new sinks of the clock trees (clock_tree).

import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
toml = Path(sys.argv[2])


def names(kind):
    path = folder / f"eco1_{kind}_cells.txt"
    return [line.split("\t")[0] for line in path.read_text().splitlines() if line.strip()]


removed = names("removed")
moved = names("moved")
flops = [line.split("\t")[0] for line in (folder / "eco1_added_cells.txt").read_text().splitlines()
         if "\tSDFH" in line or "\tDFF" in line]
entries = sorted(set(removed) | set(moved) | set(flops))


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


body = ",\n    ".join(quoted(name) for name in entries)
listing = f"except = [\n    {body},\n]"
text = toml.read_text()
# The list ends on a line of its own; names hold brackets.
text, count = re.subn(r"^except = \[\n.*?^\]$", lambda match: listing, text, count=1, flags=re.S | re.M)
if count != 1:
    sys.exit("frozen_except: no except list in the [frozen] table")
text = re.sub(r"# except: .*", f"# except: {len(removed)} removed, {len(moved)} moved and {len(flops)} new "
              "flip-flops, listed by eco/frozen_except.py", text, count=1)
toml.write_text(text)
print(f"frozen_except: {len(removed)} removed, {len(moved)} moved, {len(flops)} new flip-flops")
