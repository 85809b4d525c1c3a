"""SRAM power on the testbench's sustained windows, from the access counts of
tb/vred_tb_sram_count.sv and the SRAM's Liberty view. Exits 1 on anything it
cannot read or match."""

import argparse
import json
import re
import sys

SRAMS = ["park A", "park B"] + [f"lane {i}" for i in range(16)]
TREE_FIRST_BEAT = 512
TREE_LIMIT = 4096


def fail(text):
    print(f"sram_power: {text}", file=sys.stderr)
    sys.exit(1)


# liberty
def liberty_block(text, head):
    start = text.find(head)
    if start < 0:
        fail(f"no {head} in the Liberty file")
    depth = 0
    for i in range(text.index("{", start), len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return text[start:i + 1]
    fail(f"{head} is not closed")


def table_values(block, kind):
    match = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*?index_1\s*\(\s*\"([^\"]*)\"\s*\)\s*;"
                      r"[^}]*?values\s*\(\s*\"([^\"]*)\"", block)
    if not match:
        fail(f"no {kind} table")
    slews = [float(v) for v in match.group(1).split(",")]
    values = [float(v) for v in match.group(2).split(",")]
    return slews, values


def read_liberty(path, cell, slew):
    with open(path) as lib:
        text = re.sub(r"/\*.*?\*/", "", lib.read(), flags=re.S)
    units = {}
    for key in ("voltage_unit", "leakage_power_unit"):
        match = re.search(key + r'\s*:\s*"?([0-9.]+)\s*([a-zA-Z]+)"?', text)
        if not match:
            fail(f"no {key}")
        units[key] = (float(match.group(1)), match.group(2))
    match = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    if not match:
        fail("no capacitive_load_unit")
    units["capacitive_load_unit"] = (float(match.group(1)), match.group(2))
    if units["voltage_unit"][1] != "V" or units["capacitive_load_unit"][1].lower() != "pf":
        fail(f"units other than V and pF: {units}")
    energy_pj = units["voltage_unit"][0] ** 2 * units["capacitive_load_unit"][0]
    scale = {"nW": 1e-6, "uW": 1e-3, "mW": 1.0}
    if units["leakage_power_unit"][1] not in scale:
        fail(f"leakage unit {units['leakage_power_unit']}")

    body = liberty_block(text, f"cell({cell})")
    match = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", body)
    if not match:
        fail("no cell_leakage_power")
    leakage_mw = float(match.group(1)) * units["leakage_power_unit"][0] * scale[units["leakage_power_unit"][1]]

    # energy of one clock cycle on a clock pin, its rise and its fall, at the given input slew
    pins = {}
    for pin in ("rclk", "wclk"):
        block = liberty_block(body, f"pin({pin})")
        if "when" in block:
            fail(f"{pin} has a conditional power table, which this script does not read")
        cycle = 0.0
        for kind in ("rise_power", "fall_power"):
            slews, values = table_values(block, kind)
            cycle += interpolate(slews, values, slew) * energy_pj
        pins[pin] = cycle
    return {"read_pj": pins["rclk"], "write_pj": pins["wclk"], "leakage_mw": leakage_mw, "slew_ns": slew}


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    x = min(max(x, points[0]), points[-1])
    for i in range(len(points) - 1):
        if x <= points[i + 1]:
            share = (x - points[i]) / (points[i + 1] - points[i])
            return values[i] + share * (values[i + 1] - values[i])
    return values[-1]


# activity
def read_trace(path):
    rows = []
    with open(path) as trace:
        for line in trace:
            cycle, transfers, reads, writes = line.split()
            rows.append((int(cycle), int(transfers), int(reads, 16), int(writes, 16)))
    if not rows:
        fail(f"{path} is empty")
    return rows


def windows(log_path, rows):
    with open(log_path) as log:
        text = log.read()
    if "BENCH PASS" not in text:
        fail(f"{log_path}: the run did not pass")
    found = []

    for match in re.finditer(r"ordered window: cycles (\d+) to (\d+), (\d+) beats", text):
        found.append(("ordered", int(match.group(1)), int(match.group(2)), int(match.group(3))))

    # A tree run measures each reduction of more than 1,024 beats from its 512th beat to its
    # last or its 4,096th. Its beats are taken here as the transfers after the previous
    # reduction's, since the run waits for each result before the next reduction starts.
    tree_lines = [(int(m.group(1)), int(m.group(2)), int(m.group(3)))
                  for m in re.finditer(r"tree of (\d+) beats: (\d+) beats in (\d+) cycles", text)]
    long_bursts = [b for b in transfer_bursts(rows) if b[2] - b[1] > 1024] if tree_lines else []
    if len(long_bursts) != len(tree_lines):
        fail(f"{log_path}: {len(tree_lines)} measured trees, {len(long_bursts)} long bursts of transfers")
    for (beats, measured, span), (_, before, _) in zip(tree_lines, long_bursts):
        limit = min(beats, TREE_LIMIT)
        start = first_cycle(rows, before + TREE_FIRST_BEAT)
        end = first_cycle(rows, before + limit)
        if end - start != span or limit - TREE_FIRST_BEAT != measured:
            fail(f"{log_path}: tree of {beats} beats measured over {span} cycles, found {end - start}")
        found.append((f"tree of {beats}", start, end, measured))

    if not found:
        fail(f"{log_path}: no measured window")
    return found


def transfer_bursts(rows, gap=200):
    bursts = []
    last_cycle = None
    for cycle, transfers, _, _ in rows:
        if bursts and transfers == bursts[-1][2]:
            continue
        if last_cycle is None or cycle - last_cycle > gap:
            before = rows[0][1] if not bursts else bursts[-1][2]
            bursts.append([cycle, before, transfers])
        bursts[-1][2] = transfers
        last_cycle = cycle
    return [tuple(b) for b in bursts]


def first_cycle(rows, transfers):
    for cycle, count, _, _ in rows:
        if count >= transfers:
            return cycle
    fail(f"the trace never reaches {transfers} transfers")


def count(rows, start, end, beats):
    reads = [0] * len(SRAMS)
    writes = [0] * len(SRAMS)
    cycles = 0
    transfers = None
    for cycle, total, read_bits, write_bits in rows:
        if cycle == start:
            transfers = total
        if start < cycle <= end:
            cycles += 1
            for i in range(len(SRAMS)):
                reads[i] += read_bits >> i & 1
                writes[i] += write_bits >> i & 1
            last = total
    if cycles != end - start or transfers is None:
        fail(f"the trace does not cover cycles {start} to {end}")
    if last - transfers != beats:
        fail(f"{last - transfers} transfers in cycles {start} to {end}, the bench counted {beats}")
    return cycles, reads, writes


def spread(values):
    return f"{min(values)}" if min(values) == max(values) else f"{min(values)}-{max(values)}"


# power
def power_mw(lib, frequency_mhz, reads, writes, cycles):
    dynamic = frequency_mhz * 1e-3 * (reads / cycles * lib["read_pj"] + writes / cycles * lib["write_pj"])
    return dynamic + lib["leakage_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", default="fakeregfile_128x64")
    parser.add_argument("--slew-ns", type=float, default=0.036)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--budget-mw", type=float, default=4.0)
    parser.add_argument("--run", action="append", required=True, help="NAME=FOLDER with sim.log and trace.txt")
    args = parser.parse_args()

    lib = read_liberty(args.lib, args.cell, args.slew_ns)
    with open(args.design) as design:
        periods = [c["period_ns"] for c in json.load(design)["clocks"] if c["port"] == args.clock]
    if len(periods) != 1:
        fail(f"no single clock {args.clock} in {args.design}")
    frequency_mhz = 1e3 / periods[0]
    every_edge_mw = frequency_mhz * 1e-3 * (lib["read_pj"] + lib["write_pj"]) + lib["leakage_mw"]
    print(f"Liberty {args.lib}, typical only")
    print(f"  read (rclk rise + fall) {lib['read_pj']:.3f} pJ, write (wclk rise + fall) {lib['write_pj']:.3f} pJ "
          f"at {lib['slew_ns']} ns slew, leakage {lib['leakage_mw'] * 1e3:.1f} uW")
    print(f"  clock at {frequency_mhz:.0f} MHz; both clock pins charged on every edge: {every_edge_mw:.3f} mW per SRAM")
    print()

    results = []
    for run in args.run:
        name, folder = run.split("=", 1)
        rows = read_trace(f"{folder}/trace.txt")
        for label, start, end, beats in windows(f"{folder}/sim.log", rows):
            cycles, reads, writes = count(rows, start, end, beats)
            results.append((name, label, start, end, beats, cycles, reads, writes))

    print("accesses over the bench's measured windows (cycles after the first, up to the last)")
    print(f"{'run':10} {'window':14} {'cycles':>13} {'beats':>6}  {'A rd':>5} {'A wr':>5} {'B rd':>5} {'B wr':>5}"
          f"  {'lanes rd':>8} {'lanes wr':>8}  {'one lane rd':>11} {'one lane wr':>11}")
    for name, label, start, end, beats, cycles, reads, writes in results:
        print(f"{name:10} {label:14} {start:>6}-{end:<6} {beats:>6}  "
              f"{reads[0]:5} {writes[0]:5} {reads[1]:5} {writes[1]:5}  {sum(reads[2:]):8} {sum(writes[2:]):8}  "
              f"{spread(reads[2:]):>11} {spread(writes[2:]):>11}")
    print()

    print("accesses per cycle")
    print(f"{'run':10} {'window':14} {'A rd':>6} {'A wr':>6} {'B rd':>6} {'B wr':>6}  {'lanes rd':>8} {'lanes wr':>8}")
    for name, label, start, end, beats, cycles, reads, writes in results:
        print(f"{name:10} {label:14} "
              f"{reads[0] / cycles:6.4f} {writes[0] / cycles:6.4f} {reads[1] / cycles:6.4f} {writes[1] / cycles:6.4f}  "
              f"{sum(reads[2:]) / cycles:8.4f} {sum(writes[2:]) / cycles:8.4f}")
    print()

    print(f"power in mW, estimate from the typical Liberty view (budget {args.budget_mw:g} mW per SRAM)")
    print(f"{'run':10} {'window':14} {'park A':>7} {'park B':>7} {'16 lanes':>9} {'per lane':>9} {'18 SRAMs':>9}"
          f"  {'largest / budget':>16}")
    for name, label, start, end, beats, cycles, reads, writes in results:
        each = [power_mw(lib, frequency_mhz, reads[i], writes[i], cycles) for i in range(len(SRAMS))]
        lanes = sum(each[2:])
        print(f"{name:10} {label:14} {each[0]:7.3f} {each[1]:7.3f} {lanes:9.3f} {lanes / 16:9.3f} {sum(each):9.3f}"
              f"  {max(each) / args.budget_mw:16.2f}")
    print(f"{'any':10} {'every edge':14} {every_edge_mw:7.3f} {every_edge_mw:7.3f} {16 * every_edge_mw:9.3f} "
          f"{every_edge_mw:9.3f} {18 * every_edge_mw:9.3f}  {every_edge_mw / args.budget_mw:16.2f}")


if __name__ == "__main__":
    main()
