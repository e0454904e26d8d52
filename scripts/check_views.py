#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = ["slow", "typ", "fast"]
DELAY_TABLES = {"cell_rise", "cell_fall"}
DELAY_ARCS = {"rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"}


# LIBERTY
# Every delay table of every timing arc, keyed by pin, related pin, arc type
# and condition.
def read_arcs(path):
    arcs = {}
    clocks = set()
    trees = set()
    library = None
    stack = []
    attributes = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
            if group:
                stack.append((group.group(1), group.group(2)))
                attributes.append({})
                if group.group(1) == "library" and len(stack) == 1:
                    library = group.group(2)
                continue
            if text == "}":
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                kind, name = stack.pop()
                closed = attributes.pop()
                if kind == "pin" and closed.get("clock") == "true":
                    clocks.add(name)
                if kind == "timing" and closed.get("timing_type", "").endswith("clock_tree_path"):
                    trees.add((stack[-1][1], closed["timing_type"]))
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if attribute and attributes:
                attributes[-1][attribute.group(1)] = attribute.group(2)
                continue
            values = re.match(r'values\s*\(\s*"([^)]*)"\s*\)\s*;', text)
            if not values or len(stack) < 3:
                continue
            table = stack[-1][0]
            timing = attributes[-2]
            if table not in DELAY_TABLES or stack[-2][0] != "timing":
                continue
            if timing.get("timing_type", "combinational") not in DELAY_ARCS:
                continue
            pins = [name for kind, name in stack if kind == "pin"]
            if not pins:
                raise ValueError(f"{path}: a timing group outside a pin")
            key = (pins[-1], timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
                   timing.get("when", ""), table)
            numbers = [float(word) for word in re.split(r'[,\s"]+', values.group(1)) if word]
            arcs[key] = numbers
    if stack:
        raise ValueError(f"{path}: unbalanced braces")
    missing = sorted(f"{pin} ({kind})" for pin in clocks for kind in ("min_clock_tree_path", "max_clock_tree_path")
                     if (pin, kind) not in trees)
    return library, arcs, missing


# LATENCY
def read_latency(path):
    latency = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}: unparsed line '{line.rstrip()}'")
            latency[words[0]] = (float(words[1]), float(words[2]))
    return latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()
    faults = []

    # SESSIONS
    # Each view's sessions, func and shift, must read only its own corner's
    # libraries, because a second corner gives the fast view slow delays.
    for corner in CORNERS:
        for stem in (f"views_{corner}", f"views_{corner}_shift"):
            path = f"{args.logs}/{stem}.log"
            try:
                with open(path) as handle:
                    reads = re.findall(r"^read_liberty\s+(.*)$", handle.read(), re.M)
            except OSError as error:
                faults.append(f"{stem}: {error}")
                continue
            named = [re.search(r"-corner\s+(\S+)", line) for line in reads]
            others = sorted({match.group(1) for match in named if match and match.group(1) != corner})
            if not reads:
                faults.append(f"{stem} reads no Liberty file")
            if None in named or others:
                faults.append(f"{stem} reads libraries of other corners ({', '.join(others) or 'unnamed'})")

    # VIEWS
    views = {}
    for corner in CORNERS:
        path = f"{args.results}/{args.design}_{corner}.lib"
        try:
            library, arcs, missing = read_arcs(path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        if missing:
            faults.append(f"{path}: clock pins without a tree path: {', '.join(missing[:6])}"
                          f"{f' and {len(missing) - 6} more' if len(missing) > 6 else ''}")
        if library != f"{args.design}_{corner}":
            faults.append(f"{path} holds library {library}")
        if not arcs:
            faults.append(f"{path} has no delay arc")
        views[corner] = arcs

    # ORDER OF CORNERS
    # Every delay value must fall from SS to TT to FF at each table point.
    compared = 0
    if len(views) == len(CORNERS):
        keys = set(views["slow"])
        for corner in CORNERS[1:]:
            if set(views[corner]) != keys:
                faults.append(f"the {corner} view's arcs differ from the slow view's "
                              f"({len(set(views[corner]) ^ keys)} differ)")
        unordered = []
        for key in sorted(keys.intersection(views["typ"], views["fast"])):
            slow, typ, fast = (views[corner][key] for corner in CORNERS)
            if not len(slow) == len(typ) == len(fast):
                unordered.append(key)
                continue
            compared += 1
            if not all(s > t > f for s, t, f in zip(slow, typ, fast)):
                unordered.append(key)
        for pin, related, kind, when, table in unordered[:10]:
            faults.append(f"{table} of {related}->{pin} ({kind}{', ' + when if when else ''}) "
                          "does not fall from SS to TT to FF")
        if len(unordered) > 10:
            faults.append(f"{len(unordered) - 10} more arcs do not fall from SS to TT to FF")

    # CLOCK LATENCY
    latencies = {}
    for corner in CORNERS:
        path = f"{args.results}/{args.design}_{corner}.latency"
        try:
            latencies[corner] = read_latency(path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
    if len(latencies) == len(CORNERS):
        for clock in sorted(latencies["slow"]):
            values = [latencies[corner].get(clock) for corner in CORNERS]
            if None in values or not all(a[i] > b[i] for a, b in zip(values, values[1:]) for i in (0, 1)):
                faults.append(f"{clock} latency does not fall from SS to TT to FF: {values}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL check-views {args.design}: {len(faults)} faults")
        return 1
    print(f"PASS check-views {args.design}: {compared} delay arcs fall from SS to TT to FF, "
          "each view from a session with its own corner alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
