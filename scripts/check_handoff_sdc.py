#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import subprocess
import sys
from pathlib import Path

ROLES = {"SS": "slow", "TT": "typ", "FF": "fast"}
KIT_LIBRARIES = Path(__file__).resolve().parent / "handoff_libs.tcl"


# SIGN-OFF FIGURES
# The worst setup and hold slack of one mode and corner and the register that
# at_mean_arrival chose for each clock, as sign-off's own session left them.
def read_signoff(folder, mode, corner):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    worst = {}
    nearest = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "worst":
                worst[words[1]] = float(words[2]) * 1000.0
            elif words[0] == "nearest":
                clock, pin = words[1].split(",", 1)
                nearest[clock] = pin
    if set(worst) != {"max", "min"}:
        raise ValueError(f"{path}: no worst setup and hold slack")
    return worst, nearest


# PLAIN SESSION
# Only the hand-off files and the kit: no environment but PATH, no sign-off helper.
def session(args, sdc, corner, work):
    folder = Path(args.handoff).resolve()
    lines = [f"source {KIT_LIBRARIES}", "suppress_msg 1212",
             f"foreach library [handoff_kit_libraries {corner} {args.seq_liberty or ''}] {{ read_liberty $library }}"]
    if args.quad_views:
        lines.append(f"read_liberty {Path(args.quad_views) / ('cfe_quad_' + ROLES[corner] + '.lib')}")
    lines += [f"read_verilog {folder / (args.design + '.v')}",
              f"link_design {args.design}",
              f"read_spef {folder / (args.design + '.spef')}",
              "puts \"SDC BEGIN\"",
              f"read_sdc {sdc}",
              "puts \"SDC END\"",
              "foreach side {max min} { puts \"worst $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]\" }",
              "set_cmd_units -time ns -capacitance fF",
              f"write_sdc -no_timestamp -digits 6 {work.resolve() / (sdc.stem + '.effective.sdc')}"]
    script = work / f"{sdc.stem}.tcl"
    script.write_text("\n".join(lines) + "\n")
    log = work / f"{sdc.stem}.log"
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(script)]
    if args.cpus:
        command = ["taskset", "-c", args.cpus] + command
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                                env={"PATH": os.environ["PATH"]}).returncode
    return status, log.read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--handoff", required=True, help="the level's hand-off folder")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the same layout")
    parser.add_argument("--quad-views", help="folder of the quad's hand-off Liberty views, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE:CORNER=FILE",
                        help="read this SDC in place of the hand-off's")
    parser.add_argument("--seq-liberty", help="folder of the kit's sequential libraries to read in place of the kit's own")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--cpus")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    replaced = dict(item.split("=", 1) for item in args.sdc)
    failures = []

    for mode in args.modes:
        for corner in args.corners:
            run = f"{mode} {corner}"
            name = args.design + ("" if mode == "func" else "_" + mode) + "_" + ROLES[corner] + ".sdc"
            sdc = Path(replaced.get(f"{mode}:{corner}", Path(args.handoff) / name)).resolve()
            if not sdc.is_file():
                failures.append(f"{run}: {sdc} is missing")
                print(f"FAIL {run}: {sdc} is missing")
                continue
            try:
                expected, nearest = read_signoff(args.signoff, mode, corner)
            except (OSError, ValueError) as error:
                failures.append(f"{run}: {error}")
                print(f"FAIL {run}: {error}")
                continue

            status, log = session(args, sdc, corner, work)
            reading = log.split("SDC BEGIN", 1)[-1].split("SDC END", 1)[0] if "SDC END" in log else log
            problems = [line.strip() for line in reading.splitlines() if re.match(r"\s*(Warning|Error)", line)]
            if status != 0 or "SDC END" not in log:
                problems.append(f"sta stopped with status {status}")
            seen = {side: float(value) for side, value in re.findall(r"^worst (max|min) (\S+)$", log, re.M)}
            if set(seen) != {"max", "min"}:
                problems.append("no worst slack reported")

            chosen = set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", sdc.read_text()))
            if chosen - set(nearest.values()):
                problems.append(f"reference pins {sorted(chosen)} are not sign-off's {sorted(nearest.values())}")

            # write_sdc of both sessions, so that a constraint lost or added shows even where no slack moves
            held = work / f"{sdc.stem}.effective.sdc"
            theirs = Path(args.signoff) / "timing" / mode / corner / "effective.sdc"
            if held.is_file() and theirs.is_file():
                changed = [line for line in difflib.unified_diff(theirs.read_text().splitlines(), held.read_text().splitlines(),
                                                                 lineterm="", n=0)
                           if line[:1] in "+-" and not line.startswith(("+++", "---"))]
                if changed:
                    problems.append(f"{len(changed)} lines of the constraints as read differ from sign-off's "
                                    f"effective.sdc, first: {changed[0][:160]}")
                else:
                    print(f"{args.design} {mode} {corner} constraints as read: equal to sign-off's effective.sdc, "
                          f"{'read with ' + str(len(problems)) + ' warnings or errors' if problems else 'read without a warning'}")
            else:
                problems.append(f"cannot compare the constraints as read: {held if not held.is_file() else theirs} is missing")

            for side, label in (("max", "setup WNS"), ("min", "worst hold slack")):
                if side not in seen:
                    continue
                delta = seen[side] - expected[side]
                print(f"{args.design} {mode} {corner} {label}: sta {seen[side]:.3f} ps, sign-off {expected[side]:.3f} ps, "
                      f"difference {delta:+.3f} ps")
                if abs(delta) > args.tolerance_ps:
                    problems.append(f"{label} {seen[side]:.1f} ps against sign-off's {expected[side]:.1f} ps, "
                                    f"beyond {args.tolerance_ps:g} ps")
            for problem in problems:
                print(f"FAIL {run} ({sdc.name}): {problem}")
            failures += [f"{run}: {problem}" for problem in problems]

    if failures:
        print(f"FAIL check-handoff-sdc {args.design}: {len(failures)} problems")
        return 1
    print(f"PASS check-handoff-sdc {args.design}: {len(args.modes) * len(args.corners)} sessions within "
          f"{args.tolerance_ps:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
