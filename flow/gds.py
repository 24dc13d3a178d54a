import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEF
    # files are named here in full; vias go missing without the tech LEF.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # Cells keep only their name from LEF; their layout comes from the GDS
    # files. Vias that the DEF reader builds stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"GDS: {cell.name} stays an empty cell")
            else:
                print(f"GDS: no layout for {cell.name}")
                errors += 1
    for cell in merged.top_cells():
        if cell.name != args.top:
            print(f"GDS: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"GDS: {errors} faults")

    # No timestamps, so that the same layout gives the same bytes and a
    # rebuild leaves the stamps of the stages after it unchanged.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.output, options)
    print(f"GDS: wrote {args.output} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
