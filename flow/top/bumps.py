"""Feed points of the top's supply for the drop analysis, as [power] lines of the
sign-off configuration.

The chip's bump map is not known yet, so the plan's pads stand in: 16 um pads every
50 um on each rail, VSS offset by 25 um from VDD in both directions. A pad feeds every
M9 strap of its net that lies under it, at three points along the strap.
"""
import argparse
import re
import sys

PAD_PITCH_UM = 50.0
PAD_SIZE_UM = 16.0
FIRST_PAD_UM = {"VDD": 25.0, "VSS": 50.0}


def read_straps(path):
    units = None
    straps = {"VDD": set(), "VSS": set()}
    net = None
    die = None
    in_special = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            found = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if found and net in straps:
                x1, y1, x2, y2 = (int(v) for v in found.groups()[1:])
                if x1 != x2:
                    sys.exit(f"M9 strap of {net} is not vertical: {line.strip()}")
                straps[net].add((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    for net, found in straps.items():
        if not found:
            sys.exit(f"{path}: no M9 strap of {net}")
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    args = parser.parse_args()
    die, straps = read_straps(args.def_path)

    for net in ("VDD", "VSS"):
        points = []
        y_pad = FIRST_PAD_UM[net]
        while y_pad < die[1]:
            x_pad = FIRST_PAD_UM[net]
            while x_pad < die[0]:
                for x, low, high in sorted(straps[net]):
                    if abs(x - x_pad) > PAD_SIZE_UM / 2:
                        continue
                    for dy in (-PAD_SIZE_UM / 3, 0.0, PAD_SIZE_UM / 3):
                        y = y_pad + dy
                        if low <= y <= high:
                            points.append(f'["M9", {x:.3f}, {y:.3f}]')
                x_pad += PAD_PITCH_UM
            y_pad += PAD_PITCH_UM
        if not points:
            sys.exit(f"no feed point of {net} lies on a strap")
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
