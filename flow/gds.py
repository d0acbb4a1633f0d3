"""GDS of a routed DEF: the wiring from the DEF, the standard cells from the kit's GDS."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cells")
    parser.add_argument("--empty", nargs="*", default=[], help="macros that have no GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.cells
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # A macro of the LEF that neither the kit's GDS nor the list of empty macros accounts for would
    # stand in the GDS as its LEF abstract: stop instead.
    macros = set()
    for name in args.lef:
        with open(name) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    drawn = set()
    for name in args.cells:
        cells = db.Layout()
        cells.read(name)
        drawn.update(cell.name for cell in cells.each_cell())
    missing = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in args.empty:
            cell.clear_shapes()
        elif cell.name in macros and cell.name not in drawn:
            missing.add(cell.name)
    if missing:
        sys.exit("gds: no GDS for " + ", ".join(sorted(missing)))

    # No time stamps, so that the same DEF gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: wrote {args.out} with {len(list(top.called_cells()))} cells under {args.top}")


if __name__ == "__main__":
    main()
