# ============================================================================
# check_stack_gds.py  No GDS shape on M8, M9, V7 or V8
# ============================================================================
#
# $PYTHON_EXE scripts/check_stack_gds.py LAYOUT.gds
# Prints STACK PASS or STACK FAIL and exits 1 on a failure.

import sys

import klayout.db as db

# GDS layer numbers of the kit's layer map, all datatypes
REMOVED = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}


def main():
    if len(sys.argv) != 2:
        print("usage: check_stack_gds.py LAYOUT.gds")
        return 2
    path = sys.argv[1]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"STACK FAIL: {path} could not be read ({error})")
        return 1
    if layout.cells() == 0:
        print(f"STACK FAIL: {path} holds no cell")
        return 1

    findings = []
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in REMOVED:
            continue
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        total += count
        if count:
            findings.append(f"{count} shapes on {info.layer}/{info.datatype} ({REMOVED[info.layer]})")

    print(f"{path}: {layout.cells()} cells, top {', '.join(c.name for c in layout.top_cells())}")
    if findings:
        for finding in findings:
            print(f"  {finding}")
        print(f"STACK FAIL: {total} shapes on M8, M9, V7, V8 or V9 in {path}")
        return 1
    print(f"STACK PASS: no shape on M8, M9, V7, V8 or V9 in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
