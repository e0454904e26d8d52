#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
MACRO_MODEL = os.path.join(ROOT, "rtl/fakeregfile_128x64.sv")
CELL = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(?:R|L|SL)(\s)", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\w+)\s*;", re.M)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def kit_files():
    # dff.v is ORFS's own Verilator stand-in and defines the DFFHQN cells a
    # second time, so only the kit's files and the empty physical cells are read.
    files = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v")))
    files.append(os.path.join(KIT_MODELS, "empty.v"))
    if len(files) < 6 or not all(os.path.isfile(path) for path in files):
        fail(f"the kit's cell models are missing under {KIT_MODELS}")
    return files


def kit_flops(files):
    """Port lists of every kit cell that holds a flip-flop primitive."""
    flops = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            if "altos_dff" not in body:
                continue
            outputs = re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
            flops[name] = ([port.strip() for port in ports.split(",")],
                           [port.strip() for line in outputs for port in line.split(",")])
    return flops


def flop_wrappers(used, flops):
    # The kit's timing arcs are all zero, so a gated or muxed clock reaches its
    # flops a few delta cycles apart and a chain would shift through. Every flop
    # output is therefore delayed by 20 ps.
    lines = ["`timescale 1ns/1ps"]
    for cell in sorted(used):
        ports, outputs = flops[cell]
        inputs = [port for port in ports if port not in outputs]
        lines.append(f"module cfe_delayed_{cell} ({', '.join(ports)});")
        lines.append(f"  input {', '.join(inputs)};")
        lines.append(f"  output {', '.join(outputs)};")
        lines.append(f"  wire {', '.join(f'{port}_undelayed' for port in outputs)};")
        connections = ", ".join(f".{port}({port}_undelayed)" if port in outputs else f".{port}({port})" for port in ports)
        # A scan flop's D reaches the cell through its own net, so the bench can
        # force the cell's D without driving the logic in front of it.
        if "SE" in ports and "D" in ports:
            lines.append("  wire D_cell;")
            lines.append("  assign D_cell = D;")
            connections = connections.replace(".D(D)", ".D(D_cell)")
        lines.append(f"  {cell} u_cell ({connections});")
        for port in outputs:
            lines.append(f"  assign #0.02 {port} = {port}_undelayed;")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prepare_netlist(paths, flops, work):
    """One netlist with RVT cell names (the kit models only RVT; the other
    thresholds have the same function) and delayed flops."""
    used = set()

    def rename(match):
        cell = f"{match.group(2)}_ASAP7_75t_R"
        if cell in flops:
            used.add(cell)
            cell = f"cfe_delayed_{cell}"
        return f"{match.group(1)}{cell}{match.group(3)}"

    texts = []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"netlist {path} is missing")
        with open(path) as handle:
            texts.append(CELL.sub(rename, handle.read()))
    netlist = os.path.join(work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join(texts))
    wrappers = os.path.join(work, "flops.v")
    with open(wrappers, "w") as handle:
        handle.write(flop_wrappers(used, flops))
    return netlist, wrappers, "\n".join(texts)


def dut_instance(text, top):
    """The instance of the top module, with port NAME_N on bit N of the bench's NAME."""
    match = re.search(rf"^module\s+{top}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"module {top} is not in the netlists")
    connections = []
    counts = {}
    for _, _, name in PORT.findall(match.group(1)):
        indexed = re.fullmatch(r"(\w+?)_(\d+)", name)
        if indexed:
            base, index = indexed.groups()
            counts[base] = max(counts.get(base, 0), int(index) + 1)
            connections.append(f"    .{name}({base}[{index}])")
        else:
            connections.append(f"    .{name}({name})")
    return f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n", counts


def sta_pattern(pattern):
    """A get_pins pattern, where * and ? are the only wildcards, as a regex."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + r"\Z")


def reference(name):
    """A hierarchical reference to an instance, escaped where its name needs it."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def module_body(text, module, label):
    match = re.search(rf"^module\s+{module}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{label}: module {module} is not in the netlists")
    return match.group(1)


def hold_watch(label, sdc, module, pins, text, top, work):
    """The flops whose pins the shift SDC's hold false path names, found in the
    netlist by the SDC's own patterns and compared with the pins that OpenROAD
    matched in the database. Writes the bench's hooks and returns their number."""
    with open(sdc) as handle:
        found = re.findall(r"set_false_path -hold -to \[get_pins -hierarchical \{([^}]*)\}\]", handle.read())
    if len(found) != 1:
        fail(f"{label}: {sdc} holds {len(found)} hold false paths to get_pins -hierarchical, one expected")
    patterns = [(sta_pattern(instance), sta_pattern(pin)) for instance, _, pin in
                (entry.rpartition("/") for entry in found[0].split())]

    flops = set()
    netlist_pins = set()
    instances = re.findall(r"^\s*(\w+)\s+\\?(\S+)\s+\((.*?)\);", module_body(text, module, label), re.M | re.S)
    for cell, name, connections in instances:
        ports = re.findall(r"\.(\w+)\s*\(", connections)
        hits = {port for instance, pin in patterns if instance.match(name) for port in ports if pin.match(port)}
        if not hits:
            continue
        if hits != {"D"} or not {"D", "SE", "SI", "QN"} <= set(ports):
            fail(f"{label}: hold-excepted {name}/{'/'.join(sorted(hits))} is not the D pin of a scan flop ({cell})")
        flops.add(name)
        netlist_pins.add(f"{name}/D")

    if not os.path.isfile(pins):
        fail(f"{label}: the list of hold-excepted pins {pins} is missing")
    with open(pins) as handle:
        excepted = {line.strip() for line in handle if line.strip()}
    if excepted != netlist_pins:
        example = sorted(netlist_pins ^ excepted)[0]
        fail(f"{label}: the netlist of {module} matches {len(netlist_pins)} hold-excepted pins, the database "
             f"{len(excepted)} ({example} is in one only)")

    if top == module:
        paths = [("dut", "")]
    else:
        names = re.findall(rf"^\s*{module}\s+\\?(\S+)\s*\(", module_body(text, top, label), re.M)
        paths = [(f"dut.{reference(name)}", f"{name}/") for name in names]
    watched = [(f"{path}.{reference(name)}", f"{shown}{name}") for path, shown in paths for name in sorted(flops)]
    if not watched:
        return 0

    # Icarus evaluates a force's right-hand side once, so the bench forces
    # every D again before each edge.
    count = len(watched)
    lines = [f"localparam int HOLD_FLOPS = {count};",
             f"wire [{count - 1}:0] hold_si, hold_d, hold_qn;",
             f"logic [{count - 1}:0] hold_drive;",
             f"string hold_name [{count}];"]
    for index, (path, shown) in enumerate(watched):
        lines += [f"assign hold_si[{index}] = {path}.SI;",
                  f"assign hold_d[{index}] = {path}.D_cell;",
                  f"assign hold_qn[{index}] = {path}.QN;",
                  f'initial hold_name[{index}] = "{shown}";']
    lines.append("task automatic hold_force;")
    lines += [f"  force {path}.D_cell = hold_drive[{index}];" for index, (path, _) in enumerate(watched)]
    lines.append("endtask")
    with open(os.path.join(work, "hold_watch.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return count


def stitch_lengths(spec):
    """Chain lengths from the scan stitch line of a place log, PATH or PATH*REPEAT."""
    path, _, repeat = spec.partition("*")
    if not os.path.isfile(path):
        fail(f"place log {path} is missing")
    with open(path) as handle:
        found = re.findall(r"^Scan stitch: \d+ chains, flops per chain (.*)$", handle.read(), re.M)
    if len(found) != 1:
        fail(f"{path} holds {len(found)} scan stitch lines, one expected")
    lengths = [int(entry.rpartition(":")[2]) for entry in found[0].split()]
    return lengths * int(repeat or 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--chains", action="append", default=[])
    parser.add_argument("--hold", nargs=3, metavar=("SDC", "MODULE", "PINS"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # NETLIST
    models = kit_files()
    netlist, wrappers, text = prepare_netlist(args.netlist, kit_flops(models), args.work)
    instance, counts = dut_instance(text, args.top)
    with open(os.path.join(args.work, "dut.svh"), "w") as handle:
        handle.write(instance)
    defines = [f'DUT="{args.top}"', f"LANES={counts.get('rx_clk', 0)}", f"CHAINS={counts.get('scan_in', 0)}"] + args.define

    if args.hold:
        count = hold_watch(f"{args.name} {args.top}", *args.hold, text, args.top, args.work)
        defines += [f"HOLD_EXPECTED={count}"] + (["HOLD_WATCH"] if count else [])

    plusargs = list(args.plusarg)
    if args.chains:
        lengths = [length for spec in args.chains for length in stitch_lengths(spec)]
        if len(lengths) != counts.get("scan_in", 0):
            fail(f"{args.name} {args.top}: the place logs give {len(lengths)} chains, the netlist has {counts.get('scan_in', 0)}")
        plusargs += [f"+length_{chain}={length}" for chain, length in enumerate(lengths)]

    # COMPILE
    simulation = os.path.join(args.work, "sim.vvp")
    command = ["iverilog", "-g2012", "-o", simulation, "-s", os.path.splitext(os.path.basename(args.bench))[0],
               "-I", args.work] + [f"-D{define}" for define in defines] + \
              [args.bench, wrappers, netlist, MACRO_MODEL] + models
    with open(os.path.join(args.work, "compile.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        fail(f"{args.name} {args.top}: iverilog exited with {result.returncode}, see {args.work}/compile.log")

    # RUN
    log_path = os.path.join(args.work, "run.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["vvp", "-n", simulation] + plusargs, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{args.name} {args.top}: simulation timed out after {args.timeout} s")
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    for line in lines:
        if line.startswith(("PASS", "FAIL", "ERROR")):
            print(line)
    if result.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("PASS"):
        fail(f"{args.name} {args.top}: vvp exited with {result.returncode}, see {log_path}")


if __name__ == "__main__":
    main()
