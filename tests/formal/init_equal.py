#!/usr/bin/env python3

import argparse
import json
import re
import sys

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre", "$aldff", "$aldffe", "$ff"}
MAX_WIDTH = 8192  # port width of init_equal in formal_equal.v


# REGISTER NAMES
# Every flop bit of the gold instance is covered by whole named wires, the
# narrowest first so that an unpacked array is taken by its elements, and
# each memory word by its array element, so that the two copies can be tied
# bit for bit at the first step.
def register_names(module, gold):
    flop_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    candidates = []
    for name, net in module["netnames"].items():
        if net["hide_name"] or not name.startswith(gold + "."):
            continue
        bits = [bit for bit in net["bits"] if isinstance(bit, int)]
        if bits and len(bits) == len(net["bits"]) and all(bit in flop_bits for bit in bits):
            candidates.append((name, bits))

    names = []
    covered = set()
    for name, bits in sorted(candidates, key=lambda item: (len(item[1]), item[0])):
        if not covered.issuperset(bits):
            names.append((name[len(gold) + 1:], len(bits)))
            covered.update(bits)

    gold_bits = set()
    for cell_name, cell in module["cells"].items():
        if cell["type"] in FLOP_TYPES and cell_name.startswith(gold + "."):
            gold_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    missing = gold_bits - covered
    if missing:
        sys.exit(f"init_equal.py: {len(missing)} flop bits of {gold} have no whole name")

    for cell in module["cells"].values():
        if cell["type"] != "$mem_v2":
            continue
        memory = cell["parameters"]["MEMID"].lstrip("\\")
        if not memory.startswith(gold + "."):
            continue
        size = int(cell["parameters"]["SIZE"], 2)
        offset = int(cell["parameters"]["OFFSET"], 2)
        width = int(cell["parameters"]["WIDTH"], 2)
        for word in range(offset, offset + size):
            names.append((f"{memory[len(gold) + 1:]}[{word}]", width))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="yosys JSON of the flattened miter")
    parser.add_argument("top")
    parser.add_argument("output", help="SystemVerilog text for the miter to include")
    parser.add_argument("--gold", default="gold")
    parser.add_argument("--mutant", default="mutant")
    parser.add_argument("--lemmas", metavar="FILE",
                        help="also write an equality assertion for every register outside --changed")
    parser.add_argument("--changed", action="append", default=[], metavar="REGEX",
                        help="registers that the change can reach")
    args = parser.parse_args()

    with open(args.design) as handle:
        module = json.load(handle)["modules"][args.top]
    names = register_names(module, args.gold)
    width = sum(size for _, size in names)
    if width > MAX_WIDTH:
        sys.exit(f"init_equal.py: {width} register bits, more than {MAX_WIDTH}")

    gold = ",\n    ".join(f"{args.gold}.{name}" for name, _ in names)
    mutant = ",\n    ".join(f"{args.mutant}.{name}" for name, _ in names)
    with open(args.output, "w") as handle:
        handle.write(f"// {len(names)} registers, {width} bits\n")
        handle.write(f"init_equal u_init_equal (\n  .a({{\n    {gold}}}),\n  .b({{\n    {mutant}}})\n);\n")
    print(f"init_equal.py: {len(names)} registers, {width} bits tied at the first step")

    # Registers that the change cannot reach stay equal in every step. They
    # are asserted, and so proven, which gives induction its strengthening.
    if args.lemmas:
        changed = [re.compile(pattern) for pattern in args.changed]
        kept = [name for name, _ in names if not any(pattern.search(name) for pattern in changed)]
        with open(args.lemmas, "w") as handle:
            handle.write("always_comb begin\n")
            for name in kept:
                handle.write(f"  assert ({args.gold}.{name} == {args.mutant}.{name});\n")
            handle.write("end\n")
        print(f"init_equal.py: {len(kept)} registers asserted equal, {len(names) - len(kept)} left out")


if __name__ == "__main__":
    main()
