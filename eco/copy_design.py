#!/usr/bin/env python3
# ============================================================================
# copy_design.py  Point a patched design.json at its own copy
# ============================================================================

import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
copied = ("rtl/", "model/", "tb/")
design_file = copy / "design.json"
design = json.loads(design_file.read_text())


def moved(path):
    if path.startswith(copied) or path in ("tb", "model", "rtl"):
        return str(copy / path)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]

for path in design["files"] + bench["files"] + [design["model"]]:
    if not Path(path).is_file():
        sys.exit(f"copy_design: {path} is missing from the copy")

design_file.write_text(json.dumps(design, indent=2) + "\n")
