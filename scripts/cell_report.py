#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter, defaultdict

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam",
}


class ReportError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# CELL TABLE

def read_cell_table(path):
    cells = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:5] != ["cell", "base", "vt", "kind", "verdict"]:
        raise ReportError(f"{path}: not a cell table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[4] not in ("approved", "banned"):
            raise ReportError(f"{path}:{number}: unreadable row")
        cells[fields[0]] = {"vt": fields[2], "kind": fields[3], "verdict": fields[4], "reason": fields[5]}
    if not cells:
        raise ReportError(f"{path}: empty cell table")
    return cells


# VERILOG NETLIST

def verilog_tokens(text):
    token = re.compile(r"""
        (?P<space>\s+)
      | (?P<line_comment>//[^\n]*)
      | (?P<block_comment>/\*.*?\*/)
      | (?P<attribute>\(\*.*?\*\))
      | (?P<directive>`[^\n]*)
      | (?P<escaped>\\\S+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<number>[0-9]*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|[0-9]+)
      | (?P<string>"[^"\n]*")
      | (?P<symbol>[()\[\]{},;.:#=+\-~&|^!?*/%<>@])
    """, re.S | re.X)
    position = 0
    line = 1
    while position < len(text):
        match = token.match(text, position)
        if match is None:
            raise ReportError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "line_comment", "block_comment", "attribute", "directive"):
            yield kind, value.rstrip() if kind != "escaped" else value, line
        line += value.count("\n")
        position = match.end()


def skip_group(tokens, index, opening, closing):
    depth = 0
    while index < len(tokens):
        value = tokens[index][1]
        if value == opening:
            depth += 1
        elif value == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ReportError(f"line {tokens[-1][2]}: unclosed {opening}")


def parse_verilog(text):
    tokens = list(verilog_tokens(text))
    try:
        return parse_modules(tokens)
    except IndexError:
        raise ReportError("the netlist ends inside a statement") from None


def parse_modules(tokens):
    modules = {}
    index = 0
    while index < len(tokens):
        kind, value, line = tokens[index]
        if value != "module":
            raise ReportError(f"line {line}: expected a module, found {value!r}")
        name = tokens[index + 1][1]
        index += 2
        if tokens[index][1] == "#":
            index = skip_group(tokens, index + 1, "(", ")")
        if tokens[index][1] == "(":
            index = skip_group(tokens, index, "(", ")")
        if tokens[index][1] != ";":
            raise ReportError(f"line {tokens[index][2]}: module {name} header is not closed")
        index += 1
        instances = []
        while True:
            if index >= len(tokens):
                raise ReportError(f"module {name} has no endmodule")
            kind, value, line = tokens[index]
            if value == "endmodule":
                index += 1
                break
            if value in DECLARATIONS:
                while tokens[index][1] != ";":
                    index += 1
                index += 1
                continue
            if kind not in ("name", "escaped"):
                raise ReportError(f"line {line}: cannot read statement at {value!r}")
            master = value
            index += 1
            if tokens[index][1] == "#":
                index = skip_group(tokens, index + 1, "(", ")")
            while True:
                kind, instance, line = tokens[index]
                if kind not in ("name", "escaped") or tokens[index + 1][1] not in ("(", "["):
                    raise ReportError(f"line {line}: cannot read instance of {master}")
                index += 1
                if tokens[index][1] == "[":
                    index = skip_group(tokens, index, "[", "]")
                index = skip_group(tokens, index, "(", ")")
                instances.append((master, instance))
                if tokens[index][1] == ",":
                    index += 1
                    continue
                if tokens[index][1] != ";":
                    raise ReportError(f"line {tokens[index][2]}: instance {instance} is not closed")
                index += 1
                break
        if name in modules:
            raise ReportError(f"module {name} is defined twice")
        modules[name] = instances
    if not modules:
        raise ReportError("no module found")
    return modules


def flatten_verilog(modules, top):
    if top is None:
        used = {master for instances in modules.values() for master, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ReportError(f"cannot tell the top module among {sorted(tops)}; give --top")
        top = tops[0]
    if top not in modules:
        raise ReportError(f"top module {top} is not in the netlist")
    leaves = []
    unit_modules = {}

    def walk(module, path, depth):
        if depth > 64:
            raise ReportError(f"hierarchy under {module} is too deep or recursive")
        for master, instance in modules[module]:
            full = f"{path}/{instance}" if path else instance
            if master in modules and modules[master]:
                if depth == 0:
                    unit_modules[instance] = master
                walk(master, full, depth + 1)
            else:
                leaves.append((master, full))

    walk(top, "", 0)
    return top, leaves, unit_modules


# DEF

def parse_def(text):
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if header is None:
        raise ReportError("no COMPONENTS section")
    declared = int(header.group(1))
    leaves = []
    for statement in header.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ReportError(f"cannot read component {' '.join(words[:4])!r}")
        leaves.append((words[2], words[1]))
    if len(leaves) != declared:
        raise ReportError(f"COMPONENTS declares {declared} cells and holds {len(leaves)}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    return (design.group(1) if design else "?"), leaves


# COUNTS

def classify(leaves, cells, macro_patterns):
    counts = {"standard": Counter(), "physical": 0, "macros": Counter(), "banned": Counter(),
              "unlisted": Counter(), "flow": Counter(), "spare": 0}
    examples = defaultdict(list)
    for master, instance in leaves:
        entry = cells.get(master)
        if entry is None:
            if STANDARD_CELL.search(master):
                counts["unlisted"][master] += 1
                examples[master].append(instance)
            elif any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
                counts["macros"][master] += 1
            else:
                counts["unlisted"][master] += 1
                examples[master].append(instance)
            continue
        if entry["verdict"] == "banned":
            counts["banned"][master] += 1
            examples[master].append(instance)
        if entry["kind"] == "physical":
            counts["physical"] += 1
            continue
        counts["standard"][entry["vt"]] += 1
        if instance.replace("\\", "").startswith("spare_"):
            counts["spare"] += 1
        if entry["reason"].startswith("flow don't-use"):
            counts["flow"][master] += 1
    return counts, examples


def unit_table(leaves, cells, unit_modules):
    totals = defaultdict(Counter)
    for master, instance in leaves:
        unit = instance.split("/")[0] if "/" in instance else "(top level)"
        entry = cells.get(master)
        if entry is None:
            totals[unit]["macros"] += 1
        elif entry["kind"] == "sequential":
            totals[unit]["sequential"] += 1
        elif entry["kind"] == "logic":
            totals[unit]["logic"] += 1
    lines = ["| unit | module | cells | of them sequential | macros |", "|---|---|---|---|---|"]
    for unit in sorted(totals, key=lambda name: (name != "(top level)", name)):
        count = totals[unit]
        lines.append(f"| {unit} | {unit_modules.get(unit, '')} | {count['logic'] + count['sequential']} "
                     f"| {count['sequential']} | {count['macros']} |")
    return lines + [""]


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def report(level, design, source, counts, examples, cells, slvt_limit):
    lines = [f"cell list report: {level} ({design}) from {source}", ""]
    standard = sum(counts["standard"].values())
    lines.append("| class | cells |")
    lines.append("|---|---|")
    for vt in ("RVT", "LVT", "SLVT"):
        lines.append(f"| {vt} | {counts['standard'][vt]} |")
    lines.append(f"| standard cells | {standard} |")
    if counts["spare"]:
        lines.append(f"| of them spare cells and their ties | {counts['spare']} |")
        lines.append(f"| standard cells without spares | {standard - counts['spare']} |")
    lines.append(f"| physical cells (fill, tap, decap) | {counts['physical']} |")
    lines.append(f"| macros and blocks | {sum(counts['macros'].values())} |")
    lines.append(f"| banned instances | {sum(counts['banned'].values())} |")
    lines.append(f"| cells off the approved list | {sum(counts['unlisted'].values())} |")
    lines.append("")
    failures = []
    share = 100.0 * counts["standard"]["SLVT"] / standard if standard else 0.0
    lines.append(f"SLVT share: {share:.1f}% of standard cells (limit {slvt_limit:g}%)")
    if standard == 0:
        failures.append("no standard cell found")
    if share > slvt_limit:
        failures.append(f"SLVT share {share:.1f}% over {slvt_limit:g}%")
    for master, count in sorted(counts["macros"].items()):
        lines.append(f"macro {master}: {count}")
    for master, count in sorted(counts["flow"].items()):
        lines.append(f"flow don't-use {master}: {count} (approved; not counted as banned)")
    for master, count in sorted(counts["banned"].items()):
        shown = ", ".join(examples[master][:5])
        lines.append(f"banned {master} ({cells[master]['reason']}): {count}, such as {shown}")
    for master, count in sorted(counts["unlisted"].items()):
        shown = ", ".join(examples[master][:5])
        lines.append(f"not on the approved list {master}: {count}, such as {shown}")
    if counts["banned"]:
        failures.append(plural(sum(counts["banned"].values()), "banned instance"))
    if counts["unlisted"]:
        failures.append(plural(sum(counts["unlisted"].values()), "instance") + " of cells off the approved list")
    lines.append("")
    lines.append("cell list: PASS" if not failures else "cell list: FAIL: " + "; ".join(failures))
    return lines, not failures


def main():
    parser = argparse.ArgumentParser(description="Banned cells and SLVT share of a netlist or DEF.")
    parser.add_argument("input", help="Verilog netlist or DEF, plain or gzipped")
    parser.add_argument("--cells", required=True, help="cells.tsv from the cell list")
    parser.add_argument("--level", required=True, help="level name for the report")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--macro", action="append", default=[], help="pattern of macro and block masters")
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--units", action="store_true", help="cells by instance below the top")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    try:
        cells = read_cell_table(arguments.cells)
        text = read_text(arguments.input)
        name = arguments.input.removesuffix(".gz")
        unit_modules = None
        if name.endswith(".def"):
            design, leaves = parse_def(text)
        elif name.endswith((".v", ".sv")):
            design, leaves, unit_modules = flatten_verilog(parse_verilog(text), arguments.top)
        else:
            raise ReportError("input is neither .v nor .def")
        counts, examples = classify(leaves, cells, arguments.macro)
        lines, passed = report(arguments.level, design, arguments.input, counts, examples, cells,
                               arguments.slvt_limit)
        if arguments.units:
            if not unit_modules:
                raise ReportError("--units needs a netlist that keeps its hierarchy")
            lines[1:1] = [""] + unit_table(leaves, cells, unit_modules)[:-1]
    except (ReportError, OSError, UnicodeDecodeError, EOFError) as error:
        lines, passed = [f"cell list: FAIL: {arguments.input}: {error}"], False

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
