#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(setup|hold) (group|from|to) (.+) (-?\d+\.\d+|none)$")


def stop(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                stop(f"{path}:{number} can't be read: {line.rstrip()}")
            check, kind, name, slack = match.groups()
            figures[(check, kind, name)] = None if slack == "none" else float(slack)
    if not any(kind == "group" and slack is not None for (_, kind, _), slack in figures.items()):
        stop(f"{path} holds no group slack")
    return figures


def worst(figures, check, kinds):
    slacks = [slack for (c, kind, _), slack in figures.items() if c == check and kind in kinds and slack is not None]
    return f"{min(slacks):.1f}" if slacks else "none"


parser = argparse.ArgumentParser()
parser.add_argument("signoff")
parser.add_argument("handoff")
parser.add_argument("--label", required=True)
parser.add_argument("--tolerance", type=float, default=1.0)
args = parser.parse_args()

signoff = read_figures(args.signoff)
handoff = read_figures(args.handoff)
faults = []
largest = 0.0
for key in sorted(signoff.keys() | handoff.keys()):
    name = " ".join(key)
    if key not in signoff or key not in handoff:
        faults.append(f"{name} is missing from the {'hand-off' if key in signoff else 'sign-off'} figures")
    elif (signoff[key] is None) != (handoff[key] is None):
        faults.append(f"{name} is timed with one set of constraints only")
    elif signoff[key] is not None:
        largest = max(largest, abs(signoff[key] - handoff[key]))
        if abs(signoff[key] - handoff[key]) > args.tolerance:
            faults.append(f"{name} differs by {handoff[key] - signoff[key]:+.3f} ps")

for fault in faults:
    print(f"FAIL: {args.label} {fault}")
summary = " | ".join(f"{check} {worst(signoff, check, ('group',))} / {worst(handoff, check, ('group',))}, "
                     f"ports {worst(signoff, check, ('from', 'to'))} / {worst(handoff, check, ('from', 'to'))}"
                     for check in ("setup", "hold"))
verdict = "FAIL" if faults else "PASS"
untimed = sum(1 for key, slack in signoff.items() if slack is None and handoff.get(key, 0) is None)
print(f"{verdict} {args.label}: {len(signoff)} figures ({untimed} untimed in both), largest difference {largest:.3f} ps, "
      f"sign-off / hand-off worst {summary}")
sys.exit(1 if faults else 0)
