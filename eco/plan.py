#!/usr/bin/env python3
"""Gate-level plan of a functional ECO.

Compares the routed netlist of the frozen layout with the synthesized netlist of the
patched RTL by random simulation from the registers, ports and macro outputs, which
keep their names in both. Every register input, macro input and output port whose
function differs is a changed sink. For each, the patched netlist's fan-in cone is
copied back to the first nets whose function the routed netlist already has, and the
routed cells that then drive nothing are removed. Writes the edits as layout commands.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# Uniform patterns alone miss rare functions such as an address decode, so most segments
# are biased: by one probability for every leaf (all address bits low together) or by one
# drawn for each leaf.
SEGMENT = 1024
BIASES = ["half"] * 4 + ["and5", "and5", "or5", "or5", "and3", "and3", "or3", "or3"] + ["mixed"] * 4
WIDTH = SEGMENT * len(BIASES)
MASK = (1 << WIDTH) - 1


def biased(generator, kind):
    if kind == "half":
        return generator.getrandbits(SEGMENT)
    count = int(kind[-1])
    value = generator.getrandbits(SEGMENT)
    for _ in range(count - 1):
        if kind.startswith("and"):
            value &= generator.getrandbits(SEGMENT)
        else:
            value |= generator.getrandbits(SEGMENT)
    return value


def stimulus(key):
    generator = random.Random(repr(key))
    value = 0
    for index, kind in enumerate(BIASES):
        if kind == "mixed":
            kind = generator.choice(["half", "and2", "or2", "and5", "or5"])
        value |= biased(generator, kind) << (index * SEGMENT)
    return value

# cells that hold state or are clocks: their outputs are leaves
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|DFFASR)")
# physical cells that carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")


def read_liberty(paths):
    """cell -> {output pin: function} and cell -> set of input pins"""
    functions = {}
    inputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            direction = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "input":
                        inputs[cell].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions, inputs


def compile_function(text):
    """Liberty function to a Python expression over a dict v and the mask M"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and (peek() == "!" or peek() == "(" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            return f"(M ^ {parse_unary()})"
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(text)
            result = inner
        elif token in ("0", "1"):
            result = "M" if token == "1" else "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return expression


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.driver = {}         # net -> (instance, pin) or ("port", name) or ("const", 0/1)
        self.loads = defaultdict(list)   # net -> [(instance, pin)]
        self.inputs = []
        self.outputs = []
        self.aliases = {}        # assign lhs -> rhs
        self.read(path)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = re.findall(r"\\\S+|\d+'[bh][0-9a-fA-FxXzZ]+|[A-Za-z_$][\w$]*|\d+|[(){}\[\]:;,.=#]", text)
        position = 0
        widths = {}

        def expression(index):
            """one connection: returns (bits MSB first, next index)"""
            token = tokens[index]
            if token == "{":
                bits = []
                index += 1
                while tokens[index] != "}":
                    part, index = expression(index)
                    bits.extend(part)
                    if tokens[index] == ",":
                        index += 1
                return bits, index + 1
            if re.match(r"\d+'b", token):
                value = token.split("'b")[1]
                return [("const", int(c)) for c in value], index + 1
            if token == ")":
                return [], index
            net = self.name(token)
            index += 1
            if index < len(tokens) and tokens[index] == "[":
                if tokens[index + 2] == "]":
                    net = f"{net}[{tokens[index + 1]}]"
                    index += 3
                else:
                    high, low = int(tokens[index + 1]), int(tokens[index + 3])
                    step = -1 if high >= low else 1
                    return [f"{net}[{bit}]" for bit in range(high, low + step, step)], index + 5
            elif net in widths:
                high, low = widths[net]
                step = -1 if high >= low else 1
                return [f"{net}[{bit}]" for bit in range(high, low + step, step)], index
            return [net], index

        while position < len(tokens):
            token = tokens[position]
            if token in ("module",):
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                kind = token
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        net = self.name(tokens[position])
                        if width:
                            widths[net] = width
                            step = -1 if width[0] >= width[1] else 1
                            bits = [f"{net}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                        else:
                            bits = [net]
                        if kind == "input":
                            self.inputs.extend(bits)
                        elif kind == "output":
                            self.outputs.extend(bits)
                    position += 1
                position += 1
                continue
            if token == "assign":
                left, position = expression(position + 1)
                assert tokens[position] == "="
                right, position = expression(position + 1)
                assert tokens[position] == ";"
                position += 1
                for l, r in zip(left, right):
                    self.aliases[l] = r
                continue
            master = token
            instance = self.name(tokens[position + 1])
            position += 2
            assert tokens[position] == "(", (master, instance, tokens[position])
            position += 1
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                assert tokens[position] == ".", tokens[position:position + 5]
                pin = tokens[position + 1]
                assert tokens[position + 2] == "("
                bits, position = expression(position + 3)
                assert tokens[position] == ")", tokens[position:position + 5]
                position += 1
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position += 2
            self.cells[instance] = master
            self.pins[instance] = connections

    def resolve(self, net):
        seen = 0
        while isinstance(net, str) and net in self.aliases:
            net = self.aliases[net]
            seen += 1
            assert seen < 100
        return net

    def connect(self, functions, liberty_inputs):
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for instance, connections in self.pins.items():
            master = self.cells[instance]
            outputs = functions.get(master)
            for pin, net in connections.items():
                net = self.resolve(net)
                connections[pin] = net
                if isinstance(net, tuple):
                    continue
                base = pin.split("[")[0]
                if master not in liberty_inputs:
                    raise ValueError(f"{instance}: no view of {master}")
                if base in liberty_inputs[master]:
                    self.loads[net].append((instance, pin))
                else:
                    self.driver[net] = (instance, pin)
        return self


def is_leaf(master, pin, functions):
    """registers, clock gates and macros: their outputs are the simulation's inputs"""
    return bool(SEQUENTIAL.match(master)) or not functions.get(master, {}).get(pin)


class Simulator:
    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.values = {}
        self.compiled = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = stimulus(key)
        return self.leaves[key]

    def value(self, net):
        if isinstance(net, tuple):
            return MASK if net[1] else 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                # undriven: a floating net reads as its own random value, never as a match
                self.values[current] = self.leaf(("floating", self.netlist.path, current))
                stack.pop()
                continue
            if source[0] == "port":
                self.values[current] = self.leaf(("port", source[1]))
                stack.pop()
                continue
            instance, pin = source
            master = self.netlist.cells[instance]
            if PHYSICAL.match(master):
                self.values[current] = MASK if master.startswith("TIEHI") else 0
                stack.pop()
                continue
            if is_leaf(master, pin, self.functions):
                self.values[current] = self.leaf(("state", instance, pin))
                stack.pop()
                continue
            function = self.functions[master][pin]
            names = set(re.findall(r"[A-Za-z_]\w*", function))
            missing = []
            inputs = {}
            for name in names:
                source_net = self.netlist.pins[instance].get(name)
                if source_net is None:
                    raise ValueError(f"{instance} ({master}) input {name} unconnected")
                if isinstance(source_net, tuple):
                    inputs[name] = MASK if source_net[1] else 0
                elif source_net in self.values:
                    inputs[name] = self.values[source_net]
                else:
                    missing.append(source_net)
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(compile_function(function), key[0], "eval")
            self.values[current] = eval(self.compiled[key], {"M": MASK}, {"v": inputs}) & MASK
            stack.pop()
        return self.values[net]


def sinks(netlist, functions, liberty_inputs, scan_pins, skip_ports, clocks):
    """(key, net) of every register data input, clock gate enable, macro input and output port"""
    result = {}
    for instance, connections in netlist.pins.items():
        master = netlist.cells[instance]
        if PHYSICAL.match(master):
            continue
        outputs = [pin for pin in connections if pin.split("[")[0] not in liberty_inputs[master]]
        if not SEQUENTIAL.match(master) and all(functions[master].get(pin) for pin in outputs):
            continue
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if base not in liberty_inputs[master] or base in clocks or base in scan_pins:
                continue
            result[(instance, pin)] = net
    for port in netlist.outputs:
        if not skip_ports.match(port):
            result[("port", port)] = netlist.resolve(port)
    return result


def cone(netlist, functions, liberty_inputs, net, stop):
    """cells of the combinational fan-in of net, up to leaves"""
    cells = set()
    stack = [net]
    seen = {}
    while stack:
        current = stack.pop()
        if isinstance(current, tuple) or current in seen:
            continue
        seen[current] = True
        source = netlist.driver.get(current)
        if source is None or source[0] == "port":
            continue
        instance = source[0]
        master = netlist.cells[instance]
        if is_leaf(master, source[1], functions) or PHYSICAL.match(master) or instance in stop:
            continue
        cells.add(instance)
        for pin, source_net in netlist.pins[instance].items():
            if pin.split("[")[0] in liberty_inputs[master]:
                stack.append(source_net)
    return cells, list(seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-pins", default="SE,SI", help="test pins of cells, left out of the comparison")
    parser.add_argument("--clock-pins", default="CLK,clk_core,clk,pclk", help="clock pins of cells and macros")
    parser.add_argument("--skip-ports", default="scan_out.*", help="output ports that the layout adds or rewires")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tcl", required=True, help="edits for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions, liberty_inputs = read_liberty(args.liberty)
    routed = Netlist(args.routed).connect(functions, liberty_inputs)
    patched = Netlist(args.patched).connect(functions, liberty_inputs)

    leaves = {}
    old = Simulator(routed, functions, leaves)
    new = Simulator(patched, functions, leaves)
    scan_pins = set(args.scan_pins.split(","))
    clocks = set(args.clock_pins.split(","))
    skip_ports = re.compile(args.skip_ports)
    old_sinks = sinks(routed, functions, liberty_inputs, scan_pins, skip_ports, clocks)
    new_sinks = sinks(patched, functions, liberty_inputs, scan_pins, skip_ports, clocks)

    report = open(args.report, "w")
    missing = sorted(set(new_sinks) - set(old_sinks), key=str)
    extra = sorted(set(old_sinks) - set(new_sinks), key=str)
    for key in missing:
        report.write(f"sink only in the patched netlist: {key}\n")
    if missing:
        print(f"error: {len(missing)} sinks of the patched netlist are not in the routed one", file=sys.stderr)
        sys.exit(1)
    for key in extra:
        report.write(f"sink only in the routed netlist (added by the layout): {key}\n")

    changed = []
    for key in sorted(new_sinks, key=str):
        if old.value(old_sinks[key]) != new.value(new_sinks[key]):
            changed.append(key)
    report.write(f"sinks compared: {len(new_sinks)}\nsinks changed: {len(changed)}\n")
    for key in changed:
        report.write(f"changed: {key[0]}/{key[1]}\n")

    # nets of the routed netlist by function: the changed sinks' old cones first, then the
    # cones of the other sinks of the same modules
    old_cone_cells = set()
    pool = []
    for key in changed:
        cells, nets = cone(routed, functions, liberty_inputs, old_sinks[key], set())
        old_cone_cells |= cells
        pool.extend(nets)
    modules = {key[0].rsplit(".", 1)[0] for key in changed if "." in key[0]}
    for key, net in sorted(old_sinks.items(), key=str):
        if key not in changed and key[0].rsplit(".", 1)[0] in modules:
            pool.extend(cone(routed, functions, liberty_inputs, net, set())[1])
    by_value = {}
    for net in pool:
        if not isinstance(net, tuple):
            by_value.setdefault(old.value(net), net)

    def existing(value, net):
        if value in by_value:
            return by_value[value]
        source = patched.driver.get(net)
        # a leaf keeps its name: a register, a port or a macro output
        if source and (source[0] == "port" or is_leaf(patched.cells[source[0]], source[1], functions)):
            if source[0] == "port":
                return source[1]
            instance, pin = source
            if instance in routed.pins and pin in routed.pins[instance]:
                return routed.pins[instance][pin]
        return None

    added = {}      # patched instance -> new instance name
    new_nets = {}   # patched net -> new net name
    edits = []

    def build(net):
        """routed net that carries the patched net's function, adding cells where needed"""
        if isinstance(net, tuple):
            raise ValueError("constant in a changed cone")
        value = new.value(net)
        found = existing(value, net)
        if found is not None:
            return found
        if net in new_nets:
            return new_nets[net]
        # an inverter on an existing net is cheaper than a copy of the cone
        complement = by_value.get(MASK ^ value)
        if complement is not None and patched.driver[net][0] != "port":
            name = f"{args.prefix}_cell_{len(added)}"
            added[("inverter", net)] = name
            net_name = f"{args.prefix}_net_{len(new_nets)}"
            new_nets[net] = net_name
            edits.append(("add", name, args.inverter, "Y", net_name, {"A": complement}, "inverter"))
            by_value.setdefault(value, net_name)
            return net_name
        instance, pin = patched.driver[net]
        master = patched.cells[instance]
        name = f"{args.prefix}_cell_{len(added)}"
        added[instance] = name
        net_name = f"{args.prefix}_net_{len(new_nets)}"
        new_nets[net] = net_name
        connections = {}
        for input_pin, source_net in patched.pins[instance].items():
            if input_pin == pin:
                continue
            connections[input_pin] = build(source_net)
        edits.append(("add", name, master, pin, net_name, connections, instance))
        by_value.setdefault(value, net_name)
        return net_name

    rewired = []
    for key in changed:
        root = build(new_sinks[key])
        rewired.append((key, root))

    # routed cells left without loads once the sinks are rewired
    loads = {net: list(entries) for net, entries in routed.loads.items()}
    for key, root in rewired:
        old_net = old_sinks[key]
        loads[old_net] = [load for load in loads.get(old_net, []) if load != key]
    for _, _, _, _, _, connections, _ in edits:
        for source_net in connections.values():
            loads.setdefault(source_net, []).append(("new", None))
    removed = []
    candidates = set(old_cone_cells)
    changed_any = True
    while changed_any:
        changed_any = False
        for instance in sorted(candidates):
            if instance in removed:
                continue
            master = routed.cells[instance]
            outputs = [net for pin, net in routed.pins[instance].items()
                       if pin.split("[")[0] not in liberty_inputs[master]]
            if any(loads.get(net) for net in outputs) or any(net in routed.outputs for net in outputs):
                continue
            removed.append(instance)
            changed_any = True
            for pin, net in routed.pins[instance].items():
                if pin.split("[")[0] in liberty_inputs[master]:
                    loads[net] = [load for load in loads.get(net, []) if load[0] != instance]

    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by eco/plan.py from the routed and the patched netlists\n")
        for _, name, master, pin, net_name, connections, origin in edits:
            inputs = " ".join(f"{input_pin} {{{source}}}" for input_pin, source in sorted(connections.items()))
            tcl.write(f"eco_add {name} {master} {pin} {net_name} {{{inputs}}}\n")
        for key, root in rewired:
            instance, pin = key
            if instance == "port":
                raise ValueError("an output port changes: not handled")
            tcl.write(f"eco_rewire {{{instance}}} {pin} {{{root}}}\n")
        for instance in removed:
            tcl.write(f"eco_remove {{{instance}}}\n")

    # nets whose pins change: the new ones, those the removed gates drove, and every net
    # that gains or loses a pin
    removed_outputs = set()
    touched = set()
    for instance in removed:
        master = routed.cells[instance]
        for pin, net in routed.pins[instance].items():
            if isinstance(net, tuple):
                continue
            if pin.split("[")[0] in liberty_inputs[master]:
                touched.add(net)
            else:
                removed_outputs.add(net)
    for _, _, _, _, _, connections, _ in edits:
        touched.update(connections.values())
    for key, root in rewired:
        touched.add(old_sinks[key])
        touched.add(root)
    touched -= set(new_nets.values())
    gone = {net for net in removed_outputs | touched
            if not [load for load in loads.get(net, []) if load[0] not in removed]
            and net in removed_outputs}
    report.write(f"nets with changed pins: {len(touched - gone)} kept, {len(new_nets)} new, {len(gone)} removed,"
                 f" {len(touched - gone) + len(new_nets) + len(gone)} in all\n")
    report.write(f"cells added: {len(edits)}\n")
    for _, name, master, pin, net_name, connections, origin in edits:
        report.write(f"  add {name} {master} (as {origin}) {pin} -> {net_name} from {connections}\n")
    report.write(f"cells removed: {len(removed)}\n")
    for instance in removed:
        report.write(f"  remove {instance} {routed.cells[instance]}\n")
    report.close()
    print(f"eco plan: {len(changed)} sinks changed, {len(edits)} cells added, {len(removed)} cells removed")


if __name__ == "__main__":
    main()
