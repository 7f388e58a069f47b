#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

CORNERS = ("ss", "ff")

# first entry of these tables, by timing type
TABLES = {
    "rising_edge": ("cell_rise", "cell_fall"),
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
}
LATENCY_TYPES = ("max_clock_tree_path", "min_clock_tree_path")
LATENCY_TABLES = ("cell_rise", "cell_fall")

# port groups by bus base name, first match wins
GROUPS = [
    ("rpt_data, rpt_last", ["rpt_data", "rpt_last"]),
    ("rpt_valid", ["rpt_valid"]),
    ("sout_*", ["sout_*"]),
    ("hrdata, hreadyout, hresp", ["hrdata", "hreadyout", "hresp"]),
    ("sin_*", ["sin_*"]),
    ("hwdata, haddr, hsize, hwrite", ["hwdata", "haddr", "hsize", "hwrite"]),
    ("hsel, htrans, hready", ["hsel", "htrans", "hready"]),
    ("hresetn, rpt_ready, pps, core_rst_n", ["hresetn", "rpt_ready", "pps", "core_rst_n"]),
    ("scan_in*, scan_out*", ["scan_in*", "scan_out*"]),
]
OTHER = "other"

TIME_UNITS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+) |
    (?P<newline>\n) |
    (?P<continuation>\\[ \t\r]*\n) |
    (?P<comment>/\*.*?\*/) |
    (?P<string>"(?:[^"\\\n]|\\.)*") |
    (?P<punct>[(){}:;,]) |
    (?P<word>[A-Za-z0-9_.+\-\[\]!'*&|^~$<>=/#@%?]+)
''', re.VERBOSE | re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(path, text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError("%s:%d: cannot parse near %r" % (path, line, text[position:position + 20]))
        kind = match.lastgroup
        value = match.group()
        if kind in ("string", "punct", "word"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


def parse(path):
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(path, text)
    index = 0

    def expect(value):
        nonlocal index
        kind, token, line = tokens[index]
        if token != value or kind == "string":
            raise LibertyError("%s:%d: expected %r, found %r" % (path, line, value, token or "end of file"))
        index += 1

    def value_token():
        nonlocal index
        kind, token, line = tokens[index]
        if kind not in ("word", "string"):
            raise LibertyError("%s:%d: expected a value, found %r" % (path, line, token or "end of file"))
        index += 1
        return token[1:-1] if kind == "string" else token, line

    def arguments():
        values = []
        expect("(")
        while tokens[index][1] != ")" or tokens[index][0] == "string":
            values.append(value_token())
            if tokens[index][1] == "," and tokens[index][0] == "punct":
                expect(",")
            elif tokens[index][1] != ")":
                raise LibertyError("%s:%d: expected ',' or ')', found %r"
                                   % (path, tokens[index][2], tokens[index][1] or "end of file"))
        expect(")")
        return values

    def body(group):
        nonlocal index
        while True:
            kind, token, line = tokens[index]
            if kind == "punct" and token == "}":
                index += 1
                return
            if kind != "word":
                raise LibertyError("%s:%d: expected a statement, found %r" % (path, line, token or "end of file"))
            index += 1
            if tokens[index][1] == ":":
                index += 1
                value, _ = value_token()
                expect(";")
                group.attributes[token] = (value, line)
            elif tokens[index][1] == "(":
                values = arguments()
                if tokens[index][1] == "{":
                    index += 1
                    child = Group(token, [value for value, _ in values], line)
                    group.groups.append(child)
                    body(child)
                else:
                    expect(";")
                    group.complex.append((token, values, line))
            else:
                raise LibertyError("%s:%d: expected ':' or '(' after %r" % (path, line, token))

    kind, token, line = tokens[index]
    if token != "library":
        raise LibertyError("%s:%d: expected a library group" % (path, line))
    index += 1
    values = arguments()
    expect("{")
    library = Group("library", [value for value, _ in values], line)
    body(library)
    if tokens[index][0] != "end":
        raise LibertyError("%s:%d: text after the library group" % (path, tokens[index][2]))
    return library


def number(path, text, line):
    try:
        return float(text)
    except ValueError:
        raise LibertyError("%s:%d: %r is not a number" % (path, line, text)) from None


def numbers(path, text, line):
    return [number(path, field.strip(), line) for field in text.split(",")]


def indices(path, group):
    points = {}
    for name, values, line in group.complex:
        if name in ("index_1", "index_2", "index_3"):
            if len(values) != 1:
                raise LibertyError("%s:%d: %s takes one string" % (path, line, name))
            points[int(name[-1])] = numbers(path, values[0][0], values[0][1])
    return [points[dimension] for dimension in sorted(points)]


def read_template(path, group):
    variables = [group.attributes[name][0] for name in ("variable_1", "variable_2", "variable_3")
                 if name in group.attributes]
    return variables, indices(path, group)


def read_table(path, table, templates, scale):
    """First value of the first row and the table point it stands at, after checking every row."""
    rows = None
    for name, values, line in table.complex:
        if name != "values":
            continue
        if rows is not None:
            raise LibertyError("%s:%d: second values() in %s" % (path, line, table.kind))
        rows = [numbers(path, text, row_line) for text, row_line in values]
    if not rows:
        raise LibertyError("%s:%d: %s has no values" % (path, table.line, table.kind))
    if len({len(row) for row in rows}) != 1:
        raise LibertyError("%s:%d: %s has rows of unequal length" % (path, table.line, table.kind))

    template = table.arguments[0] if table.arguments else "scalar"
    if template == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise LibertyError("%s:%d: scalar %s has more than one value" % (path, table.line, table.kind))
        return rows[0][0] * scale, ()
    if template not in templates:
        raise LibertyError("%s:%d: %s uses unknown template %s" % (path, table.line, table.kind, template))
    variables, points = templates[template]
    points = indices(path, table) or points

    # a cut row or column must not pass as a smaller table
    shape = tuple(len(axis) for axis in points)
    found = (len(rows[0]),) if len(shape) == 1 and len(rows) == 1 else (len(rows), len(rows[0]))
    if found != shape:
        raise LibertyError("%s:%d: %s is %s, template %s is %s"
                           % (path, table.line, table.kind, "x".join(map(str, found)), template,
                              "x".join(map(str, shape))))
    return rows[0][0] * scale, tuple(zip(variables, (axis[0] for axis in points)))


def read_library(path):
    library = parse(path)

    unit, line = library.attributes.get("time_unit", ("1ns", library.line))
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-z]+)\s*", unit)
    if not match or match.group(2) not in TIME_UNITS:
        raise LibertyError("%s:%d: time_unit %r not understood" % (path, line, unit))
    scale = float(match.group(1)) * TIME_UNITS[match.group(2)]

    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.arguments[0]] = read_template(path, template)

    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError("%s: expected one cell, found %d" % (path, len(cells)))

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))

    arcs = {}
    latency = {}
    for pin in pins:
        for name in (name.strip() for argument in pin.arguments for name in argument.split(",")):
            for timing in pin.find("timing"):
                timing_type, _ = timing.attributes.get("timing_type", ("combinational", timing.line))
                related, _ = timing.attributes.get("related_pin", ("", timing.line))
                tables = {table.kind: table for table in timing.groups}

                if timing_type in LATENCY_TYPES:
                    for kind in LATENCY_TABLES:
                        if kind in tables:
                            latency[name, timing_type, kind] = read_table(path, tables[kind], templates, scale)[0]
                    continue
                if timing_type not in TABLES:
                    continue

                # The writer puts the early times in the group with an sdf_cond and the late ones in its twin, so
                # the side is part of the key to keep the two apart.
                side = "early" if "sdf_cond" in timing.attributes else "late"
                if not related.split():
                    raise LibertyError("%s:%d: %s arc of %s has no related_pin" % (path, timing.line, timing_type, name))
                for kind in TABLES[timing_type]:
                    if kind not in tables:
                        raise LibertyError("%s:%d: %s arc of %s from %s has no %s"
                                           % (path, timing.line, timing_type, name, related, kind))
                    value = read_table(path, tables[kind], templates, scale)
                    for related_pin in related.split():
                        key = (name, related_pin, timing_type, kind, side)
                        if key in arcs:
                            raise LibertyError("%s:%d: arc %s given twice" % (path, timing.line, " ".join(key)))
                        arcs[key] = value

    if not arcs:
        raise LibertyError("%s: no clock-to-output, setup or hold arcs" % path)
    return library.arguments[0] if library.arguments else "", arcs, latency


def group_of(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for label, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return label
    return OTHER


def span(values, signed=True, digits=1):
    if not values:
        return "-"
    low, high = min(values), max(values)
    form = "%+.*f" if signed else "%.*f"
    if round(low, digits) == round(high, digits):
        return form % (digits, low)
    return (form + " to " + form) % (digits, low, digits, high)


KINDS = {"rising_edge": "clock-to-output", "setup_rising": "setup", "hold_rising": "hold"}
ORDER = [label for label, _ in GROUPS] + [OTHER]


def collect(data, side, edges):
    rows = {}
    for corner in CORNERS:
        old_arcs, new_arcs = data["old", corner][0], data["new", corner][0]
        for key in old_arcs:
            pin, related, timing_type, table, arc_side = key
            if arc_side != side or not table.startswith(edges):
                continue
            old, new = old_arcs[key][0], new_arcs[key][0]
            figures = rows.setdefault((group_of(pin), KINDS[timing_type]), {}).setdefault(
                corner, {"change": [], "old": [], "new": [], "pins": set()})
            figures["change"].append(new - old)
            figures["old"].append(old)
            figures["new"].append(new)
            figures["pins"].add(pin)
    kinds = list(KINDS.values())
    return [(key, rows[key]) for key in sorted(rows, key=lambda key: (ORDER.index(key[0]), kinds.index(key[1])))]


def print_changes(title, rows):
    print(title)
    header = "%-36s %-16s %5s %7s  %-18s %-18s" % ("group", "arcs", "pins", "entries", "SS", "FF")
    print(header)
    print("-" * len(header))
    for (group, kind), figures in rows:
        print("%-36s %-16s %5d %7d  %-18s %-18s" % (group, kind, len(figures["ss"]["pins"]),
                                                   len(figures["ss"]["change"]), span(figures["ss"]["change"]),
                                                   span(figures["ff"]["change"])))
    print()


def print_absolute(title, rows, names):
    print(title)
    header = "%-36s %-16s  %-16s %-16s %-16s %-16s" % (
        "group", "arcs", "SS " + names["old"], "SS " + names["new"], "FF " + names["old"], "FF " + names["new"])
    print(header)
    print("-" * len(header))
    for (group, kind), figures in rows:
        print("%-36s %-16s  %-16s %-16s %-16s %-16s" % (group, kind,
                                                       span(figures["ss"]["old"], False),
                                                       span(figures["ss"]["new"], False),
                                                       span(figures["ff"]["old"], False),
                                                       span(figures["ff"]["new"], False)))
    print()


def print_points(data, names):
    moved = {}
    for corner in CORNERS:
        old_arcs, new_arcs = data["old", corner][0], data["new", corner][0]
        for key in old_arcs:
            old_point, new_point = old_arcs[key][1], new_arcs[key][1]
            if old_point == new_point:
                continue
            entry = moved.setdefault((corner, group_of(key[0]), KINDS[key[2]]), {"count": 0})
            entry["count"] += 1
            for (variable, old), (_, new) in zip(old_point, new_point):
                if old != new:
                    figures = entry.setdefault(variable, {"old": [], "new": [], "change": []})
                    figures["old"].append(old)
                    figures["new"].append(new)
                    figures["change"].append(new - old)

    print("First table points that differ between the releases.")
    if not moved:
        print("none")
        print()
        return
    header = "%-6s %-36s %-16s %5s  %-30s %-18s %-18s %-18s" % (
        "corner", "group", "arcs", "count", "variable", names["old"], names["new"], "change")
    print(header)
    print("-" * len(header))
    kinds = list(KINDS.values())
    for corner, group, kind in sorted(moved, key=lambda key: (CORNERS.index(key[0]), ORDER.index(key[1]),
                                                              kinds.index(key[2]))):
        entry = moved[corner, group, kind]
        for variable in sorted(name for name in entry if name != "count"):
            figures = entry[variable]
            print("%-6s %-36s %-16s %5d  %-30s %-18s %-18s %-18s" % (
                corner.upper(), group, kind, entry["count"], variable, span(figures["old"], False, 4),
                span(figures["new"], False, 4), span(figures["change"], True, 4)))
    print()


def print_latency(data, names):
    print("Clock tree path, first entry (rise / fall), ps.")
    header = "%-6s %-10s %-20s %-16s %-16s %-16s" % ("corner", "clock", "attribute", names["old"], names["new"],
                                                     "change")
    print(header)
    print("-" * len(header))
    for corner in CORNERS:
        old_latency, new_latency = data["old", corner][1], data["new", corner][1]
        clocks = sorted({key[0] for key in old_latency} | {key[0] for key in new_latency})
        for clock in clocks:
            for timing_type in LATENCY_TYPES:
                pairs = [[latency.get((clock, timing_type, kind)) for kind in LATENCY_TABLES]
                         for latency in (old_latency, new_latency)]
                text = ["-" if None in pair else "%.1f / %.1f" % tuple(pair) for pair in pairs]
                if None in pairs[0] or None in pairs[1]:
                    change = "unpaired"
                else:
                    change = "%+.1f / %+.1f" % tuple(new - old for old, new in zip(*pairs))
                print("%-6s %-10s %-20s %-16s %-16s %-16s" % (corner.upper(), clock, timing_type, text[0], text[1],
                                                             change))
    print()


def main():
    parser = argparse.ArgumentParser(description="First-entry change of a block's Liberty arcs between releases.")
    parser.add_argument("old_ss")
    parser.add_argument("old_ff")
    parser.add_argument("new_ss")
    parser.add_argument("new_ff")
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    options = parser.parse_args()

    paths = {("old", "ss"): options.old_ss, ("old", "ff"): options.old_ff,
             ("new", "ss"): options.new_ss, ("new", "ff"): options.new_ff}
    names = {"old": options.old_name, "new": options.new_name}

    data = {}
    try:
        for (release, corner), path in paths.items():
            library, arcs, latency = read_library(path)
            if not library.endswith("_" + corner):
                raise LibertyError("%s: library %s given as corner %s" % (path, library, corner))
            data[release, corner] = (arcs, latency)
    except (LibertyError, OSError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1

    # pairing
    unpaired = []
    for corner in CORNERS:
        old_arcs, new_arcs = data["old", corner][0], data["new", corner][0]
        for release, mine, theirs in (("old", old_arcs, new_arcs), ("new", new_arcs, old_arcs)):
            for key in sorted(set(mine) - set(theirs)):
                unpaired.append("unpaired arc, %s, %s only: %s" % (corner, names[release], " ".join(key)))
        for key in sorted(set(old_arcs) & set(new_arcs)):
            old_axes = [variable for variable, _ in old_arcs[key][1]]
            new_axes = [variable for variable, _ in new_arcs[key][1]]
            if old_axes != new_axes:
                unpaired.append("table axes differ, %s: %s is over %s in %s and over %s in %s"
                                % (corner, " ".join(key), ", ".join(old_axes), names["old"], ", ".join(new_axes),
                                   names["new"]))
    if unpaired:
        for line in unpaired:
            print("error: " + line, file=sys.stderr)
        print("error: %d arcs cannot be paired" % len(unpaired), file=sys.stderr)
        return 1

    print("Release %s to release %s, first entry of each table (smallest input slew and load), ps."
          % (names["old"], names["new"]))
    for corner in CORNERS:
        print("%s: %s -> %s" % (corner.upper(), paths["old", corner], paths["new", corner]))
    for corner in CORNERS:
        print("%s: %d arcs paired" % (corner.upper(), len(data["old", corner][0])))
    print()

    late = collect(data, "late", ("cell_", "rise_", "fall_"))
    print_changes("Change, late arcs, rise and fall.", late)
    print_changes("Change, late arcs, rise only (cell_rise, rise_constraint).",
                  collect(data, "late", ("cell_rise", "rise_")))
    early = collect(data, "early", ("cell_", "rise_", "fall_"))
    print_changes("Change, early arcs (groups with an sdf_cond), rise and fall.", early)
    print_absolute("Absolute first entries, late arcs, rise and fall, ps.", late, names)
    print_absolute("Absolute first entries, early arcs, rise and fall, ps.", early, names)
    print_points(data, names)
    print_latency(data, names)
    return 0


if __name__ == "__main__":
    sys.exit(main())
