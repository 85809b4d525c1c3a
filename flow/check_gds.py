import argparse
import collections
import re
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    children = collections.Counter(instance.cell.name for instance in cell.each_inst())
    return shapes, children


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", help="name of a hardened block merged into the GDS")
    parser.add_argument("--block-gds", help="the block's own GDS")
    parser.add_argument("--netlist", help="netlist whose instances of the block the GDS must place")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    args = parser.parse_args()

    misses = []
    layout = read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        misses.append(f"top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL: no cell {args.top} in {args.gds}")
    print(f"{args.gds}: top cell {args.top}, {layout.cells()} cells, "
          f"{top.dbbox().width():.3f} by {top.dbbox().height():.3f} um")

    # cells without any shape, counted down the hierarchy
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in layout.each_cell():
        if not cell.bbox().empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"cell {cell.name} is empty, as allowed")
        else:
            misses.append(f"cell {cell.name} has no layout")

    # the merged block against its own GDS
    if args.block:
        block = layout.cell(args.block)
        if block is None:
            misses.append(f"no cell {args.block}")
        else:
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == args.block)
            print(f"{placed} placements of {args.block}")
            if args.netlist:
                with open(args.netlist) as netlist:
                    expected = len(re.findall(rf"^\s*{re.escape(args.block)}\s+\S+\s*\(", netlist.read(), re.M))
                if placed != expected:
                    misses.append(f"{placed} placements of {args.block}, the netlist has {expected}")
            own = read(args.block_gds)
            own_cell = own.cell(args.block)
            if own_cell is None:
                sys.exit(f"FAIL: no cell {args.block} in {args.block_gds}")
            merged_shapes, merged_children = contents(layout, block)
            own_shapes, own_children = contents(own, own_cell)
            print(f"{args.block} in the merged GDS: {sum(merged_shapes.values())} shapes on "
                  f"{len(merged_shapes)} layers, {sum(merged_children.values())} instances of "
                  f"{len(merged_children)} cells, outline {block.dbbox()}")
            print(f"{args.block} in its own GDS: {sum(own_shapes.values())} shapes on "
                  f"{len(own_shapes)} layers, {sum(own_children.values())} instances of "
                  f"{len(own_children)} cells, outline {own_cell.dbbox()}")
            if merged_shapes != own_shapes:
                misses.append(f"{args.block}'s shapes differ from its own GDS")
            if merged_children != own_children:
                misses.append(f"{args.block}'s instances differ from its own GDS")
            if block.dbbox() != own_cell.dbbox():
                misses.append(f"{args.block}'s outline differs from its own GDS")

    for miss in misses:
        print(f"FAIL: {miss}")
    if misses:
        sys.exit(1)
    print("GDS check passed")


if __name__ == "__main__":
    main()
