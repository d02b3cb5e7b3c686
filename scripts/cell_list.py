#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

VT_FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBRARY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# Cells that the kit allows and the flow still keeps out of its own choices.
# They stay on the approved list, so the report never counts them as banned.
FLOW_DONT_USE = {
    "DFFHQx4": "has Q and no scan twin, and the scan swap needs a QN flop",
    "DFFLQx4": "has Q and no scan twin, and the scan swap needs a QN flop",
    "SDFHx1": "scan flops are placed by the scan swap after the floorplan",
    "SDFHx2": "scan flops are placed by the scan swap after the floorplan",
    "SDFHx3": "scan flops are placed by the scan swap after the floorplan",
    "SDFHx4": "scan flops are placed by the scan swap after the floorplan",
    "SDFLx1": "scan flops are placed by the scan swap after the floorplan",
    "SDFLx2": "scan flops are placed by the scan swap after the floorplan",
    "SDFLx3": "scan flops are placed by the scan swap after the floorplan",
    "SDFLx4": "scan flops are placed by the scan swap after the floorplan",
}


class CellListError(Exception):
    pass


# INPUT FILES

def platform_files(platform):
    liberty = []
    for vt_tag in VT_FLAVOURS.values():
        for group in LIBRARY_GROUPS:
            pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt_tag}_SS_nldm_*.lib*")
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                raise CellListError(f"expected one SS library for {group} {vt_tag}, found {len(found)}: {pattern}")
            liberty.append(found[0])
    lef = []
    for flavour in VT_FLAVOURS:
        pattern = os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_*.lef")
        found = sorted(glob.glob(pattern))
        if len(found) != 1:
            raise CellListError(f"expected one cell LEF for {flavour}, found {len(found)}: {pattern}")
        lef.append(found[0])
    return liberty, lef


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBERTY CELLS

def liberty_cells(path):
    text = read_text(path)
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            brace = text.find("{", position), text.find("}", position)
            if brace[1] < 0:
                break
            if 0 <= brace[0] < brace[1]:
                depth += 1
                position = brace[0] + 1
            else:
                depth -= 1
                position = brace[1] + 1
        if depth:
            raise CellListError(f"{path}: cell {match.group(1)} is not closed")
        body = text[match.end():position]
        sequential = bool(re.search(r"\b(ff|ff_bank|latch|latch_bank)\s*\(|\bclock_gating_integrated_cell\b", body))
        cells[match.group(1)] = sequential
    if not cells:
        raise CellListError(f"{path}: no cell found")
    return cells


def lef_physical_cells(path):
    text = read_text(path)
    physical = []
    macros = 0
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        macros += 1
        cell_class = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
        if cell_class is None:
            raise CellListError(f"{path}: macro {match.group(1)} has no CLASS")
        words = cell_class.group(1).split()
        if words[:2] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
            physical.append(match.group(1))
    if not macros:
        raise CellListError(f"{path}: no MACRO found")
    return physical


# RULES

def drive_strength(base):
    # Letters may follow the drive (BUFx12f, ICGx4DC, DECAPx2b).
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", base)
    if match is None or not (match.group(1) or match.group(2)):
        return None
    whole = int(match.group(1) or 0)
    fraction = float("0." + match.group(2)) if match.group(2) else 0.0
    return whole + fraction


def series_depth(base):
    # Series transistors of the worse network, for the AO, OA, AOI and OAI families and the
    # compound A2O1A1I and O2A1O1I forms. An AND adds up in the NMOS network and takes the
    # maximum in the PMOS network, and an OR does the reverse.
    simple = re.match(r"^(AO|OA)I?(\d{2,})x", base)
    if simple:
        groups = [int(digit) for digit in simple.group(2)]
        return max(max(groups), len(groups))
    compound = re.match(r"^((?:[AO]\d)+)I?x", base)
    if compound and re.match(r"^[AO]\d[AO]", base):
        terms = re.findall(r"([AO])(\d)", compound.group(1))
        nmos = pmos = None
        for operator, count in terms:
            count = int(count)
            if nmos is None:
                nmos = count if operator == "A" else 1
                pmos = 1 if operator == "A" else count
            elif operator == "A":
                nmos, pmos = nmos + count, max(pmos, 1)
            else:
                nmos, pmos = max(nmos, 1), pmos + count
        return max(nmos, pmos)
    return None


def verdict(base, vt, sequential, physical):
    # Fill, tap and decap cells have no drive to judge and stay. FILLERxp5 is the only one-site filler.
    if physical:
        return "approved", "physical cell"
    if re.match(r"^(MAJ|FA|HA)", base):
        return "banned", "majority or adder cell"
    # A drive below x1 is written xpN (xp33, xp5, xp67 and the like). Drives such as x1p5 or x5p33
    # lie above x1 and stay on the list, which is how "no drive below x1" is read on purpose.
    drive = drive_strength(base)
    if drive is None:
        raise CellListError(f"no drive strength in {base}")
    if drive < 1.0:
        return "banned", f"drive x{drive:g} below x1"
    depth = series_depth(base)
    if re.match(r"^(AO|OA|A\d|O\d)", base) and depth is None:
        raise CellListError(f"cannot read the stack of {base}")
    if depth is not None and depth >= 3:
        return "banned", f"{depth} transistors in series"
    if vt == "SLVT" and sequential:
        return "banned", "SLVT sequential cell"
    return "approved", "kit cell"


# LISTS

def build(liberty_files, lef_files):
    rows = {}
    for path in liberty_files:
        for name, sequential in liberty_cells(path).items():
            match = CELL_NAME.match(name)
            if match is None:
                raise CellListError(f"{path}: unexpected cell name {name}")
            base, flavour = match.groups()
            vt = VT_FLAVOURS[flavour]
            if f"_{vt}_" not in os.path.basename(path):
                raise CellListError(f"{path}: cell {name} is not of the file's flavour")
            kind = "sequential" if sequential else "logic"
            rows[name] = (base, vt, kind) + verdict(base, vt, sequential, False)
    for path in lef_files:
        for name in lef_physical_cells(path):
            match = CELL_NAME.match(name)
            if match is None:
                raise CellListError(f"{path}: unexpected cell name {name}")
            base, flavour = match.groups()
            rows[name] = (base, VT_FLAVOURS[flavour], "physical") + verdict(base, None, False, True)
    for base in FLOW_DONT_USE:
        if not any(row[0] == base for row in rows.values()):
            raise CellListError(f"flow don't-use cell {base} is not in the kit")
    return rows


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.writelines(line + "\n" for line in lines)


def main():
    parser = argparse.ArgumentParser(description="Approved and don't-use cell lists from the kit's SS libraries.")
    parser.add_argument("--platform", help="platform folder with lib/NLDM and lef")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files, in place of --platform")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF files, in place of --platform")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    try:
        if arguments.platform:
            liberty_files, lef_files = platform_files(arguments.platform)
        elif arguments.liberty:
            liberty_files, lef_files = arguments.liberty, arguments.lef
        else:
            raise CellListError("give --platform or --liberty")
        rows = build(liberty_files, lef_files)
    except (CellListError, OSError) as error:
        print(f"cell list: FAIL: {error}", file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    names = sorted(rows)
    banned = [name for name in names if rows[name][3] == "banned"]
    approved = [name for name in names if rows[name][3] == "approved"]
    flow = [name for name in approved if rows[name][0] in FLOW_DONT_USE]
    write_lines(os.path.join(arguments.out, "dont_use.txt"), banned)
    write_lines(os.path.join(arguments.out, "approved.txt"), approved)
    write_lines(os.path.join(arguments.out, "flow_dont_use.txt"), flow)
    table = ["cell\tbase\tvt\tkind\tverdict\treason"]
    for name in names:
        base, vt, kind, decision, reason = rows[name]
        if decision == "approved" and base in FLOW_DONT_USE:
            reason = "flow don't-use: " + FLOW_DONT_USE[base]
        table.append("\t".join([name, base, vt, kind, decision, reason]))
    write_lines(os.path.join(arguments.out, "cells.tsv"), table)
    print(f"cell list: {len(approved)} approved, {len(banned)} banned, {len(flow)} flow don't-use, "
          f"from {len(liberty_files)} Liberty and {len(lef_files)} LEF files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
