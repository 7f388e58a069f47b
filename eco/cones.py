#!/usr/bin/env python3
"""Plan of a functional ECO from two synthesized netlists of the same design.

The endpoints (register data pins, clock gate enables, macro inputs, output ports) whose values differ between
the netlists in a random simulation or in the equivalence check, those that read a new register, and every
endpoint that only the new netlist has, are listed with the new netlist's fan-in cone down to registers, ports,
macro outputs and clock gates. The import stage copies those cones into
the routed database and removes what is left without a load.

usage: cones.py OLD.v NEW.v DIFFERENCES.txt PLAN.txt SUMMARY.txt
       cones.py compare OLD.v NEW.v DIFFERENCES.txt LIBERTY...
"""
import gzip
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUT_PINS = {"rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
BUFFER = re.compile(r"^BUFx")


def register_key(name):
    # a register keeps its name across synthesis runs, but its suffix follows its kind of reset and enable
    return name.split("$")[0]


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    source = open(path).read()
    body = source[source.index(";") + 1:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", connections):
            nets = [plain(n) for n in split_bus(net)]
            if net.strip().startswith("{"):
                for bit, each in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = each
            else:
                pins[pin] = nets[0]
        cells[plain(name)] = (master, pins)
    return ports, cells


def is_output(master, pin):
    base = pin.split("[")[0]
    if MACRO.match(master):
        return base in MACRO_OUTPUT_PINS
    return base in OUTPUT_PINS


class Netlist:
    def __init__(self, path):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                key = register_key(name)
                if key in self.registers:
                    raise ValueError(f"two registers named {key}")
                self.registers[key] = name

    def leaf(self, net):
        """A cone's leaf as a reference for the import stage, or None for combinational logic."""
        if self.ports.get(net) == "input":
            return f"port {net}"
        if net not in self.driver:
            raise ValueError(f"net {net} has no driver")
        cell, pin = self.driver[net]
        master = self.cells[cell][0]
        if MACRO.match(master):
            return f"macro {cell} {pin}"
        if GATE.match(master):
            return f"gate {cell} {pin}"
        if SEQUENTIAL.match(master):
            return f"register {register_key(cell)} {pin}"
        return None

    def reference(self, net):
        return self.leaf(net) or f"net {net}"

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if MACRO.match(master):
                for pin, net in pins.items():
                    if not is_output(master, pin) and pin != "clk":
                        found[f"macro {name} {pin}"] = net
            elif GATE.match(master):
                for pin in ("ENA", "SE"):
                    found[f"gate {name} {pin}"] = pins[pin]
            elif SEQUENTIAL.match(master):
                found[f"register {register_key(name)} D"] = pins["D"]
        for port, direction in self.ports.items():
            if direction == "output":
                found[f"port {port}"] = port
        return found

    def cone(self, net, cells):
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            cell, _ = self.driver[current]
            if cell in cells:
                continue
            cells.add(cell)
            master, pins = self.cells[cell]
            stack.extend(n for p, n in pins.items() if not is_output(master, p))

    def clock_source(self, register):
        master, pins = self.cells[self.registers[register]]
        net = pins["CLK"]
        while net in self.driver:
            cell, pin = self.driver[net]
            cell_master, cell_pins = self.cells[cell]
            if not BUFFER.match(cell_master):
                return f"cell {cell} {pin}"
            net = cell_pins["A"]
        return f"port {net}"


def endpoint_of_point(point, netlist):
    """The endpoint that a compare point of the equivalence check names."""
    if point.endswith(":data"):
        return f"register {register_key(point[:-5])} D"
    if ":" in point:
        cell, pin = point.rsplit(":", 1)
        kind = "gate" if GATE.match(netlist.cells[cell][0]) else "macro"
        return f"{kind} {cell} {pin}"
    return f"port {point}"


def read_functions(libraries):
    """Output pin functions of every combinational cell, as Python expressions on the input pin names."""
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)\n  \}", text, re.S):
            if "ff (" in body or "latch (" in body or "statetable" in body or "clock_gating" in body:
                continue
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
                functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def simulate(netlist, functions, leaves, width):
    """Values of every net for random leaf values, as integers of width bits."""
    mask = (1 << width) - 1
    values = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                values[current] = leaves(leaf)
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            inputs = {p: n for p, n in pins.items() if not is_output(master, p)}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            if master not in functions or pin not in functions[master]:
                raise SystemExit(f"no function for {master} pin {pin}")
            values[current] = eval(functions[master][pin], {}, {p: values[n] for p, n in inputs.items()}) & mask
            stack.pop()
        return values[net]

    return value


def compare(old_path, new_path, libraries, out_path, width=4096, seed=1):
    """Endpoints whose values differ between the netlists for the same random leaves, one compare point a line."""
    import random
    old = Netlist(old_path)
    new = Netlist(new_path)
    functions = read_functions(libraries)
    generator = random.Random(seed)
    drawn = {}

    def leaves(leaf):
        if leaf.startswith("undriven"):
            return 0
        if leaf not in drawn:
            drawn[leaf] = generator.getrandbits(width)
        return drawn[leaf]

    old_value = simulate(old, functions, leaves, width)
    new_value = simulate(new, functions, leaves, width)
    old_endpoints = old.endpoints()
    differing = []
    for endpoint, net in sorted(new.endpoints().items()):
        if endpoint in old_endpoints and old_value(old_endpoints[endpoint]) == new_value(net):
            continue
        kind, name, *pin = endpoint.split()
        if kind == "register":
            differing.append(f"{new.registers[name]}:data")
        elif kind == "port":
            differing.append(name)
        else:
            differing.append(f"{name}:{pin[0]}")
    with open(out_path, "w") as out:
        out.write(f"# generated by eco/cones.py compare, {width} random vectors\n")
        for point in differing:
            out.write(point + "\n")
    print(f"{len(differing)} endpoints differ in {width} random vectors")


def main():
    if sys.argv[1] == "compare":
        compare(sys.argv[2], sys.argv[3], sys.argv[5:], sys.argv[4])
        return
    old_path, new_path, differences_path, plan_path, summary_path = sys.argv[1:6]
    old = Netlist(old_path)
    new = Netlist(new_path)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    points = [line.strip() for line in open(differences_path) if line.strip() and not line.startswith("#")]
    changed = {endpoint_of_point(point, new) for point in points}
    unknown = sorted(endpoint for endpoint in changed if endpoint not in new_endpoints)
    if unknown:
        raise SystemExit(f"compare points that name no endpoint of the new netlist: {unknown[:5]}")
    changed |= {endpoint for endpoint in new_endpoints if endpoint not in old_endpoints}

    # an endpoint that reads a new register has a new function, however rarely it shows
    new_leaves = {f"register {register} QN" for register in set(new.registers) - set(old.registers)}
    for endpoint, net in new_endpoints.items():
        if endpoint in changed:
            continue
        cone = set()
        new.cone(net, cone)
        inputs = {new.leaf(net)} if new.leaf(net) else set()
        for cell in cone:
            master, pins = new.cells[cell]
            inputs |= {new.leaf(n) for p, n in pins.items() if not is_output(master, p)}
        if inputs & new_leaves:
            changed.add(endpoint)
    changed = sorted(changed)
    removed = sorted(endpoint for endpoint in old_endpoints if endpoint not in new_endpoints)
    new_registers = sorted(set(new.registers) - set(old.registers))
    removed_registers = sorted(set(old.registers) - set(new.registers))

    cells = set()
    for endpoint in changed:
        new.cone(new_endpoints[endpoint], cells)

    # the old cones that only changed endpoints read, which the import leaves without a load
    old_changed = set()
    for endpoint in changed:
        if endpoint in old_endpoints:
            old.cone(old_endpoints[endpoint], old_changed)
    for register in removed_registers:
        old_changed.add(old.registers[register])
    old_kept = set()
    for endpoint, net in old_endpoints.items():
        if endpoint not in changed and endpoint in new_endpoints:
            old.cone(net, old_kept)
    old_dead = old_changed - old_kept

    # existing nets that get a new pin: cone inputs, moved endpoints, and scan, enable and clock of new flops
    leaves = set()
    for cell in cells:
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if not is_output(master, pin) and new.leaf(net) is not None:
                leaves.add(net)
    touched = len(leaves) + len(changed) + 3 * len(new_registers)

    with open(plan_path, "w") as plan:
        plan.write("# generated by eco/cones.py from the two synthesized netlists and their differences\n")
        for register in new_registers:
            name = new.registers[register]
            master = new.cells[name][0]
            plan.write(f"new_register {{{name}}} {master} {{{new.clock_source(register)}}}\n")
        for register in removed_registers:
            plan.write(f"removed_register {{{old.registers[register]}}}\n")
        for cell in sorted(cells):
            master, pins = new.cells[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                target = f"net {net}" if is_output(master, pin) else new.reference(net)
                connections.append(f"{{{pin} {{{target}}}}}")
            plan.write(f"cell {{{cell}}} {master} {{{' '.join(connections)}}}\n")
        for endpoint in changed:
            plan.write(f"endpoint {{{endpoint}}} {{{new.reference(new_endpoints[endpoint])}}}\n")

    by_unit = defaultdict(int)
    for endpoint in changed:
        kind, name = endpoint.split()[:2]
        by_unit["ports" if kind == "port" else name.split(".")[0]] += 1
    masters = defaultdict(int)
    for cell in cells:
        masters[new.cells[cell][0]] += 1
    with open(summary_path, "w") as summary:
        summary.write(f"endpoints: old {len(old_endpoints)}, new {len(new_endpoints)}\n")
        summary.write(f"compare points that differ: {len(points)}\n")
        summary.write(f"changed or new endpoints: {len(changed)}\n")
        for unit, count in sorted(by_unit.items()):
            summary.write(f"  {unit} {count}\n")
        summary.write(f"removed endpoints: {len(removed)}\n")
        for endpoint in removed:
            summary.write(f"  {endpoint}\n")
        summary.write(f"new registers: {len(new_registers)}\n")
        summary.write(f"removed registers: {len(removed_registers)}\n")
        summary.write(f"cone cells: {len(cells)}\n")
        summary.write(f"old cells that only changed endpoints read: {len(old_dead)}\n")
        summary.write(f"existing nets that get a new pin: {touched}\n")
        # each new flop also gets two scan link buffers, and every new cell drives a net of its own
        added = len(cells) + 3 * len(new_registers)
        summary.write(f"estimate of cells added: {added}\n")
        summary.write(f"estimate of cells removed: {len(old_dead)}\n")
        summary.write(f"estimate of nets routed: {added + touched}\n")
        summary.write("cells by master:\n")
        for master, count in sorted(masters.items(), key=lambda item: -item[1])[:12]:
            summary.write(f"  {master} {count}\n")
    print(open(summary_path).read(), end="")


if __name__ == "__main__":
    main()
