import argparse
import collections
import csv
import statistics


def group(row):
    start_kind, end_kind = row["start_kind"], row["end_kind"]
    start, end = row["start"], row["end"]
    if end_kind == "scan_in":
        return "scan shift hop"
    if "u_ldpass" in end or "u_ldpass" in start:
        return "pass-through"
    if start_kind == "port":
        return "input port to register" if end_kind == "register" else f"input port to {end_kind}"
    if start_kind == "sram":
        return f"SRAM output to {end_kind}"
    if start_kind == "tile":
        return f"tile output to {end_kind}"
    if end_kind == "sram":
        return f"{start_kind} to SRAM input"
    if end_kind == "tile":
        return f"{start_kind} to tile input"
    if end_kind == "port":
        return f"{start_kind} to output port"
    return f"{start_kind} to {end_kind}"


def median(rows, key):
    values = [float(row[key]) for row in rows if row[key] not in ("-", "")]
    return statistics.median(values) if values else float("nan")


parser = argparse.ArgumentParser(description="hold buffers by the kind of path they pad")
parser.add_argument("table", help="the table that hold_groups.tcl writes")
arguments = parser.parse_args()

with open(arguments.table) as table:
    rows = list(csv.DictReader(table, delimiter="\t"))
if not rows:
    raise SystemExit(f"no hold buffer in {arguments.table}")
missing = [row["sink"] for row in rows if row["slack_ps"] == "-"]
if missing:
    raise SystemExit(f"{len(missing)} sinks without a timed path, the first {missing[0]}")

groups = collections.defaultdict(list)
for row in rows:
    groups[group(row)].append(row)

print(f"{'group':28s} {'buffers':>8s} {'ends':>6s} {'slack':>7s} {'launch':>7s} {'capture':>8s}"
      f"  unpadded slack: under 0, 0 to 8, 8 to 16, 16 ps and more (ends)")
for name, members in sorted(groups.items(), key=lambda item: -sum(int(row["buffers"]) for row in item[1])):
    buffers = sum(int(row["buffers"]) for row in members)
    ends = len({row["end"] for row in members})
    bands = [0, 0, 0, 0]
    for row in members:
        unpadded = float(row["slack_ps"]) - float(row["padding_ps"])
        bands[0 if unpadded < 0 else 1 if unpadded < 8 else 2 if unpadded < 16 else 3] += 1
    print(f"{name:28s} {buffers:8d} {ends:6d} {median(members, 'slack_ps'):7.1f} {median(members, 'launch_ps'):7.1f}"
          f" {median(members, 'capture_ps'):8.1f}  {bands[0]:5d} {bands[1]:5d} {bands[2]:5d} {bands[3]:5d}")
