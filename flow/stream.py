"""Stream a routed DEF to GDS, with the cells' and partitions' layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and partitions")
    parser.add_argument("--black-box", default="", help="pattern of macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The reader takes relative LEF paths from the DEF's folder, and makes an empty stand-in
    # for a macro that it doesn't find, which mirrors about the wrong line. Paths go in whole.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # The DEF reader draws each cell from its LEF. Those drawings give way to the real layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # A partition's layout holds the cells too: each read overwrites a cell of the same
    # name, so none is drawn twice.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, gds_options)

    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    errors = 0
    black_box = re.compile(args.black_box) if args.black_box else None
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index():
            continue
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"stream: {cell.name} is a black box")
            else:
                print(f"stream: error: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"stream: error: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors")

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    # No time stamps, so that the same layout streams to the same bytes: the partitions'
    # sign-off runs judge their GDS by its content, and the top's runs look for them.
    save_options.gds2_write_timestamps = False
    result.write(args.out, save_options)
    print(f"stream: wrote {args.out}")


if __name__ == "__main__":
    main()
