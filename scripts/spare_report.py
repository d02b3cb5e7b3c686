#!/usr/bin/env python3
"""List the spare cells of one level's layout and check that each is placed, fixed and tied off."""

import argparse
import collections
import math
import re
import sys


# PLAN
def read_plan(path, level):
    kit = []
    tie = None
    clusters = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell":
                kit.append((words[1], int(words[2])))
            elif words[0] == "tie":
                tie = words[1]
            elif words[0] == "cluster":
                if words[1] == level:
                    clusters.append((words[2], float(words[3]), float(words[4]), words[5]))
            else:
                raise ValueError(f"{path}: unknown line {line.strip()!r}")
    if not kit or tie is None or not clusters:
        raise ValueError(f"{path} holds no kit, tie cell or cluster for {level}")
    return kit, tie, clusters


def expected_spares(kit, tie, clusters):
    spares = collections.OrderedDict()
    for name, x, y, clock in clusters:
        index = 0
        for master, count in kit:
            if clock == "-" and master.startswith(("SDF", "DFF")):
                continue
            for _ in range(count):
                base = f"spare_{name}_{index:02d}"
                short = master.split("_")[0].lower()
                spares[f"{base}_{short}"] = dict(cluster=name, master=master, tie=f"{base}_tie", clock=clock)
                index += 1
    return spares


# USED SPARES
def read_used(path):
    used = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 1:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            if words[0] in used:
                raise ValueError(f"{path}:{number}: {words[0]} is listed twice")
            used.append(words[0])
    if not used:
        raise ValueError(f"{path} lists no spare")
    return used


# LEF PIN DIRECTIONS
def read_pins(paths, masters):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                    if macro:
                        pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin]["direction"] = words[1]
                elif macro and pin and words[0] == "USE":
                    pins[macro][pin]["use"] = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    missing = sorted(set(masters) - set(pins))
    if missing:
        raise ValueError(f"no LEF view of {', '.join(missing)}")
    return pins


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", rest)
        status = place.group(1) if place else "UNPLACED"
        location = None
        if place and place.group(2) is not None:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        components[name] = dict(master=master, status=status, location=location)
    nets = {}
    pin_net = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path} has no NETS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name = unescape(match.group(1))
        head = match.group(2).split("+")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = connections
        for connection in connections:
            pin_net[connection] = name
    return components, nets, pin_net


# CLOCK TRACE
# Back from a clock pin through buffers and inverters to the port that drives the tree.
def clock_source(net, nets, components, depth=0):
    if depth > 40:
        return None
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            return pin
    for inst, pin in nets.get(net, []):
        master = components.get(inst, {}).get("master", "")
        if pin == "Y" and re.match(r"(BUF|INV|CKINV|HB)", master):
            for (other_inst, other_pin), other_net in pin_owner(inst, nets):
                if other_pin == "A":
                    return clock_source(other_net, nets, components, depth + 1)
    return None


_pins_of = {}


def pin_owner(inst, nets):
    if not _pins_of:
        for net, connections in nets.items():
            for connection in connections:
                _pins_of.setdefault(connection[0], []).append((connection, net))
    return _pins_of.get(inst, [])


# SCAN PATH
# Forward from a spare flop's output through buffers, which may only reach scan inputs,
# lockup latches and scan outputs.
def scan_loads(net, nets, components, source, depth=0):
    faults = []
    if depth > 40:
        return [f"{net} runs through more than 40 buffers"]
    for inst, pin in nets.get(net, []):
        if (inst, pin) == source:
            continue
        master = components.get(inst, {}).get("master", "")
        if pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")) or inst.startswith("scan_lockup_"):
            continue
        if re.match(r"(BUF|HB)", master) and pin == "A":
            for (other_inst, other_pin), other_net in pin_owner(inst, nets):
                if other_pin == "Y":
                    faults += scan_loads(other_net, nets, components, (other_inst, other_pin), depth + 1)
            continue
        faults.append(f"{net} reaches {inst}/{pin}")
    return faults


def reaches_scan(net, nets, components, source, depth=0):
    if depth > 40:
        return False
    for inst, pin in nets.get(net, []):
        if (inst, pin) == source:
            continue
        if pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")) or inst.startswith("scan_lockup_"):
            return True
        master = components.get(inst, {}).get("master", "")
        if re.match(r"(BUF|HB)", master) and pin == "A":
            for (other_inst, other_pin), other_net in pin_owner(inst, nets):
                if other_pin == "Y" and reaches_scan(other_net, nets, components, (other_inst, other_pin), depth + 1):
                    return True
    return False


# ECO CHANGES
# Inputs off the spare's own tie net and output loads beyond the scan path. Clock, scan
# enable and scan input are left out, because a fix keeps them.
def spare_changes(name, master_pins, tie_net, pin_net, nets, components):
    changes = []
    for pin, info in sorted(master_pins.items()):
        net = pin_net.get((name, pin))
        if net is None or info["use"] in ("POWER", "GROUND", "CLOCK") or pin in ("SE", "SI"):
            continue
        if info["direction"] == "INPUT":
            if net != tie_net:
                changes.append(f"{pin} on {net}")
        elif "SI" in master_pins:
            if scan_loads(net, nets, components, (name, pin)):
                changes.append(f"{pin} drives {net}")
        elif any(connection != (name, pin) for connection in nets[net]):
            changes.append(f"{pin} drives {net}")
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reference", help="placed DEF whose spare locations the layout must keep")
    parser.add_argument("--placed", action="store_true", help="the chains are not stitched yet, so SI pins may be open")
    parser.add_argument("--used", help="spares that a metal-only ECO joined to logic, one a line")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    faults = []

    def say(text):
        lines.append(text)

    try:
        kit, tie_master, clusters = read_plan(args.plan, args.level)
        expected = expected_spares(kit, tie_master, clusters)
        masters = {entry["master"] for entry in expected.values()} | {tie_master}
        pins = read_pins(args.lef, masters)
        components, nets, pin_net = read_def(args.def_file)
        reference = read_def(args.reference)[0] if args.reference else None
        used = read_used(args.used) if args.used else None
    except (OSError, ValueError, AttributeError) as error:
        print(f"spare report of {args.level}: FAIL: could not read the inputs: {error}")
        return 1

    expected_names = set(expected) | {entry["tie"] for entry in expected.values()}
    for name in sorted(components):
        if name.startswith("spare_") and name not in expected_names:
            faults.append(f"{name} is a spare cell that the plan does not hold")
    for name in used or []:
        if name not in expected:
            faults.append(f"{name} is in the used list but is not a spare of the plan")

    say(f"spare report of {args.level}: {args.def_file}")
    say(f"plan {args.plan}: {len(expected)} spares in {len(clusters)} clusters, each with a {tie_master}")
    say("")
    say(f"{'spare':28s} {'cell':22s} {'x (um)':>9s} {'y (um)':>9s}  orient  status  clock leaf")
    counts = collections.Counter()
    used_changes = collections.OrderedDict()
    for name, entry in expected.items():
        for inst, master in ((name, entry["master"]), (entry["tie"], tie_master)):
            component = components.get(inst)
            if component is None:
                faults.append(f"{inst} is missing")
                continue
            if component["master"] != master:
                faults.append(f"{inst} is a {component['master']}, not a {master}")
            if component["status"] != "FIXED":
                faults.append(f"{inst} is {component['status']}, not FIXED")
            if reference is not None:
                before = reference.get(inst)
                if before is None or before["location"] != component["location"]:
                    faults.append(f"{inst} moved from {before['location'] if before else 'nowhere'} to {component['location']}")
        component = components.get(name)
        if component is None or entry["tie"] not in components:
            continue
        counts[entry["cluster"]] += 1

        # TIE-OFF
        tie_pins = pins[tie_master]
        tie_output = [pin for pin, info in tie_pins.items() if info["direction"] == "OUTPUT"]
        tie_net = pin_net.get((entry["tie"], tie_output[0])) if tie_output else None
        is_used = used is not None and name in used
        if tie_net is None and not is_used:
            faults.append(f"{entry['tie']} drives no net")

        # USED OR UNTOUCHED
        changes = spare_changes(name, pins[entry["master"]], tie_net, pin_net, nets, components)
        if is_used and not changes:
            faults.append(f"{name} is in the used list but is unchanged, with its inputs tied and no functional load")
        elif is_used:
            used_changes[name] = changes
        elif used is not None and changes:
            faults.append(f"{name} is not in the used list but has {', '.join(changes)}")
        leaf = "-"
        for pin, info in sorted(pins[entry["master"]].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if info["direction"] == "INPUT" and pin == "SE":
                source = clock_source(net, nets, components) if net else None
                if source != "scan_en":
                    faults.append(f"{name}/{pin} is on {net}, which traces to {source}, not to scan_en")
            elif info["direction"] == "INPUT" and pin == "SI":
                if net is None and args.placed:
                    pass
                elif net is None:
                    faults.append(f"{name}/{pin} is floating")
                elif net == tie_net or any(inst.startswith("spare_") and inst.endswith("_tie") for inst, _ in nets[net]):
                    faults.append(f"{name}/{pin} is tied, not on a scan chain")
            elif info["direction"] == "INPUT" and info["use"] == "CLOCK":
                if net is None:
                    faults.append(f"{name}/{pin} is floating")
                    continue
                source = clock_source(net, nets, components)
                if source != entry["clock"]:
                    faults.append(f"{name}/{pin} is on {net}, which traces to {source}, not to {entry['clock']}")
                leaf = net
            elif info["direction"] == "INPUT":
                if net is None:
                    faults.append(f"{name}/{pin} is floating")
                elif net != tie_net and not is_used:
                    faults.append(f"{name}/{pin} is on {net}, not on its own tie net")
            elif net is not None and "SI" in pins[entry["master"]] and is_used:
                if not reaches_scan(net, nets, components, (name, pin)):
                    faults.append(f"{name}/{pin} drives {net}, which no longer reaches a scan input")
            elif net is not None and "SI" in pins[entry["master"]]:
                for fault in scan_loads(net, nets, components, (name, pin)):
                    faults.append(f"{name}/{pin}: {fault}, off the scan path")
            elif net is not None and not is_used:
                others = [connection for connection in nets[net] if connection != (name, pin)]
                if others:
                    faults.append(f"{name}/{pin} drives {net}, which reaches {others[0][0]}/{others[0][1]}")
        if tie_net is not None:
            for inst, pin in nets[tie_net]:
                if inst not in (name, entry["tie"]):
                    faults.append(f"tie net {tie_net} of {name} also reaches {inst}/{pin}")
        location = component["location"] or (math.nan, math.nan, "-")
        say(f"{name:28s} {entry['master']:22s} {location[0]:9.3f} {location[1]:9.3f}  {location[2]:6s}  "
            f"{component['status']:6s}  {leaf}")

    say("")
    say(f"{'cluster':12s} {'centre (um)':>16s} {'clock':8s} {'spares':>6s} {'planned':>7s}")
    for name, x, y, clock in clusters:
        planned = sum(1 for entry in expected.values() if entry["cluster"] == name)
        say(f"{name:12s} {f'({x:g}, {y:g})':>16s} {clock:8s} {counts[name]:6d} {planned:7d}")
    by_master = collections.Counter(entry["master"] for name, entry in expected.items() if name in components)
    say("")
    for master, count in sorted(by_master.items()):
        say(f"{master:24s} {count:5d}")
    total = sum(counts.values())
    say(f"{'spares':24s} {total:5d} of {len(expected)}, with {total} tie cells")
    say("")
    if used is not None:
        say(f"used spares ({args.used}): {len(used_changes)} of {len(used)} listed changed")
        for name, changes in used_changes.items():
            say(f"{name:28s} {', '.join(changes)}")
        say("")
    for fault in faults:
        say(f"FAIL: {fault}")
    if faults:
        say(f"spare report of {args.level}: FAIL: {len(faults)} faults, the first: {faults[0]}")
    elif used is not None:
        say(f"spare report of {args.level}: PASS: {total} spares in {len(clusters)} clusters, "
            f"all fixed{', unmoved' if reference is not None else ''}, the {len(used)} listed joined to logic, "
            f"the others tied off with gate outputs open, flops on the scan path")
    else:
        say(f"spare report of {args.level}: PASS: {total} spares in {len(clusters)} clusters, "
            f"all fixed{', unmoved' if reference is not None else ''} and tied off, gate outputs open, flops on the scan path")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text if faults else "\n".join(lines[-1:]) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
