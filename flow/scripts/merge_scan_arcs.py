#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
TABLE = re.compile(r'\b(\w+)\((\w+)\)\s*\{')
WHEN = re.compile(r'^\s*when\s*:\s*"([^"]*)"\s*;', re.M)
CLOCK = re.compile(r'^\s*clock\s*:\s*true\s*;', re.M)


class Group:
    def __init__(self, text, kind, name, start, body, end):
        self.text = text
        self.kind = kind
        self.name = name
        self.start = start  # start of the header's line
        self.body = body  # just after the opening brace
        self.end = end  # just after the closing brace and its newline

    def source(self):
        return self.text[self.start:self.end]

    def children(self, kind=None):
        return [group for group in groups(self.text, self.body, self.end - 1)
                if kind is None or group.kind == kind]

    def attribute(self, name):
        match = re.search(rf'^\s*{name}\s*:\s*"?([^";]*)"?\s*;', self.source(), re.M)
        return match.group(1) if match else None

    def indent(self):
        line = self.text[self.start:self.body]
        return line[:len(line) - len(line.lstrip())]

    def closing_line(self):
        close = self.text.rindex("}", self.body, self.end)
        return self.text.rfind("\n", 0, close) + 1


def closing_brace(text, at):
    depth = 1
    while depth:
        char = text[at]
        if char == '"':
            at = text.index('"', at + 1)
        elif char == "/" and text.startswith("/*", at):
            at = text.index("*/", at) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        at += 1
    return at


def groups(text, start, stop):
    found = []
    at = start
    while True:
        match = GROUP.search(text, at, stop)
        if not match:
            return found
        end = closing_brace(text, match.end())
        if text.startswith("\n", end):
            end += 1
        line = text.rfind("\n", 0, match.start()) + 1
        found.append(Group(text, match.group(1), match.group(2), line, match.end(), end))
        at = end


def read_cell(path, cell_name):
    with open(path) as handle:
        text = handle.read()
    libraries = groups(text, 0, len(text))
    if len(libraries) != 1 or libraries[0].kind != "library":
        sys.exit(f"{path}: not one Liberty library")
    library = libraries[0]
    cells = [cell for cell in library.children("cell") if cell.name == cell_name]
    if len(cells) != 1:
        sys.exit(f"{path}: no cell {cell_name}")
    return text, library, cells[0]


def cell_pins(cell):
    pins = {}
    for group in cell.children():
        if group.kind == "pin":
            pins[group.name] = group
        elif group.kind in ("bus", "bundle"):
            for pin in group.children("pin"):
                pins[pin.name] = pin
    return pins


def templates(library):
    return {group.name: group for group in library.children("lu_table_template")}


def axes(template):
    return " ".join(template.text[template.body:template.end].split())


def conditioned(arc, condition, names):
    text = TABLE.sub(lambda match: f"{match.group(1)}({names.get(match.group(2), match.group(2))}) {{",
                     arc.source())
    head, rest = text.split("\n", 1)
    inner = arc.indent() + "  "
    return f'{head}\n{inner}when : "{condition}";\n{inner}sdf_cond : "{condition}";\n{rest}'


def main():
    parser = argparse.ArgumentParser(
        description="Adds the scan pins' arcs of a shift-mode timing model to the func-mode model "
        "of the same cell and corner, each under a when condition that only the shift mode meets.")
    parser.add_argument("view", help="func-mode Liberty, rewritten in place")
    parser.add_argument("shift", help="shift-mode Liberty")
    parser.add_argument("pins", nargs="+", help="glob patterns of the scan pins")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--when", required=True, help="Liberty condition, true in the shift mode only")
    args = parser.parse_args()

    text, library, cell = read_cell(args.view, args.cell)
    _, shift_library, shift_cell = read_cell(args.shift, args.cell)
    pins = cell_pins(cell)
    shift_pins = cell_pins(shift_cell)
    edits = []

    condition = set(re.findall(r"[A-Za-z_]\w*", args.when))
    for name in sorted(condition):
        if name not in pins:
            sys.exit(f"{args.view}: condition pin {name} is not a pin of {args.cell}")

    # SCAN PINS
    selected = sorted(name for name in pins
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.pins))
    for pattern in args.pins:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in selected):
            sys.exit(f"{args.view}: no pin matches {pattern}")

    arcs = {}
    for name in selected:
        for timing in pins[name].children("timing"):
            if WHEN.findall(timing.source()) != [args.when]:
                sys.exit(f"{args.view}: {name} has arcs of its own in the func mode")
            edits.append((timing.start, timing.end, ""))
        if name not in shift_pins:
            sys.exit(f"{args.shift}: no pin {name}")
        # An arc from a condition pin is dropped, because that pin is held in both modes.
        arcs[name] = [arc for arc in shift_pins[name].children("timing")
                      if arc.attribute("related_pin") not in condition]
        if not arcs[name]:
            sys.exit(f"{args.shift}: {name} has no arc in the shift mode")
        related = sorted({arc.attribute("related_pin") for arc in arcs[name]})
        kinds = sorted({arc.attribute("timing_type") for arc in arcs[name]})
        print(f"{name}: {len(arcs[name])} arcs ({', '.join(kinds)}) from {', '.join(related)}")

    # TABLE TEMPLATES
    # Each model numbers its own templates, so a shift template is matched to
    # the func one with the same axis, or added under a free name.
    known = {name: axes(group) for name, group in templates(library).items()}
    shift_templates = templates(shift_library)
    names = {}
    added = []
    used = {match.group(2) for name in selected for arc in arcs[name]
            for match in TABLE.finditer(arc.source())}
    for name in sorted(used & set(shift_templates)):
        same = [key for key, value in known.items() if value == axes(shift_templates[name])]
        if same:
            names[name] = same[0]
            continue
        number = len(known) + 1
        while f"template_{number}" in known:
            number += 1
        names[name] = f"template_{number}"
        known[names[name]] = axes(shift_templates[name])
        added.append(shift_templates[name].source().replace(f"({name})", f"({names[name]})", 1))
    if added:
        last = list(templates(library).values())[-1]
        edits.append((last.end, last.end, "".join(added)))

    for name in selected:
        at = pins[name].closing_line()
        edits.append((at, at, "".join(conditioned(arc, args.when, names) for arc in arcs[name])))

    # CLOCK PINS
    # A clock pin that serves the scan pins alone is no clock in the func
    # model, so it takes its attribute and insertion arcs from the shift model.
    clocks = {arc.attribute("related_pin") for name in selected for arc in arcs[name]}
    for name in sorted(clocks):
        if name not in pins:
            sys.exit(f"{args.view}: related pin {name} is not a pin of {args.cell}")
        pin = pins[name]
        if CLOCK.search(pin.source()) or not CLOCK.search(shift_pins[name].source()):
            continue
        tree = [arc.source() for arc in shift_pins[name].children("timing")
                if arc.attribute("timing_type").endswith("clock_tree_path")]
        edits.append((pin.body, pin.body, f"\n{pin.indent()}  clock : true;"))
        edits.append((pin.closing_line(), pin.closing_line(), "".join(tree)))
        print(f"{name}: clock pin in the shift mode")

    for start, end, insert in sorted(edits, reverse=True):
        text = text[:start] + insert + text[end:]
    output = args.view + ".new"
    with open(output, "w") as handle:
        handle.write(text)
    os.replace(output, args.view)


if __name__ == "__main__":
    main()
