#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

UNITS = [
    ("capture", "u_capture."),
    ("replica", "u_replica."),
    ("lanes", "u_correlator.g_lane"),
    ("correlator", "u_correlator."),
    ("bins", "u_bins."),
    ("leading edge", "u_leading_edge."),
    ("formatter", "u_formatter."),
    ("host", "u_host."),
    ("timebase", "u_timebase."),
    ("pass-through", "u_passthrough."),
    ("job control", "u_job_control."),
]
UNIT_ORDER = [name for name, _ in UNITS] + ["clock tree", "hold buffers", "spares", "tap and fill", "other"]

# cells placed by the flow, recognised by instance name
PHYSICAL = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_ROW|TAPCELL)")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_")
CLOCK_NAME = re.compile(r"^(clkbuf_|host_clock_delay|scan_clock_port|u_core_clock_mux\.|u_host_clock_mux\.)")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|remap)\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SCAN_OUT = re.compile(r"^scan_out_(gate|buffer)_")

SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")
MACRO_CELL = re.compile(r"^fakeram")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}
CLOCK_PORTS = ("core_clk", "hclk", "scan_clk")
VT = [("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001


class InputError(Exception):
    pass


# power report

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number}: expected 6 fields, got {len(fields)}: {line.strip()[:80]!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in {fields[2:]}")
            if any(not math.isfinite(value) or value < 0 for value in values):
                raise InputError(f"{path}:{number}: negative or non-finite power {fields[2:]}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9) + 1e-15:
                raise InputError(f"{path}:{number}: total {total} is not internal + switching + leakage")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_fixed_power(path):
    fixed, section = {}, None
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line.startswith("["):
                section = line.strip("[]")
            elif section == "power":
                found = re.match(r"macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)$", line)
                if found:
                    fixed[found.group(1)] = float(found.group(2))
    return fixed


def read_clock_energy(paths):
    energy = {}
    for path in paths:
        text = open(path).read()
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
        pin = re.search(r"pin\s*\(\s*clk\s*\)(.*?)\n    \}", text, re.S)
        if not cell or not pin:
            raise InputError(f"{path}: no cell or clk pin found")
        values = [float(value) for value in re.findall(r'values\s*\(\s*"([0-9.eE+-]+)', pin.group(1))]
        if not values:
            raise InputError(f"{path}: clk pin has no internal power")
        energy[cell.group(1)] = sum(values) / len(values) * 1e-12
    return energy


def read_clock_density(path):
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*\.u_macro)\.clk\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            if "u_macro.clk)" in line:
                found = pattern.match(line)
                if found:
                    density[found.group(1).replace("\\", "")] = float(found.group(2))
    return density


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[.(){},\[\]:=]")


def net_expression(tokens, position):
    token = tokens[position]
    if token == "{":
        nets, position = [], position + 1
        while tokens[position] != "}":
            inner, position = net_expression(tokens, position)
            nets += inner
            if tokens[position] == ",":
                position += 1
        return nets, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        return [None], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        name += "[" + tokens[position + 1] + "]"
        position += 3
    return [name], position


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells, ports = {}, {"input": set(), "output": set()}
    aliases = []
    for number, statement in enumerate(text.split(";")):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("module", "endmodule", "wire"):
            continue
        try:
            if tokens[0] in ("input", "output", "inout"):
                if tokens[1] == "[":
                    low, high = sorted((int(tokens[2]), int(tokens[4])))
                    for name in tokens[6:]:
                        if name != ",":
                            ports[tokens[0] if tokens[0] != "inout" else "input"].update(
                                f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    ports[tokens[0] if tokens[0] != "inout" else "input"].update(t for t in tokens[1:] if t != ",")
                continue
            if tokens[0] == "assign":
                left, position = net_expression(tokens, 1)
                right, _ = net_expression(tokens, position + 1)
                aliases += zip(left, right)
                continue
            cell, name = tokens[0], tokens[1]
            name = name[1:] if name.startswith("\\") else name
            if tokens[2] != "(":
                raise IndexError
            pins, position = [], 3
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise IndexError
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise IndexError
                nets, position = net_expression(tokens, position + 3)
                if tokens[position] != ")":
                    raise IndexError
                position += 1
                for net in nets:
                    if net is not None:
                        pins.append((pin, net, pin in OUTPUT_PINS))
            cells[name] = (cell, pins)
        except (IndexError, ValueError):
            raise InputError(f"{path}: cannot parse statement {number}: {' '.join(tokens)[:120]!r}")
    if not cells:
        raise InputError(f"{path}: no cell instances")
    return cells, ports, aliases


class Graph:
    def __init__(self, cells, ports, aliases):
        self.cells = cells
        self.driver, self.sinks = {}, collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, net, output in pins:
                if output:
                    self.driver[net] = name
                else:
                    self.sinks[net].append((name, pin))
        for port in ports["input"]:
            self.driver.setdefault(port, None)
        # an assign joins two nets, so the sinks of the port side move to the driven side
        for left, right in aliases:
            self.sinks[right] += self.sinks.pop(left, [])

    def outputs(self, name):
        return [net for pin, net, output in self.cells[name][1] if output]

    def inputs(self, name, clocks=True):
        return [net for pin, net, output in self.cells[name][1] if not output and (clocks or pin not in CLOCK_PINS)]

    def clock_cells(self):
        found, nets = set(), [port for port in CLOCK_PORTS]
        seen = set(nets)
        while nets:
            net = nets.pop()
            for name, pin in self.sinks.get(net, []):
                cell = self.cells[name][0]
                if MACRO_CELL.match(cell) or (SEQUENTIAL_CELL.match(cell) and not cell.startswith("ICG")):
                    continue
                if cell.startswith("ICG") and pin != "CLK":
                    continue
                found.add(name)
                for output in self.outputs(name):
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
        return found


def named_unit(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def vote(units):
    counts = collections.Counter(units)
    best = max(counts.values())
    return next(unit for unit in UNIT_ORDER if counts.get(unit) == best)


def attribute(graph, clock_cells):
    # Every cell that is not a named register, macro or clock gate gets the unit of the nearest
    # named cells that it feeds (walked backward from their data pins), by majority.
    unit = {}
    walkable = set()
    for name, (cell, pins) in graph.cells.items():
        if PHYSICAL.match(name) or SPARE.match(name) or name in clock_cells and not cell.startswith("ICG"):
            continue
        found = named_unit(name)
        if found:
            unit[name] = found
        elif name.startswith("u_"):
            unit[name] = "other"
        else:
            walkable.add(name)
    frontier = set(unit)
    while frontier:
        candidates = set()
        for name in frontier:
            for net in graph.inputs(name, clocks=False):
                driver = graph.driver.get(net)
                if driver in walkable and driver not in unit:
                    candidates.add(driver)
        assigned = {}
        for name in candidates:
            votes = [unit[sink] for net in graph.outputs(name) for sink, pin in graph.sinks.get(net, [])
                     if sink in unit and pin not in CLOCK_PINS]
            if votes:
                assigned[name] = vote(votes)
        unit.update(assigned)
        frontier = set(assigned)
    # cells that feed only ports or nothing take the unit of their drivers
    changed = True
    while changed:
        changed = False
        assigned = {}
        for name in walkable - set(unit):
            votes = [unit[graph.driver[net]] for net in graph.inputs(name)
                     if graph.driver.get(net) in unit]
            if votes:
                assigned[name] = vote(votes)
        if assigned:
            unit.update(assigned)
            changed = True
    return unit


# breakdown

def kind_of(name, cell, clock_cells):
    if PHYSICAL.match(name) or PHYSICAL_CELL.match(cell):
        return "tap and fill"
    if SPARE.match(name):
        return "spare"
    if MACRO_CELL.match(cell):
        return "SRAM macro"
    if name in clock_cells or CLOCK_NAME.match(name):
        return "clock gate" if cell.startswith("ICG") else "clock tree"
    if HOLD.match(name):
        return "hold buffer"
    if REPAIR.match(name):
        return "repair (" + re.sub(r"\d+$", "", name) + ")"
    if PORT_BUFFER.match(name):
        return "port buffer"
    if SCAN_OUT.match(name):
        return "scan out"
    if SEQUENTIAL_CELL.match(cell):
        return "register"
    return "logic"


def category_of(cell, kind):
    if kind == "tap and fill":
        return "tap and fill"
    if MACRO_CELL.match(cell):
        return "macro"
    if kind in ("clock tree", "clock gate"):
        return "clock"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    return "combinational"


def report_unit(name, kind, function_unit):
    if kind == "tap and fill":
        return "tap and fill"
    if kind == "spare":
        return "spares"
    if kind == "clock tree":
        return "clock tree"
    if kind == "hold buffer":
        return "hold buffers"
    return function_unit or "other"


def vt_of(cell):
    if MACRO_CELL.match(cell):
        return "macro"
    for suffix, label in VT:
        if cell.endswith(suffix):
            return label
    return "other"


def mw(value):
    return f"{value * 1e3:.3f}"


def table(title, headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    out = [title, "-" * len(title), "", rule, line(headers), rule]
    if rows and rows[-1][0] == "total":
        out += [line(row) for row in rows[:-1]] + [rule, line(rows[-1])]
    else:
        out += [line(row) for row in rows]
    return "\n".join(out + [rule, ""])


class Sum:
    def __init__(self):
        self.cells, self.internal, self.switching, self.leakage, self.total = 0, 0.0, 0.0, 0.0, 0.0
        self.extra = collections.defaultdict(float)

    def add(self, row, count=1):
        self.cells += count
        self.internal += row[1]
        self.switching += row[2]
        self.leakage += row[3]
        self.total += row[4]


def check(label, value, reference, failures):
    difference = (value - reference) / reference if reference else (0.0 if value == 0 else math.inf)
    if abs(difference) > TOLERANCE:
        failures.append(f"{label}: {value:.4f} mW against {reference:.4f} mW ({difference * 100:+.3f} %)")
    return [label, f"{value:.3f}", f"{reference:.3f}", f"{difference * 100:+.4f}"]


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit, category and threshold voltage")
    parser.add_argument("--signoff", default="build/signoff/lmu_1500_status",
                        help="sign-off run folder with power/instances.tsv and report.json")
    parser.add_argument("--netlist", default="build/lmu_1500_status/route.v")
    parser.add_argument("--limits", default="signoff/lmu_1500.limits.toml")
    parser.add_argument("--instances", help="power table, default SIGNOFF/power/instances.tsv")
    parser.add_argument("--report", help="sign-off report, default SIGNOFF/report.json")
    parser.add_argument("--activity", help="pin activity of the power run, default SIGNOFF/activity/activity.tcl")
    parser.add_argument("--macro-lib", nargs="*", help="macro Liberty files, default SIGNOFF/power/macro*.lib")
    parser.add_argument("--units", help="write instance, kind and unit of every cell to this file")
    arguments = parser.parse_args()

    signoff = arguments.signoff
    instances_path = arguments.instances or os.path.join(signoff, "power", "instances.tsv")
    report_path = arguments.report or os.path.join(signoff, "report.json")
    activity_path = arguments.activity or os.path.join(signoff, "activity", "activity.tcl")
    macro_libs = arguments.macro_lib
    if macro_libs is None:
        folder = os.path.join(signoff, "power")
        macro_libs = sorted(os.path.join(folder, f) for f in os.listdir(folder) if re.match(r"macro\d+\.lib$", f))

    try:
        rows = read_instances(instances_path)
        figures = json.load(open(report_path))["figures"]
        fixed_power = read_fixed_power(arguments.limits)
        clock_energy = read_clock_energy(macro_libs)
        clock_density = read_clock_density(activity_path) if os.path.exists(activity_path) else {}
        cells, ports, aliases = read_netlist(arguments.netlist)
    except (InputError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # the power table and the netlist must list the same cells
    missing = [name for name in rows if name not in cells and not PHYSICAL.match(name)]
    extra = [name for name in cells if name not in rows]
    if missing or extra:
        print(f"error: {len(missing)} cells of the power table are not in the netlist (first {missing[:3]}), "
              f"{len(extra)} cells of the netlist are not in the power table (first {extra[:3]})", file=sys.stderr)
        return 1

    graph = Graph(cells, ports, aliases)
    clock_cells = graph.clock_cells()
    function_unit = attribute(graph, clock_cells)

    by_unit = collections.defaultdict(Sum)
    by_category = collections.defaultdict(Sum)
    by_vt = collections.defaultdict(Sum)
    by_kind = collections.defaultdict(Sum)
    served = collections.defaultdict(Sum)
    macros = collections.defaultdict(Sum)
    total = Sum()
    fixed_total = 0.0
    listing = []
    for name, row in rows.items():
        cell = row[0]
        kind = kind_of(name, cell, clock_cells)
        unit = report_unit(name, kind, function_unit.get(name))
        category = category_of(cell, kind)
        total.add(row)
        by_unit[unit].add(row)
        by_category[category].add(row)
        by_kind[kind].add(row)
        if kind != "tap and fill":
            by_vt[vt_of(cell)].add(row)
        if category == "sequential":
            by_unit[unit].extra["registers"] += row[4]
        if kind in ("hold buffer",) or kind.startswith("repair"):
            served[function_unit.get(name) or "other"].add(row)
            served[function_unit.get(name) or "other"].extra[kind.split()[0]] += row[4]
        if MACRO_CELL.match(cell):
            if cell not in fixed_power:
                print(f"error: no fixed power for macro {cell} in {arguments.limits}", file=sys.stderr)
                return 1
            fixed = fixed_power[cell] * 1e-3
            fixed_total += fixed
            by_unit[unit].extra["sram"] += row[4]
            by_unit[unit].extra["fixed"] += fixed
            density = clock_density.get(name, 2.0 / (figures["period_core_clk_ns"] * 1e-9))
            clock = clock_energy[cell] * density
            macros[cell].add(row)
            macros[cell].extra["clock"] += clock
            macros[cell].extra["fixed"] += fixed
            macros[cell].extra["density"] += density
        listing.append(f"{name}\t{cell}\t{kind}\t{unit}\t{function_unit.get(name, '')}")

    if arguments.units:
        with open(arguments.units, "w") as handle:
            handle.write("instance\tcell\tkind\tunit\tfunction_unit\n" + "\n".join(sorted(listing)) + "\n")

    failures = []
    out = []

    # sums against the sign-off report
    checks = [
        check("internal", total.internal * 1e3, figures["internal_power_mw"], failures),
        check("switching", total.switching * 1e3, figures["switching_power_mw"], failures),
        check("leakage", total.leakage * 1e3, figures["leakage_power_mw"], failures),
        check("cells, all", total.total * 1e3,
              figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"], failures),
        check("macros, Liberty and fixed", (by_category["macro"].total + fixed_total) * 1e3,
              figures["macro_power_mw"], failures),
        check("power_mw (cells and fixed)", (total.total + fixed_total) * 1e3, figures["power_mw"], failures),
    ]
    for label, part in (("units", by_unit), ("categories", by_category), ("kinds", by_kind)):
        summed = sum(value.total for value in part.values())
        if abs(summed - total.total) > TOLERANCE * total.total:
            failures.append(f"{label} add up to {summed * 1e3:.4f} mW, not {total.total * 1e3:.4f} mW")
    summed_vt = sum(value.total for value in by_vt.values()) + by_kind["tap and fill"].total
    if abs(summed_vt - total.total) > TOLERANCE * total.total:
        failures.append(f"threshold voltages add up to {summed_vt * 1e3:.4f} mW")

    out.append(f"Power of {os.path.normpath(signoff)} with {arguments.netlist}")
    out.append("")

    headers = ["unit", "cells", "internal", "switching", "leakage", "total", "share %", "registers", "SRAM",
               "fixed", "sign-off"]
    body = []
    all_total = total.total + fixed_total
    for unit in UNIT_ORDER:
        value = by_unit.get(unit)
        if not value:
            continue
        body.append([unit, value.cells, mw(value.internal), mw(value.switching), mw(value.leakage), mw(value.total),
                     f"{100 * (value.total + value.extra['fixed']) / all_total:.1f}",
                     mw(value.extra["registers"]), mw(value.extra["sram"]), mw(value.extra["fixed"]), mw(value.total + value.extra["fixed"])])
    body.append(["total", total.cells, mw(total.internal), mw(total.switching), mw(total.leakage), mw(total.total),
                 "100.0", mw(by_category["sequential"].total), mw(by_category["macro"].total), mw(fixed_total), mw(all_total)])
    out.append(table("Power by unit (mW)", headers, body))
    out.append("registers and SRAM are the Liberty power of the unit's registers and macros (part of total); fixed "
               "is the macros' fixed active power of the sign-off configuration; sign-off = total + fixed; share is "
               "of the sign-off total.\n")

    headers = ["category", "cells", "internal", "switching", "leakage", "total", "report"]
    reported = {"macro": figures["macro_power_mw"] - fixed_total * 1e3, "clock": figures["clock_power_mw"],
                "sequential": figures["sequential_power_mw"], "combinational": figures["combinational_power_mw"]}
    body = []
    for category in ("macro", "clock", "sequential", "combinational", "tap and fill"):
        value = by_category.get(category, Sum())
        body.append([category, value.cells, mw(value.internal), mw(value.switching), mw(value.leakage),
                     mw(value.total), f"{reported[category]:.3f}" if category in reported else ""])
    body.append(["total", total.cells, mw(total.internal), mw(total.switching), mw(total.leakage), mw(total.total),
                 f"{sum(reported.values()):.3f}"])
    out.append(table("Power by category (mW)", headers, body))
    out.append("report is the sign-off report's group figure (macro less the fixed power).\n")

    headers = ["macro", "count", "internal", "clk pin", "other pins", "switching", "leakage", "Liberty", "fixed",
               "clk toggles/s"]
    body = []
    whole = Sum()
    for cell, value in sorted(macros.items()):
        clock = value.extra["clock"]
        data = value.internal - clock
        separable = data > -1e-6 * value.internal
        body.append([cell, value.cells, mw(value.internal), mw(clock) if separable else "n/a",
                     mw(data) if separable else "n/a", mw(value.switching), mw(value.leakage), mw(value.total),
                     mw(value.extra["fixed"]), f"{value.extra['density'] / value.cells:.4g}"])
        whole.add((cell, value.internal, value.switching, value.leakage, value.total), value.cells)
        whole.extra["clock"] += clock
        whole.extra["fixed"] += value.extra["fixed"]
    body.append(["total", whole.cells, mw(whole.internal), mw(whole.extra["clock"]),
                 mw(whole.internal - whole.extra["clock"]), mw(whole.switching), mw(whole.leakage), mw(whole.total),
                 mw(whole.extra["fixed"]), ""])
    energies = ", ".join(f"{cell} {energy * 1e12:.3f} pJ" for cell, energy in sorted(clock_energy.items()))
    out.append(table("SRAM macros (mW)", headers, body))
    out.append(f"clk pin = Liberty clk energy per edge ({energies}) x clk toggles per second "
               f"({'from ' + os.path.basename(activity_path) if clock_density else 'two per core_clk period'}); "
               "other pins = internal less clk pin.\n")

    headers = ["Vt", "cells", "internal", "switching", "leakage", "total"]
    body = []
    for label in ("LVT", "RVT", "SLVT", "macro", "other"):
        value = by_vt.get(label)
        if value:
            body.append([label, value.cells, mw(value.internal), mw(value.switching), mw(value.leakage),
                         mw(value.total)])
    counted = Sum()
    for value in by_vt.values():
        counted.add((None, value.internal, value.switching, value.leakage, value.total), value.cells)
    body.append(["total", counted.cells, mw(counted.internal), mw(counted.switching), mw(counted.leakage),
                 mw(counted.total)])
    out.append(table("Power by threshold voltage (mW)", headers, body))
    out.append(f"Tap, fill and end cells ({by_kind['tap and fill'].cells}) are left out.\n")

    headers = ["kind", "cells", "internal", "switching", "leakage", "total"]
    body = []
    for kind, value in sorted(by_kind.items(), key=lambda item: -item[1].total):
        body.append([kind, value.cells, mw(value.internal), mw(value.switching), mw(value.leakage), mw(value.total)])
    body.append(["total", total.cells, mw(total.internal), mw(total.switching), mw(total.leakage), mw(total.total)])
    out.append(table("Power by kind of cell (mW)", headers, body))

    headers = ["unit served", "cells", "hold", "repair", "total"]
    body = []
    whole = Sum()
    for unit in UNIT_ORDER:
        value = served.get(unit)
        if value:
            body.append([unit, value.cells, mw(value.extra["hold"]), mw(value.extra["repair"]), mw(value.total)])
            whole.add((None, value.internal, value.switching, value.leakage, value.total), value.cells)
            for key in ("hold", "repair"):
                whole.extra[key] += value.extra[key]
    body.append(["total", whole.cells, mw(whole.extra["hold"]), mw(whole.extra["repair"]), mw(whole.total)])
    out.append(table("Hold and repair cells by the unit they serve (mW)", headers, body))
    out.append("Repair cells (rebuffer, load_slew, remap) are counted in their unit above; hold buffers in "
               "their own row.\n")

    headers = ["figure", "this table", "report", "difference %"]
    out.append(table("Check against report.json (mW)", headers, checks))
    print("\n".join(out))
    if failures:
        for failure in failures:
            print(f"error: {failure}", file=sys.stderr)
        return 1
    print(f"All sums agree with {os.path.basename(report_path)} within {TOLERANCE * 100:g} %.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
