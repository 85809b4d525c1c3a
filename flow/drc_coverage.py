#!/usr/bin/env python3
"""Which DRC windows of a layout the sign-off runs drew, and which none has.

Sign-off cuts the die into the fewest columns and rows of at most 10 um and checks a
draw of them in each run. Each run named here leaves its clips (window*.gds) in its
drc folder; a folder whose run has not finished still shows its draw, which is how a
seed is judged before its deck runs. A run may also be named by a list of its windows
that --save wrote, so that its folder need not be kept.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from drc_windows import drawn_windows  # noqa: E402


def macro_boxes(text, units, lefs):
    """placed boxes of the instances of every macro that the LEFs name"""
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S):
                sizes[name] = (float(width), float(height))
    boxes = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (int(x), int(y), int(x) + width * units, int(y) + height * units)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its die")
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--drc", nargs="+", required=True, help="drc folders of sign-off runs")
    parser.add_argument("--probe", nargs="*", default=[], help="drc folders of draws to judge against the runs")
    parser.add_argument("--list", action="store_true", help="list the windows that no run drew")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros, to tell windows inside them")
    parser.add_argument("--save", default=None, help="write the windows of the single --drc folder to this list")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    head = text[:20000]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
    limit = args.window_um * units
    columns = int(-(-(die[2] - die[0]) // limit))
    rows = int(-(-(die[3] - die[1]) // limit))
    size = ((die[2] - die[0]) / columns, (die[3] - die[1]) / rows, columns, rows)
    total = columns * rows
    print(f"die: {columns} x {rows} = {total} windows of {size[0] / units:.3f} x {size[1] / units:.3f} um")

    def draw(folder):
        if os.path.isfile(folder):
            with open(folder) as handle:
                return {tuple(int(v) for v in line.split()[1].split(",")) for line in handle if line.startswith("window ")}
        return set(drawn_windows([folder], size, units))

    if args.save:
        if len(args.drc) != 1:
            sys.exit("error: --save takes one --drc folder")
        drawn = draw(args.drc[0])
        with open(args.save, "w") as handle:
            handle.write(f"# windows drawn by {args.drc[0]}, written by flow/drc_coverage.py\n")
            for i, j in sorted(drawn):
                handle.write(f"window {i},{j}\n")

    covered = set()
    for folder in args.drc:
        drawn = draw(folder)
        new = drawn - covered
        covered |= drawn
        print(f"{folder}: {len(drawn)} windows, {len(new)} new, {len(covered)} of {total} in all")
    for folder in args.probe:
        drawn = draw(folder)
        print(f"probe {folder}: {len(drawn)} windows, {len(drawn - covered)} not yet drawn")
    missing = sorted((i, j) for i in range(columns) for j in range(rows) if (i, j) not in covered)
    print(f"drawn: {len(covered)} of {total}, not drawn: {len(missing)}")
    macros = macro_boxes(text, units, args.lef)
    inside = {}
    for i, j in missing:
        box = (die[0] + i * size[0], die[1] + j * size[1], die[0] + (i + 1) * size[0], die[1] + (j + 1) * size[1])
        share, name = 0.0, ""
        for instance, macro in macros.items():
            overlap = max(0, min(box[2], macro[2]) - max(box[0], macro[0])) * max(0, min(box[3], macro[3]) - max(box[1], macro[1]))
            share += overlap / ((box[2] - box[0]) * (box[3] - box[1]))
            if overlap and not name:
                name = instance
        inside[(i, j)] = (share, name)
    wholly = [window for window in missing if inside[window][0] > 0.999]
    print(f"not drawn and wholly inside macros: {len(wholly)}; with standard-cell area: {len(missing) - len(wholly)}")
    if args.list:
        for i, j in missing:
            share, name = inside[(i, j)]
            where = f"{share * 100:.0f}% inside macros ({name} and others)" if share else "no macro"
            print(f"window {i},{j} at ({i * size[0] / units:.3f}, {j * size[1] / units:.3f}) um: not drawn, {where}")


if __name__ == "__main__":
    main()
