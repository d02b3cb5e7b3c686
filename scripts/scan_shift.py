#!/usr/bin/env python3
"""Expected scan chains of a netlist, the verdict of a shift run, and netlist copies with one fault."""

import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 4
SCAN_FLOP = re.compile(r"^SDF")
CHAIN_KEYS = {"flops", "inversions", "top_flops", "top_inversions", "tiles", "lockup"}
CHECK = "scan shift"


def fail(message):
    print(f"{CHECK}: FAIL {message}")
    sys.exit(1)


# NETLIST
# A structural netlist as the layout tool writes it: one module a level, one instance
# a statement, every pin connected by name. Escaped names run to the next blank.
def statements(text):
    current = []
    start = 0
    i = 0
    while i < len(text):
        c = text[i]
        if c == "\\":
            end = i
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[i:end])
            i = end
            continue
        if c == ";":
            yield "".join(current).strip(), start, i + 1
            current = []
            start = i + 1
        else:
            current.append(c)
        i += 1


def modules(path):
    """Module name to the list of (cell, instance, pins, start, end) of its instances."""
    text = Path(path).read_text()
    result = {}
    body = None
    for statement, start, end in statements(text):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            name = words[1].split("(")[0]
            body = result.setdefault(name, [])
            continue
        if words[0].startswith("endmodule"):
            # endmodule has no semicolon, so it leads the next statement.
            words = words[1:]
            body = None
            if words and words[0] == "module":
                name = words[1].split("(")[0]
                body = result.setdefault(name, [])
            continue
        if body is None or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        instance = parse_instance(statement)
        if instance is None:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        body.append(instance + (start, end))
    if not result:
        fail(f"{path}: no module")
    return text, result


INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)


def parse_instance(statement):
    match = INSTANCE.match(statement)
    if not match:
        return None
    cell, name, connections = match.groups()
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+|[^()])*?)\s*\)", connections):
        pins[pin] = " ".join(net.split())
    return cell, name.lstrip("\\"), pins


def scan_flops(instances):
    return [inst for inst in instances if SCAN_FLOP.match(inst[0])]


# EXPECTATION
# The tile's chains follow from its netlist alone: the stitch balances them within one
# flop and every scan flop inverts. The top's come from the stitch stage's chain list,
# whose top flops must add up to the scan flops of the top's own netlist.
def tile_expectation(tile_netlist):
    if not Path(tile_netlist).is_file():
        fail(f"tile netlist {tile_netlist} is missing")
    _, found = modules(tile_netlist)
    if "bank_tile" not in found:
        fail(f"{tile_netlist} holds no module bank_tile")
    count = len(scan_flops(found["bank_tile"]))
    if count == 0:
        fail(f"{tile_netlist} holds no scan flop")
    shortest = count // CHAINS
    longest = -(-count // CHAINS)
    return count, sorted({shortest, longest})


def read_chain_list(path):
    if not Path(path).is_file():
        fail(f"chain list {path} is missing")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) % 2 != 0 or words[0] != "chain" or not words[1].isdigit():
            fail(f"{path}:{number}: unparsed line '{line}'")
        fields = dict(zip(words[2::2], words[3::2]))
        unknown = set(fields) - CHAIN_KEYS
        if unknown:
            fail(f"{path}:{number}: unparsed line, unknown fields {' '.join(sorted(unknown))}")
        for key, value in fields.items():
            if key != "lockup" and not value.isdigit():
                fail(f"{path}:{number}: unparsed line, {key} is not a number")
        chain = int(words[1])
        if chain in chains:
            fail(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = {key: (value if key == "lockup" else int(value)) for key, value in fields.items()}
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def top_expectation(top_netlist, chain_list, tile_lengths, tile_count):
    chains = read_chain_list(chain_list)
    if not Path(top_netlist).is_file():
        fail(f"top netlist {top_netlist} is missing")
    _, found = modules(top_netlist)
    if "ecmp_classifier" not in found:
        fail(f"{top_netlist} holds no module ecmp_classifier")
    top = found["ecmp_classifier"]
    own_flops = len(scan_flops(top))
    tiles = sum(1 for inst in top if inst[0] == "bank_tile")

    expected = {}
    for chain, fields in sorted(chains.items()):
        if "flops" in fields and "inversions" in fields:
            expected[chain] = [(fields["flops"], fields["inversions"] % 2)]
        elif {"top_flops", "top_inversions", "tiles"} <= set(fields):
            if fields["tiles"] != tiles:
                fail(f"{chain_list}: chain {chain} passes {fields['tiles']} tiles, the netlist holds {tiles}")
            expected[chain] = [(fields["top_flops"] + tiles * length, (fields["top_inversions"] + tiles * length) % 2)
                               for length in tile_lengths]
        else:
            fail(f"{chain_list}: chain {chain} needs flops and inversions, or top_flops, top_inversions and tiles")

    # Flops listed against flops in the netlists.
    listed = sum(fields.get("top_flops", 0) for fields in chains.values())
    if all("top_flops" in fields for fields in chains.values()) and listed != own_flops:
        fail(f"{chain_list} lists {listed} top flops, {top_netlist} holds {own_flops}")
    if all("flops" in fields for fields in chains.values()):
        total = sum(fields["flops"] for fields in chains.values())
        if total != own_flops + tiles * tile_count:
            fail(f"{chain_list} lists {total} flops, the netlists hold {own_flops} + {tiles} x {tile_count}")
    return own_flops, tiles, expected


def expect(args):
    tile_count, tile_lengths = tile_expectation(args.tile_netlist)
    if args.level == "bank_tile":
        expected = {chain: [(length, length % 2) for length in tile_lengths] for chain in range(CHAINS)}
        source = f"{tile_count} scan flops in {args.tile_netlist}"
        total = tile_count
    else:
        own_flops, tiles, expected = top_expectation(args.top_netlist, args.chains, tile_lengths, tile_count)
        source = f"{args.chains}, {own_flops} top scan flops and {tiles} tiles of {tile_count}"
        total = None

    longest = max(length for options in expected.values() for length, _ in options)
    margin = longest // 8 + 64
    plan = {"level": args.level, "source": source, "total": total,
            "expected": {str(chain): options for chain, options in expected.items()},
            "flush": longest + margin, "burst": args.burst, "drain": longest + margin}
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")
    Path(args.plusargs).write_text(f"+flush={plan['flush']}\n+burst={plan['burst']}\n"
                                   f"+drain={plan['drain']}\n+seed={args.seed}\n")
    print(f"scan shift: expecting {describe_options(expected)} from {source}")


def polarity(inverting):
    return "inverting" if inverting else "non-inverting"


def describe_options(expected):
    return ", ".join(f"chain {chain} " + " or ".join(f"{length} {polarity(inverting)}" for length, inverting in options)
                     for chain, options in sorted(expected.items()))


# VERDICT
MEASURED = re.compile(r"^scan shift: chain (\d+) length (\d+) (inverting|non-inverting) bits (\d+) of (\d+) "
                      r"unknown (\d+) first_unknown (-?\d+)$")
MISSING = re.compile(r"^scan shift: chain (\d+) no_arrival cycles (\d+) unknown (\d+) first_unknown (-?\d+)$")


def verdict(args):
    plan = json.loads(Path(args.json).read_text())
    lines = Path(args.log).read_text().splitlines() if Path(args.log).is_file() else []
    summary = []
    failures = []
    reports = {}
    lengths = {}

    for line in lines:
        if MEASURED.match(line) or MISSING.match(line):
            chain = int(line.split()[3])
            if chain in reports:
                failures.append(f"chain {chain} reported twice")
            reports[chain] = line

    for chain in range(CHAINS):
        options = [tuple(option) for option in plan["expected"][str(chain)]]
        wanted = " or ".join(f"{length} {polarity(inverting)}" for length, inverting in options)
        line = reports.get(chain)
        if line is None:
            failures.append(f"chain {chain} not reported")
            summary.append(f"chain {chain}: no result; expected {wanted}: FAIL")
            continue
        missing = MISSING.match(line)
        if missing:
            _, cycles, unknown, _ = missing.groups()
            failures.append(f"chain {chain}: the burst did not arrive within {cycles} cycles")
            summary.append(f"chain {chain}: nothing arrived in {cycles} cycles, {unknown} unknown bits after the flush; "
                           f"expected {wanted}: FAIL")
            continue
        _, length, sense, bits, burst, unknown, first_unknown = MEASURED.match(line).groups()
        length, bits, burst, unknown = int(length), int(bits), int(burst), int(unknown)
        problems = []
        if (length, int(sense == "inverting")) not in options:
            problems.append(f"{length} flops {sense}, expected {wanted}")
        if bits != burst:
            problems.append(f"{burst - bits} of {burst} bits differ")
        if unknown:
            problems.append(f"{unknown} unknown bits after the flush, the first {first_unknown} cycles after it")
        failures += [f"chain {chain}: {problem}" for problem in problems]
        summary.append(f"chain {chain}: {length} flops, {sense}, {bits} of {burst} bits, {unknown} unknown; "
                       f"expected {wanted}: {'FAIL' if problems else 'PASS'}")
        lengths[chain] = length

    if plan["total"] is not None and len(lengths) == CHAINS and sum(lengths.values()) != plan["total"]:
        failures.append(f"the chains hold {sum(lengths.values())} flops, the netlist {plan['total']}")
    if not any(line.startswith("scan shift: done ") for line in lines):
        failures.append("the run ended before its report")
    if args.status != 0:
        failures.append(f"the simulator exited with {args.status}")

    if failures:
        summary.append(f"scan shift: FAIL {plan['level']}: {'; '.join(failures)}")
    else:
        flops = " ".join(str(lengths[chain]) for chain in range(CHAINS))
        summary.append(f"scan shift: PASS {plan['level']}: {CHAINS} chains of {flops} flops, "
                       f"{plan['burst']} burst bits each, expected from {plan['source']}")
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if failures else 0)


# CUT HOP
# The flop at the middle of a chain takes its scan input from the flop two places
# before it, so the chain loses one flop and changes polarity.
def trace_chain(instances, chain):
    loads = {}
    for inst in instances:
        for pin, net in inst[2].items():
            if pin in ("SI", "A", "D"):
                loads.setdefault(net, []).append((inst, pin))

    net = f"scan_in[{chain}]"
    order = []
    while True:
        nexts = [(inst, pin) for inst, pin in loads.get(net, [])
                 if (pin == "SI" and SCAN_FLOP.match(inst[0])) or (pin == "A" and inst[0].startswith("BUF"))
                 or (pin == "D" and inst[0].startswith("DLL"))]
        flops = [inst for inst, pin in nexts if pin == "SI"]
        if len(flops) == 1:
            order.append(flops[0])
            net = flops[0][2]["QN"]
        elif len(nexts) == 1:
            inst, pin = nexts[0]
            net = inst[2]["Y" if pin == "A" else "Q"]
        else:
            return order
        if len(order) > len(instances):
            fail(f"chain {chain} loops")


def cut_hop(args):
    text, found = modules(args.netlist)
    if args.module not in found:
        fail(f"{args.netlist} holds no module {args.module}")
    order = trace_chain(found[args.module], args.chain)
    if len(order) < 8:
        fail(f"chain {args.chain} of {args.module} traced through {len(order)} flops only")
    middle = len(order) // 2
    cell, name, pins, start, end = order[middle]
    skipped = order[middle - 1]
    new_net = order[middle - 2][2]["QN"]
    statement = text[start:end]
    changed, count = re.subn(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)", lambda _: f".SI({new_net} )", statement)
    if count != 1:
        fail(f"could not reconnect the scan input of {name}")
    Path(args.out).write_text(text[:start] + changed + text[end:])
    print(f"scan shift: chain {args.chain} of {args.module} traced through {len(order)} flops; flop {middle} ({name}) "
          f"now takes its scan input from flop {middle - 2}, so {skipped[1]} leaves the chain")


# OPEN REGISTER
# The flop behind an output port, through buffers and inverters, loses its data input to
# a net that nothing drives, so the port turns unknown whatever the reset does.
def port_flop(instances, port):
    drivers = {}
    for inst in instances:
        for pin in ("Y", "Q", "QN"):
            if pin in inst[2]:
                drivers[inst[2][pin]] = inst
    net = port
    for _ in range(64):
        inst = drivers.get(net)
        if inst is None:
            fail(f"{port}: nothing drives {net}")
        if SCAN_FLOP.match(inst[0]) or inst[0].startswith("DFF"):
            return inst
        if not (inst[0].startswith("BUF") or inst[0].startswith("INV")):
            fail(f"{port}: {net} is driven by {inst[0]} {inst[1]}, not by a flop through buffers and inverters")
        net = inst[2]["A"]
    fail(f"{port}: no flop within 64 buffers")


def open_register(args):
    global CHECK
    CHECK = "xcheck"
    text, found = modules(args.netlist)
    if args.module not in found:
        fail(f"{args.netlist} holds no module {args.module}")
    cell, name, pins, start, end = port_flop(found[args.module], args.port)
    statement = text[start:end]
    changed, count = re.subn(r"\.D\(\s*" + re.escape(pins["D"]) + r"\s*\)", ".D(open_data_input)", statement)
    if count != 1:
        fail(f"could not disconnect the data input of {name}")
    Path(args.out).write_text(text[:start] + changed + text[end:])
    print(f"xcheck: {args.port} of {args.module} is driven by {cell} {name}, whose data input is now open")


# PLAIN REGISTERS
# A flop that is not a scan flop is on no chain, and the shift can't see it. Only the
# reset synchronizers may keep plain flops.
PLAIN_FLOP = re.compile(r"^DFF")


def plain_registers(args):
    global CHECK
    CHECK = "scan registers"
    if not Path(args.netlist).is_file():
        fail(f"netlist {args.netlist} is missing")
    _, found = modules(args.netlist)
    if args.module not in found:
        fail(f"{args.netlist} holds no module {args.module}")
    instances = found[args.module]
    exempt = re.compile(args.exempt)
    plain = [name for cell, name, *_ in instances if PLAIN_FLOP.match(cell) and not exempt.search(name)]
    kept = sum(1 for cell, name, *_ in instances if PLAIN_FLOP.match(cell) and exempt.search(name))
    scan = len(scan_flops(instances))
    for name in plain:
        print(f"plain register: {name}")
    if plain:
        fail(f"{args.module}: {len(plain)} plain registers outside the reset synchronizers are on no scan chain, "
             f"{', '.join(plain[:3])}{' and more' if len(plain) > 3 else ''}")
    print(f"{CHECK}: PASS {args.module}: {scan} scan flops, {kept} plain flops in the reset synchronizers")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("expect")
    command.add_argument("--level", required=True, choices=["bank_tile", "ecmp_classifier"])
    command.add_argument("--tile-netlist", required=True)
    command.add_argument("--top-netlist")
    command.add_argument("--chains", help="the stitch stage's chain list of the top")
    command.add_argument("--burst", type=int, default=512)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--json", required=True)
    command.add_argument("--plusargs", required=True)

    command = commands.add_parser("verdict")
    command.add_argument("--json", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--status", type=int, required=True)
    command.add_argument("--summary", required=True)

    command = commands.add_parser("cut-hop")
    command.add_argument("--netlist", required=True)
    command.add_argument("--module", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("open-register")
    command.add_argument("--netlist", required=True)
    command.add_argument("--module", required=True)
    command.add_argument("--port", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("plain-registers")
    command.add_argument("--netlist", required=True)
    command.add_argument("--module", required=True)
    command.add_argument("--exempt", required=True, help="regular expression of the instances that may stay plain")

    args = parser.parse_args()
    if args.command == "expect":
        if args.level == "ecmp_classifier" and not (args.top_netlist and args.chains):
            fail("the top needs --top-netlist and --chains")
        expect(args)
    elif args.command == "verdict":
        verdict(args)
    elif args.command == "cut-hop":
        cut_hop(args)
    elif args.command == "plain-registers":
        plain_registers(args)
    else:
        open_register(args)


if __name__ == "__main__":
    main()
