"""Stream a routed DEF to GDS with the layouts of its cells merged in."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="",
                        help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # The technology gives the layer map and the reader settings. Its LEF
    # list counts from the DEF's folder, so it is replaced by full paths:
    # a LEF that isn't found costs the vias with no more than a warning.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds merge: {arguments.def_file} has no cell {arguments.top}")

    # The reader draws each cell as its LEF abstract. The abstracts are
    # emptied, vias kept, and the real layouts are read over them by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    # Only what the top cell uses is kept.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds merge: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    merged.write(arguments.output)
    print(f"gds merge: wrote {arguments.output}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
