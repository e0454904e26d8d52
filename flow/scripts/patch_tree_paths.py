#!/usr/bin/env python3
import argparse
import os
import re
import sys

from merge_scan_arcs import cell_pins, read_cell

KINDS = {"min": "min_clock_tree_path", "max": "max_clock_tree_path"}
TABLES = {"rise": "cell_rise", "fall": "cell_fall"}


# BLOCK VIEWS
# {(cell, pin, rf, side): ps} from the tree-path arcs of each hardened block.
def block_latency(spec):
    cell_name, path = spec.split("=", 1)
    _, _, cell = read_cell(path, cell_name)
    found = {}
    for name, pin in cell_pins(cell).items():
        for arc in pin.children("timing"):
            kind = arc.attribute("timing_type")
            side = next((side for side, value in KINDS.items() if value == kind), None)
            if side is None:
                continue
            for rf, table in TABLES.items():
                match = re.search(rf'{table}\s*\(\s*scalar\s*\)\s*\{{\s*values\s*\(\s*"([^"]+)"', arc.source())
                if not match:
                    sys.exit(f"{path}: {name} has no scalar {table} in its {kind}")
                found[(cell_name, name, rf, side)] = float(match.group(1))
    if not found:
        sys.exit(f"{path}: {cell_name} has no clock tree path")
    return found


# ARRIVALS
# {clock: [ports]} and {(clock, rf, side): ps} over every sink, the block's
# own latency added at each of its pins.
def tree_latency(path, internal, blocks):
    ports = {}
    latency = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "clock":
                if len(words) < 3:
                    sys.exit(f"{path}: unparsed line '{line.rstrip()}'")
                ports[words[1]] = words[2:]
                continue
            if len(words) != 6 or words[3] not in TABLES or words[4] not in KINDS:
                sys.exit(f"{path}: unparsed line '{line.rstrip()}'")
            pin, cell, clock, rf, side, value = words
            value = float(value)
            if cell in blocks:
                key = (cell, pin.rsplit("/", 1)[1], rf, side)
                if key not in internal:
                    sys.exit(f"{path}: {cell} gives no {KINDS[side]} for {key[1]} ({rf})")
                value += internal[key]
            best = latency.get((clock, rf, side))
            if best is None or (value < best if side == "min" else value > best):
                latency[(clock, rf, side)] = value
    return ports, latency


def tree_arc(indent, side, values):
    inner = indent + "  "
    tables = "".join(f'{inner}  {TABLES[rf]}(scalar) {{\n{inner}    values("{values[rf]:.5f}");\n{inner}  }}\n'
                     for rf in TABLES)
    return (f"{inner}timing() {{\n{inner}  timing_sense : positive_unate;\n"
            f"{inner}  timing_type : {KINDS[side]};\n{tables}{inner}}}\n")


def main():
    parser = argparse.ArgumentParser(
        description="Writes each clock pin's tree-path arcs of a timing view from the clock's arrival at "
        "every sink, with the internal latency of hardened blocks.")
    parser.add_argument("view", help="Liberty view, rewritten in place")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tree", action="append", required=True,
                        help="arrivals from tree_latency.tcl; a clock takes the first file that holds it")
    parser.add_argument("--block", action="append", default=[], help="CELL=LIBERTY of a hardened block")
    args = parser.parse_args()

    internal = {}
    for spec in args.block:
        internal.update(block_latency(spec))
    blocks = {spec.split("=", 1)[0] for spec in args.block}

    clocks = {}
    for path in args.tree:
        ports, latency = tree_latency(path, internal, blocks)
        for clock, names in ports.items():
            if clock in clocks:
                continue
            values = {(rf, side): latency.get((clock, rf, side)) for rf in TABLES for side in KINDS}
            if None in values.values():
                sys.exit(f"{path}: {clock} reaches no sink")
            clocks[clock] = (names, values)

    text, library, cell = read_cell(args.view, args.cell)
    pins = cell_pins(cell)
    edits = []
    for clock, (names, values) in sorted(clocks.items()):
        for name in names:
            if name not in pins:
                sys.exit(f"{args.view}: clock port {name} is not a pin of {args.cell}")
            pin = pins[name]
            for arc in pin.children("timing"):
                if arc.attribute("timing_type") in KINDS.values():
                    edits.append((arc.start, arc.end, ""))
            if pin.attribute("clock") != "true":
                edits.append((pin.body, pin.body, f"\n{pin.indent()}  clock : true;"))
            arcs = "".join(tree_arc(pin.indent(), side, {rf: values[(rf, side)] for rf in TABLES})
                           for side in KINDS)
            edits.append((pin.closing_line(), pin.closing_line(), arcs))
            print(f"{name}: tree path rise {values[('rise', 'min')]:.1f} to {values[('rise', 'max')]:.1f} ps, "
                  f"fall {values[('fall', 'min')]:.1f} to {values[('fall', 'max')]:.1f} ps")

    for start, end, insert in sorted(edits, reverse=True):
        text = text[:start] + insert + text[end:]
    output = args.view + ".new"
    with open(output, "w") as handle:
        handle.write(text)
    os.replace(output, args.view)


if __name__ == "__main__":
    main()
