#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

TEMPLATE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "job.yaml")
LOOSE_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case"}
PHYSICAL_CELLS = re.compile(r"^\s*((?:FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+)\s", re.M)
SCAN_FLOPS = re.compile(r"^(\s*SDF\w*_ASAP7_75t_\w+\s+(?:\\\S+|\w+)\s*\()(.*?)(\)\s*;)", re.M | re.S)
OPEN_SCAN_INPUT = re.compile(r"\.SI\s*\(\s*\)")


class EquivError(Exception):
    pass


def run(command, work, log_name):
    log_path = os.path.join(work, log_name)
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    return status, log_path


def tail(path, count):
    with open(path) as handle:
        return handle.read().splitlines()[-count:]


# REFERENCE

def write_reference(arguments, work):
    command = ["gatesyn", "ref", "--top", arguments.top, "--all-boxes",
               "-o", "in/reference.v", "--findings", "in/reference.findings"]
    for library in arguments.libs + arguments.macro_libs:
        command += ["--lib", os.path.realpath(library)]
    for module in arguments.blackbox:
        command += ["--blackbox", module]
    for port in arguments.drop_port:
        command += ["--remove-port", port]
    sources = [os.path.abspath(path) for path in arguments.rtl]
    status, log_path = run(command + sources, work, "reference.log")
    if status != 0:
        raise EquivError(f"the reference was not written (exit {status}): " + " | ".join(tail(log_path, 5)))
    kinds = {}
    with open(os.path.join(work, "in", "reference.findings")) as handle:
        for line in handle:
            kind, _, place = line.strip().partition(" ")
            kinds.setdefault(kind, []).append(place)
    if "stop" in kinds:
        raise EquivError("the reference stopped: " + "; ".join(kinds["stop"]))
    loose = sorted(LOOSE_FINDINGS & set(kinds))
    for kind in loose:
        print(f"equiv: the RTL holds {kind} at {', '.join(kinds[kind][:8])}; an x of the RTL may take any value")
    return "dont_care" if loose else "free"


# CANDIDATE

def copy_netlist(arguments, work):
    with open(arguments.netlist) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise EquivError(f"module {arguments.top} is not in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in arguments.drop_port:
        if port not in ports:
            raise EquivError(f"port {port} is not in the header of {arguments.top}")
        ports.remove(port)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in arguments.drop_port:
        # The port becomes a plain wire, so that its driver stays and nothing compares it.
        body, count = re.subn(r"\boutput\b(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body)
        if count != 1:
            raise EquivError(f"output {port} is declared {count} times in {arguments.top}")
    if arguments.tie_open_scan_inputs:
        body = tie_open_scan_inputs(body)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):body_start] + body + text[body_end:]
    with open(os.path.join(work, "in", "netlist.v"), "w") as handle:
        handle.write(text)
    return sorted(set(PHYSICAL_CELLS.findall(text)))


def tie_open_scan_inputs(body):
    # Before the chains are stitched an SI pin has no source, which the checker refuses.
    # With scan_en held at 0 the tie cannot change what the flop captures.
    tied = 0

    def tie(match):
        nonlocal tied
        pins = match.group(2)
        if re.search(r"\.SI\s*\(\s*[^\s)]", pins):
            return match.group(0)
        tied += 1
        if OPEN_SCAN_INPUT.search(pins):
            pins = OPEN_SCAN_INPUT.sub(".SI(1'b0)", pins)
        else:
            pins = pins.rstrip() + ",\n    .SI(1'b0)"
        return match.group(1) + pins + match.group(3)

    body = SCAN_FLOPS.sub(tie, body)
    print(f"equiv: {tied} open scan inputs tied to 0")
    return body


# JOB

def write_job(arguments, work, golden_x, physical):
    quoted = lambda names: ", ".join(f"'{name}'" for name in names)
    values = {
        "TOP": arguments.top,
        "LIBERTY": quoted(os.path.realpath(path) for path in arguments.libs + arguments.macro_libs),
        "GOLDEN_X": golden_x,
        "CLOCKS": quoted(arguments.clock),
        "CONSTANTS": ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in arguments.hold)),
        "THREADS": str(arguments.threads),
        "WALL": str(arguments.wall),
    }
    with open(TEMPLATE) as handle:
        job = handle.read()
    for key, value in values.items():
        job = job.replace(f"@{key}@", value)
    if "@" in job:
        raise EquivError("the job template has a field that was not filled")
    if arguments.hints:
        job += "hints: ['in/hints']\n"
    # A level whose registers start in no state of their own is compared from its reset.
    if arguments.reset:
        job += "reset: {" + ", ".join(f"{name}: {value}" for name, value in (reset.split("=") for reset in arguments.reset)) + "}\n"
        job += f"reset_cycles: {arguments.reset_cycles}\n"
    # Crossings between clocks are left to the sign-off crossing check.
    if len(arguments.clock) > 1:
        job += "control_rule: off\n"
    # Fill, tap and decap cells have no function and no Liberty view.
    if physical:
        job += f"ignored_cells: [{quoted(physical)}]\n"
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)


def main():
    parser = argparse.ArgumentParser(description="Proves a netlist equal to the RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="job folder; inputs go into its in/ folder")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held at a constant, as name=value")
    parser.add_argument("--reset", action="append", default=[], help="reset input and its active value, as name=value")
    parser.add_argument("--reset-cycles", type=int, default=8,
                        help="ticks for which the reset is held, enough for the reset synchronizers")
    parser.add_argument("--drop-port", action="append", default=[], help="output left out of the comparison")
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--tie-open-scan-inputs", action="store_true",
                        help="tie SI pins that have no net to 0, for a netlist whose chains are not stitched")
    parser.add_argument("--expect-unequal", action="store_true",
                        help="pass only when the checker finds a difference, for a netlist changed on purpose")
    arguments = parser.parse_args()

    # The checker refuses links on its paths and inputs in its own folder.
    work = os.path.realpath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    try:
        golden_x = write_reference(arguments, work)
        physical = copy_netlist(arguments, work)
        if arguments.hints:
            if not os.path.isfile(os.path.join(arguments.hints, "hints.lec")):
                raise EquivError(f"{arguments.hints} holds no hints.lec")
            shutil.copytree(arguments.hints, os.path.join(work, "in", "hints"))
        write_job(arguments, work, golden_x, physical)
    except (EquivError, OSError, ValueError) as error:
        print(f"equiv: FAIL: {error}")
        return 1

    status, log_path = run(["eqcheck", "--config", "job.yaml"], work, "eqcheck.out")
    verdicts = [line for line in tail(log_path, 40) if "Verdict:" in line]
    for line in verdicts:
        print("equiv: " + line.split("[eqcheck] ", 1)[-1])
    if arguments.expect_unequal:
        if status == 1 and any("NOT-EQUIVALENT" in line for line in verdicts):
            print(f"equiv: PASS: {arguments.netlist} differs from the RTL of {arguments.top}, as it must")
            return 0
        print(f"equiv: FAIL: eqcheck exit {status} without a difference found, see {log_path}")
        return 1
    if status != 0 or not verdicts:
        print(f"equiv: FAIL: eqcheck exit {status}, see {log_path}")
        return 1
    print(f"equiv: PASS: {arguments.netlist} equals the RTL of {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
