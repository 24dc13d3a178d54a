import argparse
import sys

import klayout.db as db


# A small layout of its own: a row of the kit's cells, taken from its cell
# GDS at run time, with a wire on M2, a V1 cut and, if asked, a placement
# blockage on 31/0 as the GDS merge writes one.
CELLS = ["INVx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_L"]


def make_source(arguments):
    kit = db.Layout()
    kit.read(arguments.cells)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell(arguments.top)
    # Each cell is placed twice, so that a copy in which one instance takes
    # an altered master still uses the original.
    x = 0
    for name in CELLS + CELLS:
        master = kit.cell(name)
        if master is None:
            sys.exit(f"{arguments.cells} has no cell {name}")
        cell = layout.cell(name)
        if cell is None:
            cell = layout.create_cell(name)
            cell.copy_tree(master)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
        x += master.bbox().width() + round(0.216 / layout.dbu)

    def box(x1, y1, x2, y2):
        return db.Box(*(round(value / layout.dbu) for value in (x1, y1, x2, y2)))
    top.shapes(layout.layer(20, 0)).insert(box(0.0, 0.252, x * layout.dbu, 0.270))
    top.shapes(layout.layer(21, 0)).insert(box(0.243, 0.243, 0.261, 0.279))
    if arguments.blockage:
        top.shapes(layout.layer(31, 0)).insert(box(0.0, 0.0, 1.0, 1.0))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", help="a GDS to copy")
    parser.add_argument("--cells", help="the kit's cell GDS, to make a small layout in place of --input")
    parser.add_argument("--top", default="layer_case", help="top cell of the small layout")
    parser.add_argument("--blockage", action="store_true", help="give the small layout a shape on 31/0")
    parser.add_argument("--output", required=True)
    parser.add_argument("--layer", help="layer/datatype of the shape to move, or none for a plain copy")
    parser.add_argument("--shift", type=float, default=0.1, help="distance in um")
    arguments = parser.parse_args()

    if bool(arguments.input) == bool(arguments.cells):
        sys.exit("give either --input or --cells")
    if arguments.cells:
        layout = make_source(arguments)
    else:
        layout = db.Layout()
        layout.read(arguments.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{arguments.input} has {len(tops)} top cells")
    top = tops[0]

    if arguments.layer:
        number, datatype = (int(field) for field in arguments.layer.split("/"))
        layer = layout.find_layer(number, datatype)
        if layer is None:
            sys.exit(f"{arguments.input} has no layer {arguments.layer}")

        # One placed cell gets a copy of its master with one shape moved, so
        # that exactly one shape of the layout differs. Routing layers have
        # no shapes in the cells, so a wire of the top is moved instead.
        shift = db.Trans(round(arguments.shift / layout.dbu), 0)
        for instance in top.each_inst():
            master = instance.cell
            if instance.is_regular_array() or master.name.startswith("VIA") or master.shapes(layer).is_empty():
                continue
            variant = layout.cell(layout.add_cell(f"{master.name}_ALTERED"))
            variant.copy_shapes(master)
            variant.copy_instances(master)
            shape = next(iter(variant.shapes(layer).each()))
            before = str(shape)
            shape.transform(shift)
            instance.cell_index = variant.cell_index()
            location = instance.dcplx_trans.disp
            print(f"moved {before} on {arguments.layer} of {master.name} by {arguments.shift} um "
                  f"in the instance at ({location.x:.3f}, {location.y:.3f})")
            break
        else:
            if top.shapes(layer).is_empty():
                sys.exit(f"{top.name} has no shape on {arguments.layer}, in itself or a placed cell")
            shape = next(iter(top.shapes(layer).each()))
            before = str(shape)
            shape.transform(shift)
            print(f"moved {before} on {arguments.layer} of {top.name} by {arguments.shift} um")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
