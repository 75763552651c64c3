import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # cell layouts of the kit, handed to the DEF reader for each LEF macro's FOREIGN name
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 0
    lefdef.macro_layouts = libraries

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # every cell that the design places must have come with its drawn layout
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_leaf() and cell.is_empty()):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge: {len(empty)} placed cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge: {args.out}, {len(list(top.each_child_cell()))} cells placed in {args.top}")


if __name__ == "__main__":
    main()
