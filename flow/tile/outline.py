import argparse
import glob
import math
import os
import re

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
# the top places tiles on a grid common to sites and M4/M5 tracks
DIE_WIDTH_STEP = 0.432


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


def netlist_masters(netlist, sizes):
    pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s*\($")
    masters = []
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--utilization", type=float, default=0.60)
    parser.add_argument("--aspect", type=float, default=1.0, help="height over width")
    parser.add_argument("--margin", type=float, default=1.08)
    arguments = parser.parse_args()

    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    sizes = cell_sizes(glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_*.lef")))
    area = 0.0
    masters = netlist_masters(arguments.netlist, sizes)
    # every flop is counted as the mux-scan flop that replaces it after the floorplan
    for master in masters:
        scan = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        width, height = sizes[scan]
        area += width * height

    core_area = area / arguments.utilization
    margin = math.ceil(arguments.margin / ROW_HEIGHT) * ROW_HEIGHT
    width = math.sqrt(core_area / arguments.aspect)
    die_width = math.ceil((width + 2 * margin) / DIE_WIDTH_STEP) * DIE_WIDTH_STEP
    sites = round((die_width - 2 * margin) / SITE_WIDTH)
    rows = math.ceil(core_area / (sites * SITE_WIDTH) / ROW_HEIGHT / 2) * 2
    core_width = sites * SITE_WIDTH
    core_height = rows * ROW_HEIGHT
    die = (core_width + 2 * margin, core_height + 2 * margin)

    print(f"# {len(masters)} cells, {area:.1f} um2 with scan flops, "
          f"{100 * area / (core_width * core_height):.1f}% of a {core_width:.3f} x {core_height:.3f} um core")
    print(f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}")
    print(f"export CORE_AREA = {margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}")


if __name__ == "__main__":
    main()
