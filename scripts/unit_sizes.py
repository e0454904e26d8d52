#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

# UNITS
# name, level, module, parameters, modules left as black boxes. Parameters are
# the ones each module takes inside the design (EB_DEPTH 24 from cfe_quad,
# CREDITS and FIFO_DEPTH from sitka_cfe).
LANE_UNITS = ["cfe_comma_align", "cfe_dec8b10b", "cfe_classify", "cfe_rate_adapt", "cfe_elastic_buf", "cfe_block_asm"]
TOP_UNITS = ["cfe_qbuf", "cfe_calendar", "cfe_egress", "cfe_csr", "cfe_pipe"]
UNITS = [
    ("cfe_comma_align", "cfe_quad", "cfe_comma_align", {}, []),
    ("cfe_dec8b10b", "cfe_quad", "cfe_dec8b10b", {}, []),
    ("cfe_classify", "cfe_quad", "cfe_classify", {}, []),
    ("cfe_rate_adapt", "cfe_quad", "cfe_rate_adapt", {}, []),
    ("cfe_elastic_buf", "cfe_quad", "cfe_elastic_buf", {"EB_DEPTH": 24}, []),
    ("cfe_block_asm", "cfe_quad", "cfe_block_asm", {}, []),
    ("cfe_lane_own", "cfe_quad", "cfe_lane", {"EB_DEPTH": 24}, LANE_UNITS),
    ("cfe_lane", "cfe_quad", "cfe_lane", {"EB_DEPTH": 24}, []),
    ("cfe_quad_arb", "cfe_quad", "cfe_quad_arb", {}, []),
    ("cfe_quad_csr", "cfe_quad", "cfe_quad_csr", {"EB_DEPTH": 24}, []),
    ("cfe_quad_own", "cfe_quad", "cfe_quad", {}, ["cfe_lane", "cfe_quad_arb", "cfe_quad_csr"]),
    ("cfe_quad", "cfe_quad", "cfe_quad", {}, []),
    ("cfe_qbuf", "sitka_cfe", "cfe_qbuf", {}, []),
    ("cfe_calendar", "sitka_cfe", "cfe_calendar", {"CREDITS": 8}, []),
    ("cfe_egress", "sitka_cfe", "cfe_egress", {"FIFO_DEPTH": 6}, []),
    ("cfe_csr", "sitka_cfe", "cfe_csr", {}, []),
    ("cfe_pipe_146", "sitka_cfe", "cfe_pipe", {"WIDTH": 146}, []),
    ("cfe_pipe_43", "sitka_cfe", "cfe_pipe", {"WIDTH": 43}, []),
    ("cfe_pipe_32", "sitka_cfe", "cfe_pipe", {"WIDTH": 32}, []),
    ("sitka_cfe_own", "sitka_cfe", "sitka_cfe", {}, TOP_UNITS),
    ("sitka_cfe", "sitka_cfe", "sitka_cfe", {}, []),
]


# FLOW SETTINGS
# The ORFS makefile writes every variable of a level as it would run, with the
# flow's own command-line additions, so each unit runs with exactly those.
def write_vars(args, level):
    work = os.path.join(args.out, "vars", level)
    command = ["make", "--no-print-directory", "-j1", "-f", os.path.join(args.flow_home, "Makefile"),
               "FLOW_HOME=" + args.flow_home, "DESIGN_CONFIG=" + os.path.abspath(f"flow/{level}/config.mk"),
               "WORK_HOME=" + work, "DONT_USE_CELLS=" + args.dont_use, "CFE_BUILD=" + args.flow_build, "vars"]
    with open(os.path.join(args.out, f"vars_{level}.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True)
    return os.path.join(work, "objects", "asap7", level, "base", "vars.sh")


def synthesize(args, vars_file, unit):
    name, level, module, parameters, blackboxes = unit
    work = os.path.abspath(os.path.join(args.out, "units", name))
    folders = {key: os.path.join(work, key.split("_")[0].lower()) for key in ("RESULTS_DIR", "LOG_DIR", "REPORTS_DIR", "OBJECTS_DIR")}
    for folder in folders.values():
        os.makedirs(folder, exist_ok=True)

    settings = dict(folders)
    settings["SCRIPTS_DIR"] = os.path.join(args.flow_home, "scripts")
    settings["DESIGN_NAME"] = module
    settings["VERILOG_TOP_PARAMS"] = " ".join(f"{key} {value}" for key, value in parameters.items())
    settings["SYNTH_BLACKBOXES"] = " ".join(blackboxes)
    settings["SDC_FILE_CLOCK_PERIOD"] = os.path.join(folders["RESULTS_DIR"], "clock_period.txt")
    settings.update(args.set)
    exports = " ".join(f"export {key}='{value}';" for key, value in settings.items())

    # The clock period file is what the flow writes from ABC_CLOCK_PERIOD_IN_PS.
    script = (f"set -e; export FLOW_HOME={args.flow_home}; source {vars_file}; {exports} "
              f"echo $ABC_CLOCK_PERIOD_IN_PS > $SDC_FILE_CLOCK_PERIOD; "
              f"yosys $YOSYS_FLAGS -c $SCRIPTS_DIR/synth_canonicalize.tcl > $LOG_DIR/1_1_yosys_canonicalize.log 2>&1; "
              f"yosys $YOSYS_FLAGS -c $SYNTH_SCRIPT > $LOG_DIR/1_2_yosys.log 2>&1")
    result = subprocess.run(["bash", "-c", script])
    if result.returncode != 0:
        return name, None
    return name, read_stat(os.path.join(folders["REPORTS_DIR"], "synth_stat.txt"))


# STAT
# Standard cells only. Macros, hardened quads and black boxes are counted
# apart, and the split is by cell function.
def read_stat(path):
    counts = {"cells": 0, "flops": 0, "icg": 0, "tie": 0, "buffers": 0}
    instances = 0
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+)$", line)
        if not match:
            continue
        count, cell = int(match.group(1)), match.group(3)
        if cell == "cells":
            instances += count
        if not cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            continue
        counts["cells"] += count
        if cell.startswith(("DFF", "SDF")):
            counts["flops"] += count
        elif cell.startswith("ICG"):
            counts["icg"] += count
        elif cell.startswith("TIE"):
            counts["tie"] += count
        elif cell.startswith("BUF"):
            counts["buffers"] += count
    counts["other_instances"] = instances - counts["cells"]
    return counts


# PLACED CELLS
# The flow's own cells are known by their name, given by the tool or script
# that made them. Taps, edge cells, fill and decaps are counted apart.
FLOW_CLASSES = [
    ("hold buffers", r"^hold\d+$|^input_delay_\d+$"),
    ("clock tree", r"^clkbuf_|^clkload\d+$|^delaybuf_\d+_|^clock_root$|^clock_tree_delay_\d+$|^quad_clock_(trunk|arm_\w+|delay)_\d+$"
                   r"|^u_quad_\d+_clock_\d+$|_delay_\d+$|_[rw]clk_buffer$|_split$|_late$"),
    ("slew and timing repair", r"^(place|load_slew|wire|rebuffer|split|max_length|clone)\d+$|_repeater_\d+$"),
    ("port buffers", r"^(input|output)\d+$|_port_buffer$"),
    ("scan output gates", r"^scan_out_\d+_gate$"),
]
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")
TIE_TYPES = ("CORE_TIEHIGH", "CORE_TIELOW")

# Rows of each level by instance path. The first match wins.
QUAD_ROWS = [
    ("cfe_comma_align", r"^gen_lane\[\d\]\.u_lane\.u_align(\.|$)"),
    ("cfe_dec8b10b", r"^gen_lane\[\d\]\.u_lane\.u_decode(\.|$)"),
    ("cfe_classify", r"^gen_lane\[\d\]\.u_lane\.u_classify(\.|$)"),
    ("cfe_rate_adapt", r"^gen_lane\[\d\]\.u_lane\.u_adapt(\.|$)"),
    ("cfe_elastic_buf", r"^gen_lane\[\d\]\.u_lane\.u_buffer(\.|$)"),
    ("cfe_block_asm", r"^gen_lane\[\d\]\.u_lane\.u_blocks(\.|$)"),
    ("cfe_lane_own", r"^gen_lane\[\d\]\.u_lane(\.|$)"),
    ("cfe_quad_arb", r"^u_arb(\.|$)"),
    ("cfe_quad_csr", r"^u_csr(\.|$)"),
    ("cfe_quad_own", r""),
]
TOP_ROWS = [
    ("cfe_qbuf", r"^u_qbuf_\d(\.|$)"),
    ("cfe_calendar", r"^u_calendar(\.|$)"),
    ("cfe_egress", r"^u_egress(\.|$)"),
    ("cfe_csr", r"^u_csr(\.|$)"),
    ("cfe_pipe", r"^(u_blk_pipe_\d|g_csr_pipe\[\d\]\.u_\w+)(\.|$)"),
    ("sitka_cfe_own", r""),
]


def split_path(name):
    name = name.replace("\\", "")
    parts, depth, start = [], 0, 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:index])
            start = index + 1
    parts.append(name[start:])
    return tuple(parts)


def common_path(paths):
    paths = list(paths)
    first = paths[0]
    length = len(first)
    for path in paths[1:]:
        length = min(length, len(path))
        for index in range(length):
            if path[index] != first[index]:
                length = index
                break
    return first[:length]


def flow_class(name, master_type):
    if master_type in PHYSICAL_TYPES:
        return "taps, edge cells, fill and decaps"
    if master_type == "BLOCK":
        return "macros and hard blocks"
    if master_type in TIE_TYPES:
        return "tie cells"
    for label, pattern in FLOW_CLASSES:
        if re.search(pattern, name.replace("\\", "")):
            return label
    return None


def flow_prefix(name):
    name = re.sub(r"\d+", "#", name.replace("\\", ""))
    return re.sub(r"^[\w\[\]#]+\.[\w.\[\]#]+?(?=_(r|w)clk_|_repeater_|__|_#$)", "<path>", name)


# Synthesized cells keep a name only where one was given (registers after the
# wire they drive, cells instantiated in the RTL). Every other synthesized
# cell is counted with the unit of the registers, ports and pins it drives,
# through the flow's buffers, at their deepest common path.
def count_cells(path, rows):
    instances, drives, loads, port_nets = {}, {}, {}, set()
    inputs, drivers, input_ports = {}, {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "I":
            instances[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "P":
            _, inst, pin, direction, net = fields
            if direction == "OUTPUT":
                drives.setdefault(inst, []).append(net)
                drivers[net] = inst
            else:
                loads.setdefault(net, []).append(inst)
                inputs.setdefault(inst, []).append(net)
        elif fields[0] == "B" and fields[2] == "OUTPUT":
            port_nets.add(fields[3])
        elif fields[0] == "B" and fields[2] == "INPUT":
            input_ports[fields[3]] = fields[1]

    # A named synthesized cell is a register (named after the wire it drives)
    # or a cell that the RTL instantiates.
    classes, anonymous, unknown = {}, set(), []
    for inst, (master, master_type) in instances.items():
        label = flow_class(inst, master_type)
        if label is None and re.fullmatch(r"_\d+_", inst):
            anonymous.add(inst)
        elif label is None and not re.search(r"\$_\w+_$|(^|\.)u_\w+$", inst.replace("\\", "")):
            unknown.append(inst)
        classes[inst] = label

    def sinks(inst):
        for net in drives.get(inst, []):
            if net in port_nets:
                yield None
            yield from loads.get(net, [])

    memo = {}

    def unit_path(inst):
        if classes[inst] is None and inst not in anonymous:
            return split_path(inst)[:-1]
        if inst in memo:
            return memo[inst]
        memo[inst] = None
        stack = [(inst, sinks(inst), [])]
        while stack:
            current, pending, found = stack[-1]
            for load in pending:
                if load is None:
                    found.append(())
                elif classes[load] is None and load not in anonymous:
                    found.append(split_path(load)[:-1])
                elif instances[load][1] in TIE_TYPES + ("BLOCK",):
                    found.append(split_path(load)[:-1])
                elif load in memo:
                    if memo[load] is not None:
                        found.append(memo[load])
                else:
                    memo[load] = None
                    stack.append((load, sinks(load), []))
                    break
            else:
                stack.pop()
                memo[current] = common_path(found) if found else None
                if stack and memo[current] is not None:
                    stack[-1][2].append(memo[current])
        return memo[inst]

    def row_of(path):
        text = ".".join(path)
        return next(row for row, pattern in rows if re.search(pattern, text))

    # The flow's buffers are also listed by what they lead to, through other
    # buffers and through inverters: ports, macro pins, or the cells of a
    # unit. In the level's own logic the register is named.
    own_row = rows[-1][0]

    def endpoint(load):
        if load is None:
            return "output ports"
        master, master_type = instances[load]
        if master_type == "BLOCK":
            return f"{master} pins"
        named = classes[load] is None and load not in anonymous
        found = split_path(load)[:-1] if named else unit_path(load)
        if found is None:
            return "no load"
        row = row_of(found)
        if row == own_row and named:
            register = re.sub(r"\[\d+\]", "[k]", re.sub(r"\$_\w+_$", "", load.replace("\\", "")))
            return f"{row}, {re.sub(r'_[0-9]+$', '_k', register)}"
        return row

    ends = {}

    def endpoints(inst):
        if inst not in ends:
            ends[inst] = set()
            found = set()
            for load in sinks(inst):
                if load is not None and classes[load] in FLOW_ROWS and classes[load] != "tie cells":
                    found |= endpoints(load)
                elif load in anonymous and instances[load][0].startswith(("INV", "BUF")):
                    found |= endpoints(load)
                else:
                    found.add(endpoint(load))
            ends[inst] = found
        return ends[inst]

    # Where a repair buffer's chain of flow buffers starts: a port, or logic.
    def source(inst):
        for _ in range(len(instances)):
            nets = inputs.get(inst, [])
            if len(nets) != 1:
                return "logic"
            if nets[0] in input_ports:
                return "port " + input_ports[nets[0]]
            inst = drivers.get(nets[0])
            if inst is None or classes[inst] not in FLOW_ROWS:
                return "logic"
        return "logic"

    counts = {row: 0 for row, _ in rows}
    flow_counts, prefixes, served, unattributed = {}, {}, {}, list(unknown)
    for inst, label in classes.items():
        if inst in unknown:
            continue
        if label is not None:
            flow_counts[label] = flow_counts.get(label, 0) + 1
            key = (label, flow_prefix(inst))
            prefixes[key] = prefixes.get(key, 0) + 1
            if label in FLOW_ROWS and label != "tie cells":
                found = set(endpoints(inst))
                key = (label, found.pop() if len(found) == 1 else "several" if found else "no load")
                served[key] = served.get(key, 0) + 1
            if label == "slew and timing repair":
                key = ("repair buffers fed from", source(inst))
                served[key] = served.get(key, 0) + 1
            continue
        found = unit_path(inst)
        if found is None:
            unattributed.append(inst)
            continue
        counts[row_of(found)] += 1
    return counts, flow_counts, prefixes, unattributed, len(anonymous), served


# TABLE
# Estimates from the plan, per lane for the lane units and per level
# otherwise. Placed lane figures are the mean of the quad's four lanes.
LANE_ROWS = [
    ("comma aligner ``cfe_comma_align``", "cfe_comma_align", 900),
    ("decoder ``cfe_dec8b10b``", "cfe_dec8b10b", 400),
    ("classifier ``cfe_classify``", "cfe_classify", 900),
    ("rate adapter ``cfe_rate_adapt``", "cfe_rate_adapt", 450),
    ("elastic buffer ``cfe_elastic_buf``", "cfe_elastic_buf", 2300),
    ("block assembler ``cfe_block_asm``", "cfe_block_asm", 700),
    ("lane control, ``cfe_lane`` own logic", "cfe_lane_own", 400),
]
FLOW_ROWS = ["clock tree", "hold buffers", "slew and timing repair", "port buffers", "scan output gates", "tie cells"]


def number(value):
    if value is None:
        return ""
    if isinstance(value, float):
        return f"{value:,.0f}"
    return f"{value:,}"


def write_table(path, synth, quad, top, runs):
    synth_run, quad_run, top_run = runs
    lines = []

    def row(label, estimate, synthesized, placed):
        lines.append((label, number(estimate), number(synthesized), number(placed)))

    quad_units, quad_flow, _, quad_left, _, _ = quad
    top_units, top_flow, _, top_left, _, _ = top
    cells = {name: counts["cells"] for name, counts in synth.items()}

    for label, name, estimate in LANE_ROWS:
        row(label + ", per lane", estimate, cells[name], quad_units[name] / 4)
    lane_synth = sum(cells[name] for _, name, _ in LANE_ROWS)
    lane_placed = sum(quad_units[name] for _, name, _ in LANE_ROWS)
    row("one lane", 6050, lane_synth, lane_placed / 4)
    row("four lanes", 24200, 4 * lane_synth, lane_placed)
    row("``cfe_quad_arb``", None, cells["cfe_quad_arb"], quad_units["cfe_quad_arb"])
    row("``cfe_quad_csr``", None, cells["cfe_quad_csr"], quad_units["cfe_quad_csr"])
    row("arbiter and register slave together", 1800, cells["cfe_quad_arb"] + cells["cfe_quad_csr"],
        quad_units["cfe_quad_arb"] + quad_units["cfe_quad_csr"])
    row("``cfe_quad`` own logic", None, cells["cfe_quad_own"], quad_units["cfe_quad_own"])
    quad_sum = 4 * lane_synth + cells["cfe_quad_arb"] + cells["cfe_quad_csr"] + cells["cfe_quad_own"]
    row("quad logic, sum of the units", 26000, quad_sum, sum(quad_units.values()))
    row("quad logic, ``cfe_quad`` as one module", None, cells["cfe_quad"], None)
    for label in FLOW_ROWS:
        row(f"quad {label}", None, synth["cfe_quad"]["tie"] if label == "tie cells" else 0, quad_flow.get(label, 0))
    row("quad cells without a class", None, None, len(quad_left))
    quad_total = sum(quad_units.values()) + sum(quad_flow.get(label, 0) for label in FLOW_ROWS) + len(quad_left)
    row("quad total", 26000, cells["cfe_quad"], quad_total)
    row("quad taps, edge cells, fill and decaps (not counted)", None, None, quad_flow.get("taps, edge cells, fill and decaps", 0))

    pipes = 2 * cells["cfe_pipe_146"] + 8 * cells["cfe_pipe_43"] + 8 * cells["cfe_pipe_32"]
    row("``cfe_qbuf``, four", 4000, 4 * cells["cfe_qbuf"], top_units["cfe_qbuf"])
    row("``cfe_calendar``", 2500, cells["cfe_calendar"], top_units["cfe_calendar"])
    row("``cfe_egress``", 1500, cells["cfe_egress"], top_units["cfe_egress"])
    row("``cfe_csr``", 2500, cells["cfe_csr"], top_units["cfe_csr"])
    row("``cfe_pipe`` stages", None, pipes, top_units["cfe_pipe"])
    row("clock mux, reset synchronizer and shared logic", None, cells["sitka_cfe_own"], top_units["sitka_cfe_own"])
    row("pipeline, reset and test together", 1500, pipes + cells["sitka_cfe_own"], top_units["cfe_pipe"] + top_units["sitka_cfe_own"])
    top_sum = 4 * cells["cfe_qbuf"] + cells["cfe_calendar"] + cells["cfe_egress"] + cells["cfe_csr"] + pipes + cells["sitka_cfe_own"]
    row("top logic, sum of the units", 12000, top_sum, sum(top_units.values()))
    row("top logic, ``sitka_cfe`` as one module", None, cells["sitka_cfe"], None)
    for label in FLOW_ROWS:
        row(f"top {label}", None, synth["sitka_cfe"]["tie"] if label == "tie cells" else 0, top_flow.get(label, 0))
    row("top cells without a class", None, None, len(top_left))
    top_total = sum(top_units.values()) + sum(top_flow.get(label, 0) for label in FLOW_ROWS) + len(top_left)
    row("top total", 12000, cells["sitka_cfe"], top_total)
    row("top taps, edge cells, fill and decaps (not counted)", None, None, top_flow.get("taps, edge cells, fill and decaps", 0))
    row("top macros and quads (not counted)", None, synth["sitka_cfe"]["other_instances"], top_flow.get("macros and hard blocks", 0))
    row("design, four quads and the top", 116000, 4 * cells["cfe_quad"] + cells["sitka_cfe"], 4 * quad_total + top_total)

    header = ("unit", "estimate", f"synthesized ({synth_run})", f"placed ({quad_run}, {top_run})")
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as table:
        table.write(rule + "\n" + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n" + rule + "\n")
        for line in lines:
            table.write("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
        table.write(rule + "\n")


def dump_cells(database, cells):
    environment = dict(os.environ, SIZES_DB=database, SIZES_CELLS=cells)
    with open(cells + ".log", "w") as log:
        subprocess.run(["openroad", "-no_init", "-exit", os.path.join(os.path.dirname(os.path.abspath(__file__)), "unit_cells.tcl")],
                       env=environment, stdout=log, stderr=subprocess.STDOUT, check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--flow-build", required=True)
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--runs", nargs=3, default=["S1", "R3", "R10"], help="synthesis, quad and top run names")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=float, default=0.001, help="largest share of placed cells without a class")
    parser.add_argument("--only", nargs="+", help="synthesize these units alone and stop, for trials")
    parser.add_argument("--set", nargs="+", default=[], metavar="NAME=VALUE", help="flow setting changed for a trial")
    args = parser.parse_args()
    args.set = dict(item.split("=", 1) for item in args.set)
    args.out = os.path.abspath(args.work)
    args.flow_build = os.path.abspath(args.flow_build)
    os.makedirs(args.out, exist_ok=True)

    # SYNTHESIS
    vars_files = {level: write_vars(args, level) for level in ("cfe_quad", "sitka_cfe")}
    synth = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        units = [unit for unit in UNITS if not args.only or unit[0] in args.only]
        jobs = [pool.submit(synthesize, args, vars_files[unit[1]], unit) for unit in units]
        for job in concurrent.futures.as_completed(jobs):
            name, counts = job.result()
            synth[name] = counts
            print(f"{name}: " + ("synthesis failed" if counts is None else
                  f"{counts['cells']} cells, {counts['flops']} flops, {counts['icg']} ICGs"), flush=True)
    failed = sorted(name for name, counts in synth.items() if counts is None)
    if failed:
        sys.exit("synthesis failed: " + " ".join(failed))

    with open(os.path.join(args.out, "synth_units.tsv"), "w") as table:
        table.write("unit\tmodule\tparameters\tblack_boxes\tcells\tflops\ticg\ttie\tbuffers\tother_instances\n")
        for name, level, module, parameters, blackboxes in units:
            counts = synth[name]
            table.write(f"{name}\t{module}\t{' '.join(f'{k}={v}' for k, v in parameters.items()) or '-'}\t"
                        f"{len(blackboxes)}\t{counts['cells']}\t{counts['flops']}\t{counts['icg']}\t{counts['tie']}\t"
                        f"{counts['buffers']}\t{counts['other_instances']}\n")

    if args.only:
        return

    # CELLS BY UNIT
    # The routed databases, and the flow's own synthesized ones for comparison.
    counted = {}
    for stage in ("6_final", "1_synth"):
        for level, rows in (("cfe_quad", QUAD_ROWS), ("sitka_cfe", TOP_ROWS)):
            database = os.path.join(args.flow_build, level, "results", "asap7", level, "base", stage + ".odb")
            cells = os.path.join(args.out, f"{level}.{stage}.cells")
            dump_cells(database, cells)
            counted[level, stage] = count_cells(cells, rows)

    with open(os.path.join(args.out, "cells_by_unit.tsv"), "w") as table:
        table.write("level\tstage\trow\tcells\n")
        for (level, stage), (units, flow, prefixes, left, anonymous, _) in counted.items():
            for name, value in list(units.items()) + sorted(flow.items()):
                table.write(f"{level}\t{stage}\t{name}\t{value}\n")
            table.write(f"{level}\t{stage}\twithout a class\t{len(left)}\n")
            table.write(f"{level}\t{stage}\tunnamed synthesized cells traced\t{anonymous}\n")
    with open(os.path.join(args.out, "flow_prefixes.tsv"), "w") as table:
        table.write("level\tclass\tname\tcells\n")
        for level in ("cfe_quad", "sitka_cfe"):
            for (label, prefix), value in sorted(counted[level, "6_final"][2].items()):
                table.write(f"{level}\t{label}\t{prefix}\t{value}\n")
    with open(os.path.join(args.out, "flow_cells_by_unit.tsv"), "w") as table:
        table.write("level\tclass\tleads to\tcells\n")
        for level in ("cfe_quad", "sitka_cfe"):
            for (label, row), value in sorted(counted[level, "6_final"][5].items()):
                table.write(f"{level}\t{label}\t{row}\t{value}\n")

    write_table(args.table, synth, counted["cfe_quad", "6_final"], counted["sitka_cfe", "6_final"], args.runs)
    print(f"table written to {args.table}")

    # A cell that neither a unit nor a known flow step claims is a name that
    # this script has not learned, and the table is then wrong by that much.
    status = 0
    for level in ("cfe_quad", "sitka_cfe"):
        units, flow, _, left, _, _ = counted[level, "6_final"]
        counted_cells = sum(units.values()) + sum(flow.get(label, 0) for label in FLOW_ROWS) + len(left)
        verdict = "PASS" if len(left) <= args.limit * counted_cells else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} unit-sizes {level}: {len(left)} of {counted_cells} placed cells without a class "
              f"(limit {100 * args.limit:.1f}%)" + (", for example " + " ".join(left[:5]) if left else ""))
    sys.exit(status)


if __name__ == "__main__":
    main()
