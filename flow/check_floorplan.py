import argparse
import glob
import os
import re
import sys

TARGET_UTILIZATION = 0.60
UTILIZATION_TOLERANCE = 0.04
TOP_LAYER = "M5"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CHAIN_COUNT = 4
CLOCK_PORT = "clk_core"
SLICE_DISTANCE_UM = 1.0
SLICE_SHARE = 0.95
CORNER_KEEPOUT_UM = 1.0
PIN_SIDES = [
    (r"^ring_in_", "west", "M4"),
    (r"^ring_out_", "east", "M4"),
    (r"^(feed_|inject_)", "north", "M5"),
    (r"^(clk_core|rst_core_n|scan_en|scan_in|scan_out)", "north", "M5"),
]
PASS_THROUGH = ("BUF", "INV", "HB")


class Misses:
    def __init__(self):
        self.items = []

    def check(self, passed, text):
        print(("ok    " if passed else "MISS  ") + text)
        if not passed:
            self.items.append(text)


def clean(name):
    return name.replace("\\", "")


def read_lef(folder):
    masters = {}
    master = None
    pin = None
    for path in glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")):
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is not None and words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif master is not None and words[0] == "PIN":
                    pin = words[1]
                elif master is not None and pin and words[0] == "DIRECTION":
                    master["pins"][pin] = words[1]
    if not masters:
        sys.exit(f"no cell LEF in {folder}")
    return masters


def def_statements(path, section):
    text = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith(section + " "):
                inside = True
                continue
            if inside and line.startswith("END " + section):
                break
            if inside:
                text.append(line)
    return " ".join(text).split(" ;")


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "signal_layers": set()}
    with open(path) as def_file:
        head = def_file.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", head).groups()]
    layout["die"] = die
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", head, re.M)
    if not rows:
        sys.exit(f"{path}: no rows")
    layout["core"] = (
        min(float(row[0]) for row in rows) / units,
        min(float(row[1]) for row in rows) / units,
        max(float(row[0]) + float(row[2]) * float(row[3]) for row in rows) / units,
        max(float(row[1]) for row in rows) / units + 0.27,
    )
    for statement in def_statements(path, "COMPONENTS"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            layout["components"][clean(match.group(1))] = (
                match.group(2), match.group(3), int(match.group(4)) / units, int(match.group(5)) / units)
        elif statement.strip().startswith("-"):
            layout["components"][clean(statement.split()[1])] = (statement.split()[2], "UNPLACED", None, None)
    for statement in def_statements(path, "PINS"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layout["pins"][clean(match.group(1))] = (
            layer.group(1) if layer else None,
            (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "USE POWER" in statement or "USE GROUND" in statement)
    for statement in def_statements(path, "NETS"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            connections = match.group(2).split(" + ")[0]
            layout["signal_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", match.group(2)))
            layout["nets"][clean(match.group(1))] = [
                (clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    for statement in def_statements(path, "SPECIALNETS"):
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return layout


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="the clock tree and hold buffers are in: utilization is shown, not judged")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef_folder)
    layout = read_def(arguments.def_path)
    settings = read_settings(arguments.config)
    misses = Misses()
    components = layout["components"]
    core_x0, core_y0, core_x1, core_y1 = layout["core"]
    die_x0, die_y0, die_x1, die_y1 = layout["die"]

    # routing layers
    top = LAYERS.index(TOP_LAYER)
    misses.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, planned {TOP_LAYER}")
    above = sorted(layer for layer in layout["special_layers"] if layer in LAYERS and LAYERS.index(layer) > top)
    misses.check(not above, f"supply grid within M1 to {TOP_LAYER} (above: {above or 'none'})")
    above = sorted(layer for layer in layout["signal_layers"] if layer in LAYERS and LAYERS.index(layer) > top)
    misses.check(not above, f"signal wiring within M1 to {TOP_LAYER} (above: {above or 'none'}, "
                 f"layers used: {sorted(layout['signal_layers']) or 'none yet'})")

    # utilization and keep-outs
    cell_area = 0.0
    outside = []
    unplaced = []
    for name, (master, status, x, y) in components.items():
        if master not in masters:
            misses.check(False, f"{name}: master {master} not in the cell LEFs")
            continue
        width, height = masters[master]["size"]
        if x is None:
            unplaced.append(name)
            continue
        if x < core_x0 - 1e-6 or y < core_y0 - 1e-6 or x + width > core_x1 + 1e-6 or y + height > core_y1 + 1e-6:
            outside.append(name)
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = cell_area / core_area
    misses.check(arguments.routed or abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"standard-cell utilization {100 * utilization:.1f}% of a {core_x1 - core_x0:.2f} x "
                 f"{core_y1 - core_y0:.2f} um core, planned {100 * TARGET_UTILIZATION:.0f}% "
                 f"+-{100 * UTILIZATION_TOLERANCE:.0f}")
    misses.check(not unplaced, f"every cell placed ({len(unplaced)} unplaced)")
    misses.check(not outside, f"no cell in the margin between core and die ({len(outside)} there, "
                 f"first {outside[:3]})")

    # pin sides and layers
    edge_of = {"west": lambda x, y: abs(x - die_x0) < 0.5, "east": lambda x, y: abs(x - die_x1) < 0.5,
               "north": lambda x, y: abs(y - die_y1) < 0.5}
    wrong = []
    for name, (layer, place, supply) in layout["pins"].items():
        if supply:
            continue
        rule = next((rule for rule in PIN_SIDES if re.search(rule[0], name)), None)
        if rule is None or place is None:
            wrong.append(f"{name} (no rule or unplaced)")
            continue
        x, y = place
        if not edge_of[rule[1]](x, y) or layer != rule[2]:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f}) on {layer}, planned {rule[1]} on {rule[2]}")
        near_corner = min(abs(x - die_x0), abs(x - die_x1)) < CORNER_KEEPOUT_UM and \
            min(abs(y - die_y0), abs(y - die_y1)) < CORNER_KEEPOUT_UM
        if near_corner:
            wrong.append(f"{name} within {CORNER_KEEPOUT_UM} um of a corner")
    signal_pins = sum(1 for pin in layout["pins"].values() if not pin[2])
    misses.check(not wrong, f"{signal_pins} signal pins on their planned edges and layers "
                 f"({len(wrong)} not, first {wrong[:3]})")

    # scan chains
    sinks = {}
    drivers = {}
    pin_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            direction = masters.get(components.get(inst, ("?",))[0], {"pins": {}})["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                sinks.setdefault(net, []).append((inst, pin))
    flops = {name for name, component in components.items() if component[0].startswith(("SDF", "DFF"))}
    plain = sorted(name for name in flops if not components[name][0].startswith("SDFH"))
    misses.check(not plain, f"{len(flops)} flops, all mux-scan ({len(plain)} plain, first {plain[:3]})")

    def next_flops(net, seen):
        found = []
        for inst, pin in sinks.get(net, []):
            master = components[inst][0]
            if pin == "SI" and master.startswith("SDFH"):
                found.append(inst)
            elif master.startswith(PASS_THROUGH) and inst not in seen:
                seen.add(inst)
                output = next(p for p, d in masters[master]["pins"].items() if d == "OUTPUT")
                if (inst, output) in pin_net:
                    found.extend(next_flops(pin_net[(inst, output)], seen))
        return found

    def reaches_port(net, port, seen):
        if ("PIN", port) in layout["nets"].get(net, []):
            return True
        for inst, pin in sinks.get(net, []):
            master = components[inst][0]
            if master.startswith(PASS_THROUGH) and inst not in seen:
                seen.add(inst)
                output = next(p for p, d in masters[master]["pins"].items() if d == "OUTPUT")
                if (inst, output) in pin_net and reaches_port(pin_net[(inst, output)], port, seen):
                    return True
        return False

    on_chain = {}
    lengths = []
    for chain in range(CHAIN_COUNT):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        broken = None
        while net is not None:
            following = next_flops(net, set())
            if not following:
                break
            if len(following) > 1:
                broken = f"net {net} feeds {len(following)} scan inputs"
                break
            flop = following[0]
            if flop in on_chain:
                broken = f"{flop} already on chain {on_chain[flop]}"
                break
            on_chain[flop] = chain
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        ends = net is not None and reaches_port(net, f"scan_out[{chain}]", set())
        misses.check(broken is None and ends and members,
                     f"chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {len(members)} flops"
                     + (f" ({broken})" if broken else "" if ends else " (does not reach its scan_out)"))
        lengths.append(len(members))
    missing = sorted(flops - set(on_chain))
    misses.check(not missing, f"every flop on a chain ({len(missing)} not, first {missing[:3]})")
    misses.check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by at most one")

    def clock_root(net, depth=0):
        if ("PIN", CLOCK_PORT) in layout["nets"].get(net, []):
            return CLOCK_PORT
        driver = drivers.get(net)
        if driver is None or depth > 64:
            return None
        inst = driver[0]
        master = components[inst][0]
        if master.startswith("ICG"):
            return clock_root(pin_net.get((inst, "CLK")), depth + 1)
        if master.startswith(PASS_THROUGH):
            input_pin = next(p for p, d in masters[master]["pins"].items() if d == "INPUT")
            return clock_root(pin_net.get((inst, input_pin)), depth + 1)
        return None

    roots = {}
    for flop in flops:
        roots.setdefault(clock_root(pin_net.get((flop, "CLK"))), []).append(flop)
    misses.check(list(roots) == [CLOCK_PORT], "every flop clocked from " + CLOCK_PORT + ", one domain ("
                 + ", ".join(f"{root}: {len(names)}" for root, names in roots.items()) + ")")

    # slice registers on their scripted sites
    sites = []
    with open(arguments.sites) as site_file:
        next(site_file)
        for line in site_file:
            name, x, y = line.rstrip("\n").split("\t")
            sites.append((clean(name), float(x), float(y)))
    near = 0
    for name, x, y in sites:
        component = components.get(name)
        if component and component[2] is not None and \
                abs(component[2] - x) <= SLICE_DISTANCE_UM and abs(component[3] - y) <= SLICE_DISTANCE_UM:
            near += 1
    share = near / len(sites) if sites else 0.0
    misses.check(share >= SLICE_SHARE, f"{near} of {len(sites)} slice registers ({100 * share:.1f}%) within "
                 f"{SLICE_DISTANCE_UM} um of their sites, planned {100 * SLICE_SHARE:.0f}%")

    print(f"{len(misses.items)} failed" if misses.items else "floorplan and scan targets met")
    sys.exit(1 if misses.items else 0)


if __name__ == "__main__":
    main()
