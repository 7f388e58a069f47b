#!/usr/bin/env python3

import argparse
import pathlib
import re
import shutil
import sys

WRAPPERS = ("lmu_sram_256x32.sv", "lmu_sram_256x64.sv")
MACROS = ("fakeram7_256x32", "fakeram_256x64")
GATE_MODULE = "lmu_clock_gate"
GATE_PINS = {"clock", "enable", "test_enable", "clock_out"}


class TransformError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise TransformError("unbalanced parentheses")


def find_instances(code, module):
    # code has its comments blanked, so offsets match the original text
    found = []
    for match in re.finditer(r"\b%s\s+(\w+)\s*\(" % re.escape(module), code):
        open_index = match.end() - 1
        close_index = closing_paren(code, open_index)
        end = re.compile(r"\s*;").match(code, close_index + 1)
        if not end:
            raise TransformError("instance %s of %s has no closing ';'" % (match.group(1), module))
        found.append({
            "name": match.group(1),
            "start": match.start(),
            "end": end.end(),
            "pins": parse_pins(code[open_index + 1:close_index]),
        })
    return found


def parse_pins(body):
    pins = {}
    position = 0
    while True:
        match = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(body, position)
        if not match:
            break
        open_index = match.end() - 1
        close_index = closing_paren(body, open_index)
        pins[match.group(1)] = body[open_index + 1:close_index].strip()
        position = close_index + 1
    if body[position:].strip():
        raise TransformError("connections not by name: %r" % body[position:].strip())
    return pins


def line_start(text, index):
    return text.rfind("\n", 0, index) + 1


def transform(text, file_name):
    code = strip_comments(text)
    gates = find_instances(code, GATE_MODULE)
    macros = [instance for module in MACROS for instance in find_instances(code, module)]
    if len(gates) != 1 or len(macros) != 1:
        raise TransformError("%s: expected one clock gate and one macro, found %d and %d"
                             % (file_name, len(gates), len(macros)))
    gate, macro = gates[0], macros[0]

    if set(gate["pins"]) != GATE_PINS:
        raise TransformError("%s: gate %s has pins %s" % (file_name, gate["name"], sorted(gate["pins"])))
    gated_clock = gate["pins"]["clock_out"]
    if not re.fullmatch(r"\w+", gated_clock):
        raise TransformError("%s: gate output %r is not a plain net" % (file_name, gated_clock))
    if macro["pins"].get("clk") != gated_clock:
        raise TransformError("%s: macro clk is %r, not the gate output %r"
                             % (file_name, macro["pins"].get("clk"), gated_clock))
    if "ce_in" not in macro["pins"]:
        raise TransformError("%s: macro has no ce_in connection" % file_name)

    # the gated clock must feed nothing but the macro clk
    uses = [m.start() for m in re.finditer(r"\b%s\b" % gated_clock, code)
            if not (gate["start"] <= m.start() < gate["end"]) and not (macro["start"] <= m.start() < macro["end"])]
    declarations = [index for index in uses
                    if re.match(r"\s*(logic|wire)\b[^;]*$", code[line_start(code, index):index])]
    if len(uses) != len(declarations):
        raise TransformError("%s: gated clock %s has other loads" % (file_name, gated_clock))

    open_term = "((%s) | (%s))" % (gate["pins"]["enable"], gate["pins"]["test_enable"])
    old_chip_enable = macro["pins"]["ce_in"]

    macro_text = text[macro["start"]:macro["end"]]
    macro_code = code[macro["start"]:macro["end"]]
    ce_match = re.search(r"\.ce_in\s*\(", macro_code)
    ce_open = ce_match.end() - 1
    ce_close = closing_paren(macro_code, ce_open)
    new_macro = (macro_text[:ce_open + 1] + "(%s) & %s" % (old_chip_enable, open_term) + macro_text[ce_close:])

    indent = text[line_start(text, gate["start"]):gate["start"]]
    pass_through = "assign %s = %s;" % (gated_clock, gate["pins"]["clock"])
    if not indent.strip() == "":
        raise TransformError("%s: gate instance does not start a line" % file_name)

    pieces = sorted([(gate["start"], gate["end"], pass_through), (macro["start"], macro["end"], new_macro)])
    result = text
    for start, end, replacement in reversed(pieces):
        result = result[:start] + replacement + result[end:]
    if GATE_MODULE in strip_comments(result):
        raise TransformError("%s: a clock gate is left" % file_name)
    return result, {
        "gate": gate["name"],
        "macro": macro["name"],
        "clock": gate["pins"]["clock"],
        "ce_in": "(%s) & %s" % (old_chip_enable, open_term),
    }


def main():
    parser = argparse.ArgumentParser(
        description="Copy an RTL folder with each SRAM clock gate turned into a term of the macro's ce_in.")
    parser.add_argument("source", type=pathlib.Path, help="low-power RTL folder")
    parser.add_argument("target", type=pathlib.Path, help="folder for the copy (replaced)")
    arguments = parser.parse_args()

    if not (arguments.source / WRAPPERS[0]).is_file():
        sys.exit("no %s in %s" % (WRAPPERS[0], arguments.source))
    if arguments.target.exists():
        shutil.rmtree(arguments.target)
    shutil.copytree(arguments.source, arguments.target)

    # macros instantiated outside the wrappers would escape the transform
    for path in sorted(arguments.target.glob("*.sv")):
        if path.name in WRAPPERS:
            continue
        code = strip_comments(path.read_text())
        for module in MACROS:
            if re.search(r"\b%s\s+\w+\s*\(" % module, code):
                sys.exit("%s instantiates %s outside a wrapper" % (path.name, module))

    try:
        for name in WRAPPERS:
            path = arguments.target / name
            text, summary = transform(path.read_text(), name)
            path.write_text(text)
            print("%s: %s removed, %s.clk = %s, %s.ce_in = %s"
                  % (name, summary["gate"], summary["macro"], summary["clock"], summary["macro"], summary["ce_in"]))
    except TransformError as error:
        sys.exit("transform refused: %s" % error)


if __name__ == "__main__":
    main()
