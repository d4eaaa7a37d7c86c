# ============================================================================
# gds.py  Stream the final DEF and the kit's cells to GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology of the derived stack")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cells")
    parser.add_argument("--black-box", default="", help="cells that the kit ships as LEF only")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with its LEF views, in the layer map of the derived technology
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: {args.def_file} holds no cell {args.top}")
        return 1

    # The cells' LEF shapes give way to their layout. Vias stay as the DEF
    # made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.cells:
        layout.read(path)

    # Only the design's tree goes out, so cells of the libraries that the
    # design doesn't use are left behind.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    # The fakeram macros come with LEF views only. They stay as empty cells
    # of their own name, as the kit's flow streams them.
    errors = 0
    black_box = re.compile(args.black_box) if args.black_box else None
    for cell in output.each_cell():
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"gds: {cell.name} is a black box without layout")
            else:
                print(f"gds: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed in {args.top}")
            errors += 1

    # A layer outside the technology's map would reach the GDS without a
    # number.
    for index in output.layer_indexes():
        info = output.get_info(index)
        if info.layer < 0:
            count = sum(cell.shapes(index).size() for cell in output.each_cell())
            print(f"gds: {count} shapes on the unmapped layer {info.name} are left out")
            output.delete_layer(index)

    if errors:
        print(f"gds: {errors} errors, no GDS written")
        return 1
    output.write(args.out)
    print(f"gds: wrote {args.out} with {output.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
