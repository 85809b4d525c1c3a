#!/usr/bin/env python3
"""DRC windows that an ECO touches, and which of them sign-off's draws checked.

Sign-off cuts the die into the fewest columns and rows of at most 10 um (38 x 19 of
9.743 x 9.862 um on the top). The ECO's windows are those that hold a cell added,
removed or moved (fill included) or a wire of a net whose routing differs between the
start and the final DEF. A drawn window is placed by the median centre of its clip's
layers, read from the window*.gds files that a sign-off DRC run leaves in its folder.
"""

import argparse
import glob
import os
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells = {}
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text[start:end]):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x), int(y), orient)
    nets = {}
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    for block in text[start:end].split(";\n"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not match:
            continue
        routes = block[match.end():]
        routes = routes[routes.find("+ ROUTED"):] if "+ ROUTED" in routes else ""
        nets[match.group(1)] = re.sub(r"\s+", " ", routes).strip()
    return units, die, cells, nets


def route_points(routes):
    """every point of a net's wiring, with '*' resolved"""
    points = []
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", routes):
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            x = last[0] if x == "*" and last else x
            y = last[1] if y == "*" and last else y
            if x == "*" or y == "*":
                continue
            point = (int(x), int(y))
            if last is not None:
                points.append((last, point))
            else:
                points.append((point, point))
            last = point
    return points


def windows_of_box(x1, y1, x2, y2, size):
    width, height, columns, rows = size
    result = set()
    for i in range(int(min(x1, x2) // width), int(max(x1, x2) // width) + 1):
        for j in range(int(min(y1, y2) // height), int(max(y1, y2) // height) + 1):
            result.add((min(i, columns - 1), min(j, rows - 1)))
    return result


def drawn_windows(folders, size, units):
    """the windows that each sign-off DRC folder drew, from the median centre of each clip's layers"""
    import klayout.db as db
    drawn = {}
    for folder in folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            print(f"error: no window clips in {folder}", file=sys.stderr)
            sys.exit(1)
        for clip in clips:
            layout = db.Layout()
            layout.read(clip)
            top = layout.top_cell()
            xs = []
            ys = []
            for index in layout.layer_indexes():
                box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
                if box.empty():
                    continue
                xs.append((box.left + box.right) / 2)
                ys.append((box.bottom + box.top) / 2)
            if not xs:
                print(f"error: {clip} holds no shapes", file=sys.stderr)
                sys.exit(1)
            centre = (sorted(xs)[len(xs) // 2] * units, sorted(ys)[len(ys) // 2] * units)
            window = (int(centre[0] // size[0]), int(centre[1] // size[1]))
            drawn.setdefault(window, []).append(folder)
    return drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--drc", nargs="*", default=[], help="drc folders of sign-off runs")
    args = parser.parse_args()

    units, die, start_cells, start_nets = read_def(args.start)
    _, _, final_cells, final_nets = read_def(args.final)
    limit = args.window_um * units
    columns = int(-(-(die[2] - die[0]) // limit))
    rows = int(-(-(die[3] - die[1]) // limit))
    size = ((die[2] - die[0]) / columns, (die[3] - die[1]) / rows, columns, rows)
    cell_size = 2 * units  # a generous box around a cell's origin, wider than any gate here

    touched = {}
    for name in set(start_cells) | set(final_cells):
        before = start_cells.get(name)
        after = final_cells.get(name)
        if before == after:
            continue
        for place in (before, after):
            if place:
                for window in windows_of_box(place[1], place[2], place[1] + cell_size, place[2] + units, size):
                    touched.setdefault(window, set()).add(f"cell {name}")
    for name in set(start_nets) | set(final_nets):
        if start_nets.get(name) == final_nets.get(name):
            continue
        for routes in (start_nets.get(name, ""), final_nets.get(name, "")):
            for a, b in route_points(routes):
                for window in windows_of_box(a[0], a[1], b[0], b[1], size):
                    touched.setdefault(window, set()).add(f"net {name}")

    print(f"die: {columns} x {rows} windows of {size[0] / units:.3f} x {size[1] / units:.3f} um")
    print(f"windows the ECO touches: {len(touched)}")

    drawn = drawn_windows(args.drc, size, units) if args.drc else {}
    for window in sorted(touched):
        where = drawn.get(window)
        state = f"checked by {', '.join(sorted(set(where)))}" if where else "not checked"
        low = (window[0] * size[0] / units, window[1] * size[1] / units)
        print(f"window {window[0]},{window[1]} at ({low[0]:.3f}, {low[1]:.3f}) um: {state}; {len(touched[window])} items: "
              + ", ".join(sorted(touched[window])[:6]) + (" ..." if len(touched[window]) > 6 else ""))
    if args.drc:
        print(f"windows drawn: {len(drawn)}")
        unchecked = [window for window in touched if window not in drawn]
        print(f"checked: {len(touched) - len(unchecked)} of {len(touched)}")


if __name__ == "__main__":
    main()
