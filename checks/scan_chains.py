import argparse
import glob
import os
import re
import sys

PASS_THROUGH = ("BUF", "INV", "HB")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def cell_pins(folder):
    """Direction of each pin of each standard cell, from the cell LEFs."""
    pins = {}
    master = None
    pin = None
    for path in glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")):
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
    if not pins:
        sys.exit(f"no cell LEF in {folder}")
    return pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def bits(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S))
        position = 0
        module = None

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                found = []
                while tokens[position] != "}":
                    found += expression()
                    if tokens[position] == ",":
                        position += 1
                position += 1
                return found
            position += 1
            if "'" in token:
                return ["const"] * int(token.split("'")[0])
            name = token.lstrip("\\")
            if position < len(tokens) and tokens[position] == "[":
                index = tokens[position + 1]
                if tokens[position + 2] == ":":
                    msb, lsb = int(index), int(tokens[position + 3])
                    position += 5
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                position += 3
                return [f"{name}[{index}]"]
            return bits(name, module.ranges)

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1].lstrip("\\"))
                modules[module.name] = module
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                module = None
                position += 1
            elif token in ("input", "output", "inout", "wire", "reg"):
                position += 1
                declared = None
                if tokens[position] == "[":
                    declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position].lstrip("\\")
                        if declared:
                            module.ranges[name] = declared
                        if token != "wire" and token != "reg":
                            module.ports[name] = token
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                module.aliases += list(zip(left, right))
                position += 1
            elif module is not None:
                master = token.lstrip("\\")
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += tokens[position] == "("
                        depth -= tokens[position] == ")"
                        position += 1
                        if depth == 0:
                            break
                name = tokens[position].lstrip("\\")
                position += 2
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1].lstrip("\\")
                        position += 3
                        connections[pin] = expression() if tokens[position] != ")" else []
                        position += 1
                    else:
                        position += 1
                position += 2
                module.instances.append((master, name, connections))
            else:
                position += 1
    return modules


class Net:
    """Connectivity of one module, with the assigns folded in."""

    def __init__(self, module, modules, cells):
        self.module = module
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                parent[name] = parent.get(parent[name], parent[name])
                name = parent[name]
            return name

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.sinks = {}
        self.outputs = {}
        self.masters = {}
        for master, name, connections in module.instances:
            self.masters[name] = master
            for pin, nets in connections.items():
                if master in modules:
                    child = modules[master]
                    names = bits(pin, child.ranges)
                    direction = child.ports.get(pin, "input")
                elif master in cells:
                    names = [pin]
                    direction = cells[master].get(pin, "INPUT").lower()
                else:
                    continue
                for bit, net in zip(names, nets):
                    if net == "const":
                        continue
                    net = find(net)
                    if direction == "output":
                        self.outputs[(name, bit)] = net
                    else:
                        self.sinks.setdefault(net, []).append((name, bit))
        self.port_nets = {}
        for port, direction in module.ports.items():
            for bit in bits(port, module.ranges):
                self.port_nets.setdefault(find(bit), []).append(bit)


def trace(net_of, modules, cells, start, end, cache):
    """Flops and inversions from input port bit start to output port bit end."""
    module = net_of.module
    net = net_of.find(start)
    length = 0
    inversions = 0
    visited = set()
    while True:
        if net in visited:
            return None, f"loop at {net}"
        visited.add(net)

        # scan paths from this net, through buffers and inverters
        following = []
        waiting = [(net, 0)]
        seen = set()
        while waiting:
            branch, parity = waiting.pop()
            if branch is None or branch in seen:
                continue
            seen.add(branch)
            if end in net_of.port_nets.get(branch, []):
                following.append((None, None, 0, parity))
            for inst, pin in net_of.sinks.get(branch, []):
                master = net_of.masters[inst]
                if master in cells and master.startswith(PASS_THROUGH):
                    output = next(p for p, d in cells[master].items() if d == "OUTPUT")
                    waiting.append((net_of.outputs.get((inst, output)), parity + master.startswith("INV")))
                elif master in cells and SCAN_FLOP.match(master) and pin == "SI":
                    following.append((inst, "QN", 1, parity + 1))
                elif master in modules and pin.startswith("scan_in["):
                    chain = pin[len("scan_in["):-1]
                    key = (master, chain)
                    if key not in cache:
                        inner = Net(modules[master], modules, cells)
                        cache[key] = trace(inner, modules, cells, f"scan_in[{chain}]", f"scan_out[{chain}]", cache)
                    found, problem = cache[key]
                    if problem:
                        return None, f"{inst} chain {chain}: {problem}"
                    following.append((inst, f"scan_out[{chain}]", found[0], parity + found[1]))
        if len(following) != 1:
            return None, f"net {net} in {module.name} after {length} flops leads to {len(following)} scan paths"
        inst, output, flops, inverts = following[0]
        length += flops
        inversions += inverts
        if inst is None:
            return (length, inversions), None
        net = net_of.outputs.get((inst, output))
        if net is None:
            return None, f"{inst}.{output} drives nothing"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--table", required=True, help="SystemVerilog include with the chains for the testbench")
    arguments = parser.parse_args()

    cells = cell_pins(arguments.lef_folder)
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"no module {arguments.top} in {arguments.netlist}")
    top = modules[arguments.top]
    net_of = Net(top, modules, cells)
    chains = len(bits("scan_in", top.ranges))
    if chains == 0 or "scan_out" not in top.ports:
        sys.exit(f"{arguments.top} has no scan ports")

    cache = {}
    lengths = []
    inverted = []
    failed = 0
    for chain in range(chains):
        found, problem = trace(net_of, modules, cells, f"scan_in[{chain}]", f"scan_out[{chain}]", cache)
        if problem:
            print(f"MISS  chain {chain}: {problem}")
            failed += 1
            continue
        lengths.append(found[0])
        inverted.append(found[1] % 2)
        print(f"chain {chain}: {found[0]} flops, {found[1]} inversions")
    def scan_flops(module):
        return sum(scan_flops(modules[master]) if master in modules else bool(SCAN_FLOP.match(master))
                   for master, _, _ in module.instances)

    flops = scan_flops(top)
    if sum(lengths) != flops:
        print(f"MISS  {sum(lengths)} flops on the chains, {flops} scan flops in the netlist")
        sys.exit(1)
    print(f"{sum(lengths)} flops on {len(lengths)} chains, every scan flop of the netlist")
    if failed:
        sys.exit(1)

    with open(arguments.table, "w") as table:
        table.write(f"localparam int CHAINS = {chains};\n")
        table.write(f"localparam int LONGEST = {max(lengths)};\n")
        table.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        table.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};\n")


if __name__ == "__main__":
    main()
