#!/usr/bin/env python3
"""Writes a copy of a constraints file with the maximum output delay of one port raised."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("--port", required=True)
parser.add_argument("--by", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.sdc).read()
commands = text.replace("\\\n", " ").splitlines()
found = [command for command in commands
         if command.startswith("set_output_delay") and " -max " in command
         and args.port in re.findall(r"[\w\[\]]+", command.split("get_ports", 1)[-1])]
if len(found) != 1:
    sys.exit(f"raise output delay: {len(found)} maximum output delays name {args.port} in {args.sdc}")
clock = re.search(r"-clock (\S+)", found[0]).group(1)
value = float(re.search(r"-max (\S+)", found[0]).group(1))
with open(args.out, "w") as handle:
    handle.write(f"# {args.sdc} with the maximum output delay of {args.port} raised by {args.by:g} ps.\n")
    handle.write(text)
    handle.write(f"set_output_delay -clock {clock} -max {value + args.by:.3f} [get_ports {{{args.port}}}]\n")
print(f"raise output delay: {args.port} from {value:.3f} to {value + args.by:.3f} ps in {args.out}")
