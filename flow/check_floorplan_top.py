"""Holds the placed top and the flow's settings to the floorplan and scan
targets. Exits 1 on any miss, and on anything it cannot read."""

import argparse
import re
import sys

from check_floorplan import Misses, clean, def_statements, read_def, read_lef, read_settings

TARGET_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.04
ASPECT_RANGE = (1.8, 2.2)
MAX_CHANNEL_UM = 10.0
CORRIDOR_UM = 50.0
HALO_UM = 1.0
TOP_LAYER = "M7"
SUPPLY_LAYERS = {"M1", "M2", "M4", "M5", "M8", "M9"}
CORE_CHAINS = range(32, 39)
APB_CHAIN = 39
PASS_THROUGH = ("BUF", "INV", "HB")
PIN_SIDES = [
    (r"^op_", "west"),
    (r"^(seed_|res_|apb_)", "east"),
    (r"^ld_in_", "south"),
    (r"^ld_out_", "north"),
    (r"^(clk_core|rst_core_n|scan_en|scan_mode)$", "west"),
    (r"^(pclk|rst_apb_n)$", "east"),
]
TOLERANCE = 0.1
SLICE_DISTANCE_UM = 1.0
SLICE_SHARE = 0.95


def read_macro_sizes(paths):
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


def read_orientations(path, units):
    placed = {}
    for statement in def_statements(path, "COMPONENTS"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement)
        if match:
            placed[clean(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                             int(match.group(4)) / units, match.group(5))
    return placed


def read_supply_layers(path):
    """Layers of the supply wires, leaving out vias and the grid's fill patches in via stacks."""
    layers = set()
    for statement in def_statements(path, "SPECIALNETS"):
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+(\S+))?", statement):
            if shape != "DRCFILL" and int(width) > 0:
                layers.add(layer)
    return layers


def read_rows(path, units):
    area = 0.0
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY 1 STEP (\d+)", line)
            if match:
                area += int(match.group(1)) * int(match.group(2)) / units * 0.27
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the tile and the SRAM")
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, whose cells the utilization counts")
    parser.add_argument("--sites", required=True, help="the slice placement's sites")
    arguments = parser.parse_args()

    synthesized = set()
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = re.match(r"^\s*\S+\s+\\?(\S+)\s*\($", line)
            if match:
                synthesized.add(match.group(1))
    if not synthesized:
        sys.exit(f"{arguments.netlist}: no cells")

    cells = read_lef(arguments.lef_folder)
    macros = read_macro_sizes(arguments.lef)
    if "vred_tile" not in macros or "fakeregfile_128x64" not in macros:
        sys.exit(f"the LEFs {arguments.lef} lack vred_tile or fakeregfile_128x64")
    layout = read_def(arguments.def_path)
    with open(arguments.def_path) as def_file:
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_file.read(200000)).group(1))
    placed = read_orientations(arguments.def_path, units)
    settings = read_settings(arguments.config)
    settings.update(read_settings(arguments.outline))
    misses = Misses()
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    if len(core) != 4:
        sys.exit(f"{arguments.outline}: no CORE_AREA")
    core_x0, core_y0, core_x1, core_y1 = core

    # routing layers and grid
    misses.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, planned {TOP_LAYER}")
    supply_layers = read_supply_layers(arguments.def_path)
    extra = sorted(supply_layers - SUPPLY_LAYERS)
    misses.check(not extra, f"supply wires only on {sorted(SUPPLY_LAYERS)} (also on: {extra or 'none'})")
    misses.check({"M8", "M9"} <= supply_layers, "supply mesh on M8 and M9")

    # outline
    die = [float(value) for value in settings.get("DIE_AREA", "").split()]
    misses.check(len(die) == 4 and all(abs(a - b) < 0.01 for a, b in zip(die, layout["die"])),
                 f"die {layout['die']} as in the outline {die}")
    aspect = (core_x1 - core_x0) / (core_y1 - core_y0)
    misses.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, aspect {aspect:.2f}, "
                 f"planned {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")

    # tiles
    tiles = {}
    lane_rams = {}
    park_rams = {}
    for name, (master, x, y, orient) in placed.items():
        tile = re.fullmatch(r"u_tile([0-7])", name)
        lane = re.match(r"u_lane_ram(\d+)\W", name)
        park = re.match(r"u_park_ram_([ab])\W", name)
        if master == "vred_tile" and tile:
            tiles[int(tile.group(1))] = (x, y, orient)
        elif master == "fakeregfile_128x64" and lane:
            lane_rams[int(lane.group(1))] = (x, y, orient)
        elif master == "fakeregfile_128x64" and park:
            park_rams[park.group(1)] = (x, y, orient)
    if len(tiles) != 8 or len(lane_rams) != 16 or len(park_rams) != 2:
        sys.exit(f"found {len(tiles)} tiles, {len(lane_rams)} lane SRAMs, {len(park_rams)} park SRAMs placed")
    tile_width, tile_height = macros["vred_tile"]
    ram_width, ram_height = macros["fakeregfile_128x64"]
    for k in range(4):
        x, y, orient = tiles[k]
        misses.check(orient == "N" and abs(y - core_y0) < TOLERANCE,
                     f"u_tile{k} upright in the south row ({orient} at y {y:.2f})")
        north = 7 - k
        x_north, y_north, orient_north = tiles[north]
        misses.check(orient_north == "S" and abs(y_north + tile_height - core_y1) < TOLERANCE,
                     f"u_tile{north} turned in the north row ({orient_north} at y {y_north:.2f})")
        misses.check(abs(x - x_north) < TOLERANCE, f"u_tile{k} and u_tile{north} share a column")
    columns = [tiles[k][0] for k in range(4)]
    for column in range(3):
        channel = columns[column + 1] - columns[column] - tile_width
        misses.check(0 < channel <= MAX_CHANNEL_UM,
                     f"channel east of column {column}: {channel:.2f} um (at most {MAX_CHANNEL_UM})")
    band_y0 = core_y0 + tile_height
    band_y1 = core_y1 - tile_height

    # srams
    def in_band(entry):
        return entry[1] >= band_y0 - TOLERANCE and entry[1] + ram_height <= band_y1 + TOLERANCE

    for lane, entry in sorted(lane_rams.items()):
        tile = lane // 2
        column = tile if tile < 4 else 7 - tile
        x0 = columns[column]
        inside = x0 - TOLERANCE <= entry[0] and entry[0] + ram_width <= x0 + tile_width + TOLERANCE
        misses.check(in_band(entry) and inside and entry[2] in ("N", "FN"),
                     f"u_lane_ram{lane} upright in the band in column {column} ({entry[2]} at {entry[0]:.2f}, {entry[1]:.2f})")
    for tile in range(8):
        west, east = lane_rams[2 * tile], lane_rams[2 * tile + 1]
        facing = west[2] == "FN" and east[2] == "N" and east[0] - west[0] - ram_width > 5.0
        misses.check(facing, f"the SRAMs of u_tile{tile} face each other across its feeder")
    west_a, west_b = park_rams["a"], park_rams["b"]
    misses.check(all(in_band(entry) and entry[0] + ram_width <= columns[0] and entry[2] in ("N", "FN")
                     for entry in (west_a, west_b)) and abs(west_a[1] - west_b[1]) < TOLERANCE,
                 "park SRAMs side by side, upright, west of the tile columns")

    # keep-outs and utilization
    blocked = [(x, y, x + tile_width, y + tile_height) for x, y, _ in tiles.values()]
    blocked += [(x, y, x + ram_width, y + ram_height) for x, y, _ in list(lane_rams.values()) + list(park_rams.values())]
    channels = [(columns[c] + tile_width, core_y0, columns[c + 1], core_y1) for c in range(3)]
    cell_area = 0.0
    placed_area = 0.0
    intruders = []
    unplaced = []
    for name, (master, status, x, y) in layout["components"].items():
        if master in macros:
            continue
        if master not in cells:
            misses.check(False, f"{name}: master {master} not in the cell LEFs")
            continue
        if x is None:
            unplaced.append(name)
            continue
        width, height = cells[master]["size"]
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            placed_area += width * height
        if name in synthesized:
            cell_area += width * height
        for x0, y0, x1, y1 in blocked:
            if x < x1 + HALO_UM and x + width > x0 - HALO_UM and y < y1 + HALO_UM and y + height > y0 - HALO_UM:
                intruders.append(name)
        for x0, y0, x1, y1 in channels:
            if x < x1 and x + width > x0 and (y + height <= band_y0 or y >= band_y1):
                intruders.append(name)
    free_area = read_rows(arguments.def_path, units)
    utilization = cell_area / free_area if free_area else 0.0
    misses.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization by the synthesized cells {100 * utilization:.1f}% of {free_area:.0f} um2 of rows "
                 f"({100 * placed_area / free_area:.1f}% with the flow's buffers and ties), planned "
                 f"{100 * TARGET_UTILIZATION:.0f}% +-{100 * UTILIZATION_TOLERANCE:.0f}")
    misses.check(not unplaced, f"every cell placed ({len(unplaced)} unplaced)")
    misses.check(not intruders, f"no cell in a tile channel or within {HALO_UM} um of a macro "
                 f"({len(intruders)}, first {intruders[:3]})")

    # register slices
    sites = {}
    with open(arguments.sites) as table:
        for line in table.read().splitlines()[1:]:
            name, x, y = line.split("\t")
            sites[clean(name)] = (float(x), float(y))
    if not sites:
        sys.exit(f"{arguments.sites}: no sites")
    near = sum(1 for name, (x, y) in sites.items() if name in layout["components"]
               and layout["components"][name][2] is not None
               and abs(layout["components"][name][2] - x) <= SLICE_DISTANCE_UM
               and abs(layout["components"][name][3] - y) <= SLICE_DISTANCE_UM)
    misses.check(near >= SLICE_SHARE * len(sites),
                 f"{near} of {len(sites)} slice registers within {SLICE_DISTANCE_UM} um of their sites "
                 f"(at least {100 * SLICE_SHARE:.0f}%)")

    # pins
    spine = (columns[1] + tile_width + columns[2]) / 2
    edge_of = {"west": lambda x, y: abs(x - die_x0) < 0.5, "east": lambda x, y: abs(x - die_x1) < 0.5,
               "south": lambda x, y: abs(y - die_y0) < 0.5, "north": lambda x, y: abs(y - die_y1) < 0.5}
    wrong = []
    pins = {name: entry for name, entry in layout["pins"].items() if not entry[2]}
    for name, (layer, place, _) in sorted(pins.items()):
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place
        scan = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        if scan:
            chain = int(scan.group(2))
            tile = chain // 4
            side = "west" if chain in CORE_CHAINS else "east" if chain == APB_CHAIN else "south" if tile < 4 else "north"
        else:
            rule = next((rule for rule in PIN_SIDES if re.search(rule[0], name)), None)
            if rule is None:
                wrong.append(f"{name} has no planned side")
                continue
            side = rule[1]
        if not edge_of[side](x, y):
            wrong.append(f"{name} at ({x:.2f}, {y:.2f}), planned {side}")
        if name.startswith("ld_") and (abs(x - spine) > CORRIDOR_UM / 2 or layer != "M7"):
            wrong.append(f"{name} at x {x:.2f} on {layer}, outside the M7 corridor round the spine at {spine:.2f}")
        if name.startswith("ld_in_"):
            partner = pins.get(name.replace("ld_in_", "ld_out_"))
            if partner is None or partner[1] is None or abs(partner[1][0] - x) > 0.001:
                wrong.append(f"{name} not directly below its ld_out partner")
    misses.check(not wrong, f"pins on their planned edges ({len(wrong)} not: {wrong[:4]})")

    # scan chains
    nets = layout["nets"]
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            master = layout["components"].get(inst, (None,))[0]
            if master in cells and cells[master]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(16):
            if net is None:
                return None
            ports = [pin for owner, pin in nets[net] if owner == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if driver is None:
                return None
            master = layout["components"][driver[0]][0]
            if master.startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
                continue
            if not master.startswith(PASS_THROUGH):
                return None
            inputs = [pin for pin, way in cells[master]["pins"].items() if way == "INPUT"]
            net = net_of.get((driver[0], inputs[0])) if len(inputs) == 1 else None
        return None

    def reached(net):
        """The pins that a net reaches, through buffers and inverters."""
        found, waiting, visited = set(), [net], set()
        while waiting:
            net = waiting.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for inst, pin in nets.get(net, []):
                master = layout["components"].get(inst, ("",))[0]
                if inst != "PIN" and master.startswith(PASS_THROUGH) and cells[master]["pins"].get(pin) == "INPUT":
                    waiting += [net_of.get((inst, out)) for out, way in cells[master]["pins"].items() if way == "OUTPUT"]
                else:
                    found.add((inst, pin))
        return found

    flops = {name for name, entry in layout["components"].items() if entry[0].startswith("SDFH")}
    seen = set()
    for chain in list(CORE_CHAINS) + [APB_CHAIN]:
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        ends = False
        while net is not None and len(members) <= len(flops):
            sinks = reached(net)
            if ("PIN", f"scan_out[{chain}]") in sinks:
                ends = True
                break
            following = [inst for inst, pin in sinks if pin == "SI" and inst in flops and inst not in members]
            if len(following) != 1:
                break
            members.append(following[0])
            net = net_of.get((following[0], "QN"))
        clock = "pclk" if chain == APB_CHAIN else "clk_core"
        foreign = [name for name in members if clock_of(name) != clock]
        last = members[-1] if members else ""
        misses.check(bool(members) and ends and not foreign and not re.search(r"u_sync\w*\.meta", last),
                     f"chain {chain}: {len(members)} flops on {clock} from scan_in to scan_out "
                     f"({'ends' if ends else 'does not end'} at its port, {len(foreign)} on another clock)")
        seen.update(members)
    misses.check(seen == flops, f"every scan flop in one of the top's chains ({len(flops - seen)} left out)")
    for k in range(8):
        for j in range(4):
            chain = 4 * k + j
            into = (f"u_tile{k}", f"scan_in[{j}]") in reached(net_of.get(("PIN", f"scan_in[{chain}]")))
            out = ("PIN", f"scan_out[{chain}]") in reached(net_of.get((f"u_tile{k}", f"scan_out[{j}]")))
            if not (into and out):
                misses.check(False, f"chain {chain} does not run straight through u_tile{k} chain {j}")

    if misses.items:
        print(f"{len(misses.items)} floorplan or scan targets missed")
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
