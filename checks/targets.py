import argparse
import math
import re
import sys

NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
HALO_UM = 1.08
END_HALO_UM = 2.16
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


class Figures:
    def __init__(self):
        self.missed = []

    def report(self, passed, text):
        print(("ok    " if passed else "MISS  ") + text)
        if not passed:
            self.missed.append(text)


def clean(name):
    return name.replace("\\", "")


def read_sizes(paths):
    sizes = {}
    master = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    layout = {"components": {}, "rows": []}
    statement = ""
    section = None
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = [value / layout["units"] for value in numbers[:4]]
                elif line.startswith("ROW "):
                    words = line.split()
                    layout["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              statement, re.S)
            if match:
                units = layout["units"]
                layout["components"][clean(match.group(1))] = (
                    match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
            elif statement.strip().startswith("-"):
                words = statement.split()
                layout["components"][clean(words[1])] = (words[2], None, None, None)
            statement = ""
    if "die" not in layout or not layout["rows"] or not layout["components"]:
        sys.exit(f"{path}: no die, rows or components")
    return layout


def synthesized_masters(path):
    masters = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\(", line)
            if match:
                masters[clean(match.group(2))] = match.group(1)
    if not masters:
        sys.exit(f"{path}: no cells")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, and at the top the tile's and the SRAM's")
    parser.add_argument("--synthesized", required=True, help="the synthesized netlist, for the starting utilization")
    parser.add_argument("--sites", required=True, help="the slice placement's sites")
    parser.add_argument("--slvt-share", type=float, default=28.0, help="most SLVT cells, percent by count")
    parser.add_argument("--utilization", type=float, required=True, help="starting utilization, percent")
    parser.add_argument("--utilization-tolerance", type=float, default=4.0, help="points either side")
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel between tiles, um")
    parser.add_argument("--aspect", type=float, nargs=2, default=[1.8, 2.2], help="core width over height")
    parser.add_argument("--slice-distance", type=float, default=1.0, help="um from the site")
    parser.add_argument("--slice-share", type=float, default=95.0, help="percent of slice registers")
    parser.add_argument("--tile", default="vred_tile")
    parser.add_argument("--sram", default="fakeregfile_128x64")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    layout = read_def(arguments.def_path)
    figures = Figures()
    components = layout["components"]
    units = layout["units"]
    rows = layout["rows"]
    core_x0 = min(row[0] for row in rows) / units
    core_y0 = min(row[1] for row in rows) / units
    core_x1 = max(row[0] + row[2] * row[3] for row in rows) / units
    row_height = min(sizes[master][1] for master, *_ in components.values()
                     if master in sizes and "_ASAP7_75t_" in master)
    core_y1 = max(row[1] for row in rows) / units + row_height

    # cells by threshold voltage
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        sys.exit(f"masters without a LEF: {unknown[:5]}")
    macros = {arguments.tile, arguments.sram}
    logic = [(name, master) for name, (master, *_) in components.items()
             if master not in macros and not master.startswith(NOT_LOGIC)]
    area = {name: sizes[master][0] * sizes[master][1] for name, master in logic}
    slvt = [name for name, master in logic if master.endswith("_ASAP7_75t_SL")]
    count_share = 100 * len(slvt) / len(logic)
    area_share = 100 * sum(area[name] for name in slvt) / sum(area.values())
    figures.report(count_share <= arguments.slvt_share,
                   f"SLVT {len(slvt)} of {len(logic)} standard cells, {count_share:.1f}% by count "
                   f"(at most {arguments.slvt_share:.0f}%), {area_share:.1f}% by area")

    # utilization against the starting figure
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    if arguments.level == "tile":
        free_area = core_area
        where = f"of the {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um core"
    else:
        tiles = sorted((x, y) for master, x, y, _ in components.values() if master == arguments.tile)
        srams = [(x, y) for master, x, y, _ in components.values() if master == arguments.sram]
        if len(tiles) != 8 or len(srams) != 18 or any(x is None for x, _ in tiles + srams):
            sys.exit(f"found {len(tiles)} tiles and {len(srams)} SRAMs placed, expected 8 and 18")
        tile_width, tile_height = sizes[arguments.tile]
        sram_width, sram_height = sizes[arguments.sram]
        span = max(x for x, _ in tiles) + tile_width - min(x for x, _ in tiles)
        tile_rows = 2 * (tile_height + HALO_UM) * (span + 2 * END_HALO_UM)
        sram_blocks = len(srams) * (sram_width + 2 * HALO_UM) * (sram_height + 2 * HALO_UM)
        free_area = core_area - tile_rows - sram_blocks
        where = (f"of {free_area:.0f} um2 free ({core_area:.0f} um2 of core less {tile_rows:.0f} of tile rows "
                 f"and {sram_blocks:.0f} of SRAMs, with halos)")
    synthesized = synthesized_masters(arguments.synthesized)
    starting_area = 0.0
    for name, master in synthesized.items():
        base, _, flavor = master.partition("_ASAP7_75t_")
        master = f"{SCAN_TWIN.get(base, base)}_ASAP7_75t_{flavor}"
        if master in sizes and not master.startswith(NOT_LOGIC):
            starting_area += sizes[master][0] * sizes[master][1]
    starting = 100 * starting_area / free_area
    routed = 100 * sum(area.values()) / free_area
    figures.report(abs(starting - arguments.utilization) <= arguments.utilization_tolerance,
                   f"utilization {starting:.1f}% by the synthesized cells with scan flops, {routed:.1f}% by all cells "
                   f"in the layout, {where}, "
                   f"starting figure {arguments.utilization:.0f}% +-{arguments.utilization_tolerance:.0f}")

    # channels and outline of the top
    if arguments.level == "top":
        for row_name, in_row in (("south", lambda y: y < (core_y0 + core_y1) / 2),
                                 ("north", lambda y: y >= (core_y0 + core_y1) / 2)):
            row = sorted(x for x, y in tiles if in_row(y))
            if len(row) != 4:
                sys.exit(f"{len(row)} tiles in the {row_name} row, expected 4")
            channels = [row[k + 1] - row[k] - tile_width for k in range(3)]
            figures.report(all(0 < channel <= arguments.channel for channel in channels),
                           f"channels between the {row_name} row's tiles: "
                           + ", ".join(f"{channel:.2f}" for channel in channels)
                           + f" um (at most {arguments.channel:g})")
        aspect = (core_x1 - core_x0) / (core_y1 - core_y0)
        die_x0, die_y0, die_x1, die_y1 = layout["die"]
        figures.report(arguments.aspect[0] <= aspect <= arguments.aspect[1],
                       f"outline: core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, aspect {aspect:.2f} "
                       f"({arguments.aspect[0]} to {arguments.aspect[1]}), die {die_x1 - die_x0:.2f} x "
                       f"{die_y1 - die_y0:.2f} um")

    # slice registers on their sites
    sites = []
    with open(arguments.sites) as table:
        for line in table.read().splitlines()[1:]:
            name, x, y = line.split("\t")
            sites.append((clean(name), float(x), float(y)))
    if not sites:
        sys.exit(f"{arguments.sites}: no sites")
    missing = [name for name, _, _ in sites if name not in components or components[name][1] is None]
    distances = sorted(math.hypot(components[name][1] - x, components[name][2] - y)
                       for name, x, y in sites if name not in missing)
    near = sum(1 for distance in distances if distance <= arguments.slice_distance)
    share = 100 * near / len(sites)
    figures.report(share >= arguments.slice_share,
                   f"slice registers within {arguments.slice_distance:g} um of their sites: {near} of {len(sites)} "
                   f"({share:.1f}%, at least {arguments.slice_share:.0f}%), {len(missing)} missing, "
                   f"farthest {distances[-1] if distances else 0:.2f} um")

    sys.exit(1 if figures.missed else 0)


if __name__ == "__main__":
    main()
