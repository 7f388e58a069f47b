import fnmatch
import math
import os
import re
import sys
from collections import Counter

SIGNAL_LAYERS = ["M%d" % index for index in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}
SRAM_MASTERS = ("fakeram7_256x32", "fakeram_256x64")
# 42 macros up to release 1.5, 26 with the wide capture banks of release 1.6
SRAM_COUNTS = (42, 26)

# ports grouped by interface; clock and static ports carry no budget of their own
PORT_GROUPS = [
    ("west sample bus in", ["sin_*"]),
    ("east sample bus out", ["sout_*"]),
    ("report stream out", ["rpt_data*", "rpt_last", "rpt_valid"]),
    ("report ready in", ["rpt_ready"]),
    ("AHB in", ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]),
    ("AHB reset in", ["hresetn"]),
    ("AHB out", ["hrdata*", "hreadyout", "hresp"]),
    ("scan in", ["scan_in*"]),
    ("scan out", ["scan_out*"]),
    ("asynchronous in", ["pps", "core_rst_n"]),
]
UNBUDGETED = ["core_clk", "hclk", "scan_clk", "test_mode", "scan_en", "VDD", "VSS"]

# The model's tables are printed to 0.01 ps, and its output arcs are interpolated over load between the table
# points of 6.1 and 11.5 fF, which bracket the 4 fF port load plus the pin. The largest difference seen was
# 0.73 ps (east sample bus, setup at SS), against 740.7 ps of period.
TOLERANCE_PS = 1.0

USAGE = """usage: check_views.py layout DEF LEF GDS
       check_views.py wrapper HANDOFF_DIR CORNER
       check_views.py compare HANDOFF_DIR CORNER..."""

failures = []


def result(name, ok, text):
    print("%s %s: %s" % ("pass" if ok else "FAIL", name, text))
    if not ok:
        failures.append(name)


def side(box, die):
    x1, y1, x2, y2 = box
    width, height = die
    touches = []
    if x1 <= 0:
        touches.append("west")
    if x2 >= width:
        touches.append("east")
    if y1 <= 0:
        touches.append("south")
    if y2 >= height:
        touches.append("north")
    return touches[0] if len(touches) == 1 else "inside" if not touches else "corner"


def read_def(path):
    """Die size, pins {name: {layer: [boxes]}} and instance counts by master, in um."""
    die = None
    pins = {}
    masters = Counter()
    units = 1000.0
    section = None
    pin = None
    shapes = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                die = (numbers[2] / units, numbers[3] / units)
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS":
                    section = None
                else:
                    break
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] += 1
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    shapes = []
                    pins[pin] = {}
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    shapes.append((words[2], numbers))
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED", "COVER"):
                    x, y, orientation = float(words[3]), float(words[4]), words[6]
                    if orientation != "N":
                        raise ValueError("pin %s has orientation %s, which the readback does not turn" % (pin, orientation))
                    for layer, (dx1, dy1, dx2, dy2) in shapes:
                        box = ((x + dx1) / units, (y + dy1) / units, (x + dx2) / units, (y + dy2) / units)
                        pins[pin].setdefault(layer, []).append(box)
    return die, pins, masters


def read_klayout(path, lef_mode):
    """Outline, pins {name: {layer: [boxes]}}, obstruction layers, instance counts and empty cells."""
    import klayout.db as db

    options = db.LoadLayoutOptions()
    if lef_mode:
        technology = db.Technology()
        technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
        options = technology.load_layout_options
        options.lefdef_config.lef_files = [os.environ["TECH_LEF"]]
        options.lefdef_config.produce_obstructions = True
        options.lefdef_config.obstructions_suffix = ".OBS"
        options.lefdef_config.obstructions_datatype = 252
    layout = db.Layout()
    layout.read(path, options)
    top = layout.cell("lmu")
    if top is None:
        raise ValueError("no cell lmu in %s" % path)

    # layer numbers: metal n on n*10 (M1 on 19), pins on datatype 251, labels on 2, outline on 235/0
    names = {19: "M1"}
    names.update({10 * index: "M%d" % index for index in range(2, 10)})
    outline = None
    labels = []
    pin_boxes = {}
    obstructions = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        if (info.layer, info.datatype) == (235, 0):
            box = top.dbbox(index)
            outline = (box.left, box.bottom, box.right, box.top)
        elif info.layer in names and info.datatype == 2:
            for shape in shapes.each():
                if shape.is_text():
                    point = shape.text_dpos
                    labels.append((shape.text_string, names[info.layer], point.x, point.y))
        elif info.layer in names and info.datatype == 251:
            pin_boxes[names[info.layer]] = [shape.dbbox() for shape in shapes.each() if not shape.is_text()]
        elif info.datatype == 252:
            obstructions.add(info.name.split(".")[0] if info.name else names.get(info.layer, str(info.layer)))

    # each label names the pin shape under it
    pins = {}
    for name, layer, x, y in labels:
        under = [box for box in pin_boxes.get(layer, []) if box.left <= x <= box.right and box.bottom <= y <= box.top]
        if not under:
            raise ValueError("label %s on %s has no pin shape under it" % (name, layer))
        for box in under:
            pins.setdefault(name, {}).setdefault(layer, []).append((box.left, box.bottom, box.right, box.top))

    masters = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    empty = sorted(cell.name for cell in layout.each_cell() if cell.name in SRAM_MASTERS and cell.is_empty())
    return outline, pins, obstructions, masters, empty


def pin_table(pins, die):
    """{name: (layers, side)}; supply pins have no side."""
    table = {}
    for name, layers in pins.items():
        if name in ("VDD", "VSS"):
            table[name] = (tuple(sorted(layers)), "-")
        else:
            sides = {side(box, die) for boxes in layers.values() for box in boxes}
            table[name] = (tuple(sorted(layers)), sides.pop() if len(sides) == 1 else "mixed")
    return table


def compare_pins(view, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    changed = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    text = "%d pins (%d signal), names, layers and sides as in the DEF" % (
        len(found), len([name for name in found if name not in ("VDD", "VSS")]))
    if missing or extra or changed:
        text = "missing %s, extra %s, changed %s" % (
            missing[:5], extra[:5], ["%s %s -> %s" % (name, expected[name], found[name]) for name in changed[:5]])
    result(view + "_pins", not (missing or extra or changed), text)


def check_layout(def_path, lef_path, gds_path):
    die, def_pins, def_masters = read_def(def_path)
    expected = pin_table(def_pins, die)
    bad_sides = sorted(name for name, (layers, where) in expected.items() if where not in ("-", "west", "east", "north", "south"))
    result("def_pins", not bad_sides and len(expected) > 2,
           "%d signal pins, each on one edge of the %.3f x %.3f um die, and the supplies%s" % (
               len(expected) - 2, die[0], die[1], ", not on one edge: %s" % bad_sides[:5] if bad_sides else ""))

    # abstract
    try:
        outline, pins, obstructions, _, _ = read_klayout(lef_path, lef_mode=True)
    except Exception as error:
        result("lef_read", False, "%s: %s" % (lef_path, error))
    else:
        size = (outline[2] - outline[0], outline[3] - outline[1]) if outline else None
        result("lef_size", size is not None and all(math.isclose(a, b, abs_tol=1e-3) for a, b in zip(size, die)),
               "outline %s um, die %.3f x %.3f um" % ("%.3f x %.3f" % size if size else "missing", die[0], die[1]))
        compare_pins("lef", expected, pin_table(pins, die))
        supplies = {layer for name in ("VDD", "VSS") for layer in pins.get(name, {})}
        result("lef_supply", supplies == SUPPLY_LAYERS, "VDD and VSS pins on %s" % ", ".join(sorted(supplies)))
        result("lef_obstructions", sorted(obstructions) == SIGNAL_LAYERS,
               "obstructions on %s" % ", ".join(sorted(obstructions)))

    # stream
    try:
        outline, pins, _, masters, empty = read_klayout(gds_path, lef_mode=False)
    except Exception as error:
        result("gds_read", False, "%s: %s" % (gds_path, error))
    else:
        size = (outline[2] - outline[0], outline[3] - outline[1]) if outline else None
        result("gds_size", size is not None and all(math.isclose(a, b, abs_tol=1e-3) for a, b in zip(size, die)),
               "die outline %s um" % ("%.3f x %.3f" % size if size else "missing"))
        compare_pins("gds", expected, pin_table(pins, die))
        placed = {master: count for master, count in masters.items() if master in def_masters}
        differing = sorted(master for master in def_masters if placed.get(master, 0) != def_masters[master])
        result("gds_instances", not differing,
               "%d instances of %d masters as in the DEF" % (sum(placed.values()), len(placed)) if not differing else
               "counts differ from the DEF for %s" % ["%s %d/%d" % (m, placed.get(m, 0), def_masters[m]) for m in differing[:5]])
        srams = sum(masters[master] for master in SRAM_MASTERS)
        wanted = sum(def_masters.get(master, 0) for master in SRAM_MASTERS)
        result("gds_srams", srams == wanted and wanted in SRAM_COUNTS and len(empty) == len(SRAM_MASTERS),
               "%d SRAM instances of the empty cells %s, %d in the DEF" % (srams, ", ".join(empty), wanted))


def read_flat(path):
    ports = {}
    references = {}
    bounds = {}
    with open(path) as text:
        for line in text:
            words = line.rstrip("\n").split("\t")
            if words[0] == "port":
                ports[words[1]] = [float(word) for word in words[3:]]
            elif words[0] == "reference":
                references[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "bound":
                bounds[words[1]] = float(words[2])
    return ports, references, bounds


def write_wrapper(handoff, corner):
    """Verilog wrapper with one instance of the model, and its constraints translated to the block's pins.

    A port budget with a reference pin counts from the clock arrival at that pin, which the wrapper lacks: an input
    delay gains the pin's late arrival (early for -min) and an output delay loses its early arrival (late for -min).
    Derates stay, since the model's delay arcs are written without them; derates on library cells of the block go.
    """
    _, references, bounds = read_flat(os.path.join(handoff, "checks", "flat_%s.tsv" % corner))
    compare = os.path.join(handoff, "checks")

    with open(os.path.join(handoff, "lmu.v")) as text:
        netlist = text.read()
    header = netlist[:netlist.index(");")]
    ports = re.findall(r"(\w+)\s*[,)]?", header[header.index("(") + 1:])
    declarations = re.findall(r"^\s*((?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;)", netlist, re.M)
    with open(os.path.join(compare, "wrapper.v"), "w") as out:
        out.write("module lmu_wrapper (%s);\n" % ", ".join(ports))
        out.write("".join("  %s\n" % declaration for declaration in declarations))
        out.write("  lmu u_block (%s);\nendmodule\n" % ", ".join(".%s(%s)" % (port, port) for port in ports))

    with open(os.path.join(compare, "constraints_%s.sdc" % corner)) as text:
        commands = text.read().replace("\\\n", " ").splitlines()
    lines = []
    for command in commands:
        if command.startswith("#") or command.startswith("current_design") or "get_lib_cells" in command:
            continue
        match = re.match(r"(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^}]+)\}\] (.*)", command)
        if match:
            name, direction, delay, middle, reference, rest = match.groups()
            early, late = references[reference]
            side = "-max" if " -max" in middle else "-min"
            if direction == "input":
                delay = float(delay) + (late if side == "-max" else early)
            else:
                delay = float(delay) - (early if side == "-max" else late)
            command = "%s %.4f %s %s" % (name, delay, middle, rest)
        elif command.startswith("set_max_delay") and "-ignore_clock_latency" in command:
            # a latency-free bound loses the capture register's early clock arrival, one line for each port
            match = re.search(r"-from (\[list .*?\]\]|\[get_ports \{[^}]+\}\])", command)
            if match:
                value = float(command.split()[-1])
                for port in re.findall(r"get_ports \{([^}]+)\}", match.group(1)):
                    if port not in bounds:
                        raise ValueError("no capture arrival for the bound from %s" % port)
                    single = command.replace(match.group(1), "[get_ports {%s}]" % port)
                    lines.append("%s %.4f" % (single.rsplit(" ", 1)[0], value - bounds[port]))
                continue
        lines.append(command)
    with open(os.path.join(compare, "wrapper_%s.sdc" % corner), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("wrote %s/wrapper.v and wrapper_%s.sdc" % (compare, corner))


def group_of(port):
    for name, patterns in PORT_GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def worst(values):
    return min(values) if values else math.inf


def show(value):
    return "-" if math.isinf(value) else "%.2f" % (round(value, 2) + 0.0)


def compare_models(handoff, corners):
    rows = []
    for corner in corners:
        flat, _, _ = read_flat(os.path.join(handoff, "checks", "flat_%s.tsv" % corner))
        model, _, _ = read_flat(os.path.join(handoff, "checks", "model_%s.tsv" % corner))
        loose = sorted(port for port in flat if group_of(port) is None and port not in UNBUDGETED)
        result("model_%s_groups" % corner, not loose and set(model) | {"VDD", "VSS"} == set(flat),
               "every budgeted port in a group, wrapper ports as the block's" if not loose else "ports in no group: %s" % loose[:5])
        for check, column in (("setup", 0), ("hold", 1)):
            for name, _ in PORT_GROUPS:
                members = [port for port in flat if group_of(port) == name]
                with_credit = worst([flat[port][column] for port in members])
                without = worst([flat[port][column + 2] for port in members])
                timed = worst([model[port][column] for port in members if port in model])
                if math.isinf(without) and math.isinf(timed):
                    difference, ok = math.inf, True
                elif math.isinf(without) or math.isinf(timed):
                    difference, ok = math.inf, False
                else:
                    difference = timed - without
                    ok = abs(difference) <= TOLERANCE_PS
                rows.append((corner, check, name, with_credit, without, timed, difference, ok))

    table = ["corner  check  port group             flat  flat, no CRPR    model  model - flat"]
    for corner, check, name, with_credit, without, timed, difference, ok in rows:
        table.append("%-6s  %-5s  %-20s %7s  %13s  %7s  %12s%s" % (
            corner, check, name, show(with_credit), show(without), show(timed),
            show(difference) if ok or not math.isinf(difference) else "one untimed",
            "" if ok else "  beyond %.1f ps" % TOLERANCE_PS))
    with open(os.path.join(handoff, "checks", "model_table.txt"), "w") as out:
        out.write("\n".join(table) + "\n")
    print("\n".join(table))
    bad = [row for row in rows if not row[-1]]
    largest = max((abs(row[6]) for row in rows if not math.isinf(row[6])), default=0.0)
    result("model_slacks", not bad,
           "%d group figures of %s within %.1f ps of the flat block without reconvergence credit (largest %.2f ps)" % (
               len(rows), " and ".join(corners), TOLERANCE_PS, largest) if not bad else
           "%d group figures beyond %.1f ps: %s" % (len(bad), TOLERANCE_PS, ["%s %s %s" % row[:3] for row in bad[:4]]))


def main():
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    command = sys.argv[1]
    try:
        if command == "layout":
            check_layout(*sys.argv[2:5])
        elif command == "wrapper":
            write_wrapper(sys.argv[2], sys.argv[3])
        elif command == "compare":
            compare_models(sys.argv[2], sys.argv[3:])
        else:
            sys.exit(USAGE)
    except (OSError, ValueError, KeyError, IndexError) as error:
        result(command, False, "%s: %s" % (type(error).__name__, error))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
