import argparse
import re
import sys

PLACED = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$")


def units_of(lines):
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    sys.exit("no DEF units")


def edit_components(source, target, edit):
    with open(source) as def_file:
        lines = def_file.read().split("\n")
    units = units_of(lines)
    inside = False
    changed = 0
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = PLACED.match(line)
            if match:
                replaced = edit(match, units)
                if replaced is not None and replaced != line:
                    lines[number] = replaced
                    changed += 1
    with open(target, "w") as def_file:
        def_file.write("\n".join(lines))
    return changed


def moved(match, units, dx_um):
    x = int(match.group(4)) + round(dx_um * units)
    return f"{match.group(1)}{x}{match.group(5)}{match.group(6)}{match.group(7)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["move-slices", "slvt", "move-tile", "scan-enable"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--sites", help="slice sites, for move-slices")
    parser.add_argument("--every", type=int, default=10, help="one of this many cells is changed")
    parser.add_argument("--distance", type=float, default=3.0, help="um")
    parser.add_argument("--instance", default="u_tile3")
    arguments = parser.parse_args()

    if arguments.kind == "move-slices":
        with open(arguments.sites) as table:
            names = [line.split("\t")[0] for line in table.read().splitlines()[1:]]
        chosen = {name.replace("\\", "") for name in names[::arguments.every]}
        changed = edit_components(arguments.source, arguments.target, lambda match, units: moved(
            match, units, arguments.distance) if match.group(2).replace("\\", "") in chosen else None)
        print(f"moved {changed} of {len(names)} slice registers by {arguments.distance} um")

    elif arguments.kind == "slvt":
        count = [0]

        def swap(match, units):
            master = match.group(3)
            if not master.endswith("_ASAP7_75t_R") or master.startswith(("TAPCELL", "FILLER", "DECAP")):
                return None
            count[0] += 1
            if count[0] % arguments.every:
                return None
            return match.group(0).replace(f" {master} ", f" {master[:-1]}SL ", 1)

        changed = edit_components(arguments.source, arguments.target, swap)
        print(f"made {changed} of {count[0]} RVT cells SLVT")

    elif arguments.kind == "move-tile":
        changed = edit_components(arguments.source, arguments.target, lambda match, units: moved(
            match, units, arguments.distance) if match.group(2) == arguments.instance else None)
        print(f"moved {arguments.instance} east by {arguments.distance} um ({changed} component)")

    else:
        with open(arguments.source) as netlist:
            text = netlist.read()
        flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
        if len(flops) < 2:
            sys.exit("no scan flops")
        flop = flops[len(flops) // 2]
        body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2))
        text = text[:flop.start(2)] + body + text[flop.end(2):]
        with open(arguments.target, "w") as netlist:
            netlist.write(text)
        print(f"tied the scan enable of {flop.group(1)} to 0")


if __name__ == "__main__":
    main()
