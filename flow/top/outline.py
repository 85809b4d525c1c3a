"""Top outline from the synthesized netlist: the free rows (the core less the
tiles, the SRAMs and their halos) hold the top's own cells at the planned
utilization, with every flop counted as its mux-scan twin. The core is two
tile rows and the band high. The band is at least the SRAMs and their halos,
and taller where the planned aspect ratio needs it; the width follows."""

import argparse
import glob
import math
import os
import re

ROW_HEIGHT = 0.27
GRID = 0.432
MARGIN = 2.16
CHANNEL = 4.32
TILE_HALO_X = 2.16
HALO = 1.08
SRAM = (8.36, 33.6)
SRAM_COUNT = 18


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("tile_lef")
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--aspect", type=float, default=2.0, help="core width over height")
    parser.add_argument("--least-band", type=float, default=37.8, help="the SRAMs with their halos")
    arguments = parser.parse_args()

    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    sizes = cell_sizes(glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_*.lef")))
    tile_width, tile_height = cell_sizes([arguments.tile_lef])["vred_tile"]

    pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s*\($")
    area = 0.0
    count = 0
    with open(arguments.netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", match.group(1))
                width, height = sizes[master]
                area += width * height
                count += 1

    free = area / arguments.utilization
    array = 4 * tile_width + 3 * CHANNEL
    tile_rows = 2 * (tile_height + HALO) * (array + 2 * TILE_HALO_X)
    sram_rows = SRAM_COUNT * (SRAM[0] + 2 * HALO) * (SRAM[1] + 2 * HALO)
    core_area = free + tile_rows + sram_rows
    band = math.sqrt(core_area / arguments.aspect) - 2 * tile_height
    band = max(arguments.least_band, round(band / ROW_HEIGHT) * ROW_HEIGHT)
    height = 2 * tile_height + band
    width = math.ceil(core_area / height / GRID) * GRID
    die = (width + 2 * MARGIN, height + 2 * MARGIN)

    print(f"# {count} cells, {area:.1f} um2 with scan flops, {100 * area / free:.0f}% of {free:.0f} um2 of free rows;"
          f" tile {tile_width:.2f} x {tile_height:.2f}, band {band:.2f}, aspect {width / height:.2f}")
    print(f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}")
    print(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + width:.3f} {MARGIN + height:.3f}")


if __name__ == "__main__":
    main()
