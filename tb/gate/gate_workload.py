#!/usr/bin/env python3
"""Judge the top bench's workload and insert runs on the final netlists, and make a tile netlist with one stuck output."""

import argparse
import re
import sys
from pathlib import Path

CHECK = "gate workload"
TIMEOUT_STATUS = 124

# BENCH LINES
TEST = re.compile(r"^test (\w+), seed (\d+), core period ([0-9.]+) ns$")
PRELOAD = re.compile(r"^preloaded (\d+) entries$")
FIGURE = re.compile(r"^FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)$")
COMMAND = re.compile(r"^command (\d+) key ([0-9a-f]{6}): ([a-z0-9 ]+), (\d+) moves, (\d+) cycles, ")
REGION = re.compile(r"^region inserts: .*$")
BENCH_ERROR = re.compile(r"^ERROR at [0-9.]+ ns, core cycle \d+: (.*)$")
OP_INSERT = 0


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


# ONE RUN
# A run passes on exit 0 with BENCH PASS, no bench error and every figure that it must
# print. Every FIGURE and command line must parse, and the insert figure must be the
# worst insert among the command lines, since every insert of both runs is made under
# random search traffic.
class Run:
    def __init__(self, name, log, status, figures):
        self.name = name
        self.log = Path(log)
        self.status = status
        self.wanted = figures
        self.problems = []
        self.figures = {}
        self.inserts = []
        self.outcomes = {}
        self.commands = 0
        self.preloaded = None
        self.region = None
        self.errors = []
        self.passed = False
        self.failed = False
        self.test = None
        self.read()

    def problem(self, text):
        self.problems.append(f"{self.name}: {text}")

    def read(self):
        if not self.log.is_file():
            self.problem(f"log {self.log} missing")
            return
        for number, line in enumerate(self.log.read_text(errors="replace").splitlines(), 1):
            self.read_line(number, line.rstrip())

    def read_line(self, number, line):
        if line.startswith("FIGURE "):
            match = FIGURE.match(line)
            if not match:
                self.problem(f"unparsed figure in line {number}: '{line}'")
            elif match[1] in self.figures:
                self.problem(f"figure {match[1]} printed twice")
            else:
                self.figures[match[1]] = float(match[2])
        elif line.startswith("command "):
            match = COMMAND.match(line)
            if not match:
                self.problem(f"unparsed command in line {number}: '{line}'")
                return
            self.commands += 1
            if int(match[1]) == OP_INSERT:
                self.inserts.append(int(match[5]))
                self.outcomes[match[3]] = self.outcomes.get(match[3], 0) + 1
        elif line.startswith("test "):
            match = TEST.match(line)
            if not match:
                self.problem(f"unparsed test line {number}: '{line}'")
            else:
                self.test = match[1]
        elif line.startswith("preloaded "):
            match = PRELOAD.match(line)
            if not match:
                self.problem(f"unparsed preload line {number}: '{line}'")
            else:
                self.preloaded = int(match[1])
        elif REGION.match(line):
            self.region = line
        elif BENCH_ERROR.match(line):
            self.errors.append(BENCH_ERROR.match(line)[1])
        elif line == "BENCH PASS":
            self.passed = True
        elif line.startswith("BENCH FAIL"):
            self.failed = True

    def judge(self, preload_min):
        if not self.log.is_file():
            return
        if self.errors or self.failed:
            first = self.errors[0] if self.errors else "no error line"
            self.problem(f"{len(self.errors)} bench errors against the reference model, the first: {first}")
        if self.status == TIMEOUT_STATUS:
            self.problem("time-out, the run was cut off")
        elif not self.passed and not self.failed:
            self.problem(f"crash, the run ended without a bench verdict, exit code {self.status}")
        elif self.status != 0:
            self.problem(f"exit code {self.status}")
        if self.passed and self.failed:
            self.problem("both BENCH PASS and BENCH FAIL printed")
        if self.test != self.name:
            self.problem(f"the bench ran test {self.test}, expected {self.name}")
        if self.preloaded is None:
            self.problem("no preload line")
        elif self.preloaded < preload_min:
            self.problem(f"{self.preloaded} entries preloaded, at least {preload_min} wanted")
        for figure in self.wanted:
            if figure not in self.figures:
                self.problem(f"figure {figure} missing")
        if not self.inserts:
            self.problem("no insert command")
        elif "insert_cycles" in self.figures and self.figures["insert_cycles"] != max(self.inserts):
            self.problem(f"figure insert_cycles {self.figures['insert_cycles']:.0f} is not the worst insert "
                         f"command ({max(self.inserts)} cycles)")

    def line(self):
        if not self.log.is_file():
            return f"{self.name}: no log"
        outcomes = ", ".join(f"{count} {outcome}" for outcome, count in sorted(self.outcomes.items()))
        text = (f"{self.name}: exit {self.status}, {'BENCH PASS' if self.passed and not self.failed else 'no BENCH PASS'}, "
                f"{self.preloaded} entries preloaded, {self.commands} commands, {len(self.inserts)} inserts "
                f"({outcomes or 'none'})")
        if self.inserts:
            text += f", worst insert {max(self.inserts)} cycles"
        if self.region:
            text += f"; {self.region}"
        return text


# FIGURES AGAINST TARGETS
def judge(args):
    figures = {"workload": ["lookups_per_cycle", "latency_cycles", "insert_cycles"],
               "insert": ["latency_cycles", "insert_cycles"]}
    names = [name for name, _, _ in args.run]
    if sorted(names) != sorted(figures):
        fail(f"runs {' '.join(names)} given, expected {' '.join(figures)}")
    runs = []
    for name, log, status in args.run:
        if not re.fullmatch(r"-?\d+", status):
            fail(f"{name}: exit status '{status}' is not a number")
        run = Run(name, log, int(status), figures[name])
        run.judge(args.preload_min)
        runs.append(run)

    problems = [problem for run in runs for problem in run.problems]
    summary = [f"netlists: {' '.join(args.netlist)}"]
    summary += [run.line() for run in runs]

    lookups = [run.figures["lookups_per_cycle"] for run in runs if "lookups_per_cycle" in run.figures]
    latencies = {run.name: run.figures["latency_cycles"] for run in runs if "latency_cycles" in run.figures}
    inserts = [cycles for run in runs for cycles in run.inserts]

    if lookups:
        ok = lookups[0] >= args.lookups_min
        summary.append(f"lookups per cycle: {lookups[0]:.3f}, at least {args.lookups_min}: {'PASS' if ok else 'FAIL'}")
        if not ok:
            problems.append(f"lookups per cycle {lookups[0]:.3f} below {args.lookups_min}")
    for name, latency in latencies.items():
        ok = latency == args.latency
        summary.append(f"latency ({name}): {latency:g} cycles, exactly {args.latency}: {'PASS' if ok else 'FAIL'}")
        if not ok:
            problems.append(f"{name}: latency {latency:g} cycles, not {args.latency}")
    if inserts:
        over = [cycles for cycles in inserts if cycles > args.insert_limit]
        summary.append(f"inserts: {len(inserts)}, worst {max(inserts)} cycles, {len(over)} over {args.insert_limit}: "
                       f"{'FAIL' if over else 'PASS'}")
        if over:
            problems.append(f"{len(over)} of {len(inserts)} inserts over {args.insert_limit} cycles, "
                            f"the worst {max(over)}")

    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        summary += [f"problem: {problem}" for problem in problems]
        summary.append(f"{CHECK}: FAIL {problems[0]}{more}")
    else:
        summary.append(f"{CHECK}: PASS {lookups[0]:.3f} lookups per cycle, latency {args.latency} cycles, "
                       f"worst of {len(inserts)} inserts {max(inserts)} cycles")
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if problems else 0)


# STUCK OUTPUT
# The cell that drives one output bit of the module drives a new net instead, and the
# bit is tied to a constant.
def stuck_output(args):
    text = Path(args.netlist).read_text()
    start = re.search(rf"^module {re.escape(args.module)}\b", text, re.M)
    if not start:
        fail(f"{args.netlist} holds no module {args.module}")
    end = text.find("endmodule", start.start())
    if end < 0:
        fail(f"module {args.module} has no end")
    body = text[start.start():end]
    driver = re.compile(r"\.(Y|Q|QN)\(\s*" + re.escape(args.port) + r"\s*\)")
    found = driver.findall(body)
    if len(found) != 1:
        fail(f"{args.port} has {len(found)} drivers in {args.module}, expected 1")
    body = driver.sub(lambda match: f".{match[1]}(stuck_driver)", body)
    header = body.index(";") + 1
    body = body[:header] + "\n wire stuck_driver;" + body[header:] + f" assign {args.port} = 1'b{args.value};\n"
    Path(args.out).write_text(text[:start.start()] + body + text[end:])
    print(f"{CHECK}: {args.port} of {args.module} is stuck at {args.value}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("judge")
    command.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "LOG", "STATUS"))
    command.add_argument("--netlist", action="append", default=[])
    command.add_argument("--lookups-min", type=float, required=True)
    command.add_argument("--latency", type=int, required=True)
    command.add_argument("--insert-limit", type=int, required=True)
    command.add_argument("--preload-min", type=int, required=True)
    command.add_argument("--summary", required=True)

    command = commands.add_parser("stuck-output")
    command.add_argument("--netlist", required=True)
    command.add_argument("--module", required=True)
    command.add_argument("--port", required=True)
    command.add_argument("--value", choices=["0", "1"], required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "judge":
        judge(args)
    else:
        stuck_output(args)


if __name__ == "__main__":
    main()
