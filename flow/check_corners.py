import argparse
import bisect
import re
import sys

SLEW = 20.0
LOAD = 5.0
CORNERS = ("slow", "typ", "fast")


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced group")


def numbers(text):
    return [float(value) for value in re.sub(r'["\\\s]', "", text).split(",")]


def lookup(table, slew, load):
    # bilinear, and linear past the ends of the indices
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    first, second, values = table
    row0, row1, row_weight = bracket(first, slew)
    column0, column1, column_weight = bracket(second, load)
    width = len(second)

    def at(row, column):
        return values[row * width + column]

    near = at(row0, column0) + (at(row0, column1) - at(row0, column0)) * column_weight
    far = at(row1, column0) + (at(row1, column1) - at(row1, column0)) * column_weight
    return near + (far - near) * row_weight


def clock_to_output(path, clock):
    with open(path) as lib:
        text = lib.read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        group = block(text, match.start())
        indices = dict(re.findall(r"(index_[12])\s*\(([^)]*)\)", group))
        templates[match.group(1)] = (numbers(indices["index_1"]), numbers(indices.get("index_2", '"0"')))
    arcs = {}
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*{', text):
        group = block(text, match.start())
        if not re.search(r"direction\s*:\s*output", group):
            continue
        for timing in re.finditer(r"timing\(\)\s*{", group):
            arc = block(group, timing.start())
            if f'related_pin : "{clock}"' not in arc or "timing_type : rising_edge" not in arc:
                continue
            # the groups with an sdf_cond hold the early times
            side = "early" if "sdf_cond" in arc else "late"
            delays = []
            for kind in ("cell_rise", "cell_fall"):
                found = re.search(kind + r"\((\w+)\)\s*{", arc)
                if not found:
                    continue
                table = block(arc, found.start())
                first, second = templates[found.group(1)]
                own = dict(re.findall(r"(index_[12])\s*\(([^)]*)\)", table))
                first = numbers(own["index_1"]) if "index_1" in own else first
                second = numbers(own["index_2"]) if "index_2" in own else second
                values = numbers(re.search(r"values\s*\(([^)]*)\)", table).group(1))
                delays.append(lookup((first, second, values), SLEW, LOAD))
            if delays:
                arcs.setdefault(match.group(1), {})[side] = max(delays)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--show", nargs="*", default=[], help="outputs whose arcs are printed")
    args = parser.parse_args()

    models = {corner: clock_to_output(getattr(args, corner), args.clock) for corner in CORNERS}
    outputs = sorted(set.intersection(*(set(arcs) for arcs in models.values())))
    if not outputs:
        sys.exit(f"FAIL: no clock-to-output arc from {args.clock} in all three corners")
    print(f"clock-to-output from {args.clock} at {SLEW:g} ps clock slew and {LOAD:g} fF, in ps")
    print("output  side  slow  typ  fast")
    misses = 0
    for output in outputs:
        for side in ("late", "early"):
            delays = [models[corner][output].get(side) for corner in CORNERS]
            if None in delays:
                continue
            if output in args.show:
                print(f"{output}  {side}  " + "  ".join(f"{delay:.1f}" for delay in delays))
            if not delays[0] > delays[1] > delays[2]:
                print(f"FAIL: {output} {side} is not slower at each slower corner: {delays}")
                misses += 1
    print(f"{len(outputs)} outputs compared")
    if misses:
        sys.exit(1)
    print("corner check passed")


if __name__ == "__main__":
    main()
