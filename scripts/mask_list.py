#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"
SHAPE_KINDS = ("polygon", "path", "box", "text", "edge", "edge_pair")


# LAYER MAP
# Names come from the layer properties that the technology file points to, and the
# LEF/DEF layer map of the same file names the few layers that the properties leave out.
def read_layer_names(tech_path):
    tech = ElementTree.parse(tech_path).getroot()
    names = {}
    properties_file = (tech.findtext("layer-properties_file") or "").strip()
    if properties_file:
        properties_path = os.path.join(os.path.dirname(os.path.abspath(tech_path)), properties_file)
        for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            name = " ".join((entry.findtext("name") or "").split())
            name = re.sub(r"^\d+ / \d+ ", "", name)
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name
    lefdef_map = tech.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef_map):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"{tech_path} names no layer")
    return names


def layer_class(name):
    words = name.replace(".", " ").split()
    if not words or not re.fullmatch(r"M[1-9]|V[1-8]", words[0]):
        return "base"
    purpose = " ".join(words[1:]).lower()
    if purpose in ("", "drawing"):
        return "metal" if words[0].startswith("M") else "via"
    if purpose in ("pin", "label"):
        return purpose
    return "base"


# LAYOUT
def read_layout(path, top_name):
    with open(path, "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            raise ValueError(f"{path} is not a GDS file")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    return layout, top


class Hierarchy:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.children = {}
        self.placed = {top.cell_index(): 1}
        self.flat = {}

    def key(self, layer_index):
        info = self.layout.get_info(layer_index)
        return info.layer, info.datatype

    def layers(self):
        return {self.key(index) for index in self.layout.layer_indexes() if not self.top.bbox(index).empty()}

    # Placements of a cell under the top, array members included
    def placements(self, index):
        if index not in self.placed:
            total = 0
            for parent in self.layout.cell(index).each_parent_inst():
                total += parent.child_inst().cell_inst.size() * self.placements(parent.parent_cell_index())
            self.placed[index] = total
        return self.placed[index]

    # Shapes per layer that a cell places, its own and those of every cell below it
    def shapes(self, index):
        if index not in self.flat:
            cell = self.layout.cell(index)
            counts = collections.Counter()
            for layer_index in self.layout.layer_indexes():
                size = cell.shapes(layer_index).size()
                if size:
                    counts[self.key(layer_index)] += size
            children = collections.Counter()
            for instance in cell.each_inst():
                children[instance.cell_index] += instance.cell_inst.size()
            for child, number in children.items():
                for key, size in self.shapes(child).items():
                    counts[key] += number * size
            self.flat[index] = counts
        return self.flat[index]


# DIFFERENCE
# LayoutDiff matches cells by name and compares each pair's own shapes per layer and its
# instances, both as sorted lists. Boxes and paths are taken as polygons and properties
# are left out, so that only the drawn geometry counts.
def compare(old, new):
    added = collections.Counter()
    removed = collections.Counter()
    faults = []
    current = {"old": None, "new": None, "layer": None}
    sides = {"old": (old, removed), "new": (new, added)}

    def begin_cell(cell_old, cell_new):
        current["old"], current["new"] = cell_old, cell_new

    def begin_layer(info, index_old, index_new):
        current["layer"] = (info.layer, info.datatype)

    def shape_only(side):
        hierarchy, counts = sides[side]

        def record(*_):
            counts[current["layer"]] += hierarchy.placements(current[side].cell_index())
        return record

    def instance_only(side):
        hierarchy, counts = sides[side]

        def record(instance, *_):
            number = instance.size() * hierarchy.placements(current[side].cell_index())
            for key, size in hierarchy.shapes(instance.cell_index).items():
                counts[key] += number * size
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in SHAPE_KINDS:
        getattr(diff, f"on_{kind}_in_a_only")(shape_only("old"))
        getattr(diff, f"on_{kind}_in_b_only")(shape_only("new"))
    diff.on_instance_in_a_only(instance_only("old"))
    diff.on_instance_in_b_only(instance_only("new"))
    diff.on_dbu_differs(lambda dbu_old, dbu_new: faults.append(f"database units differ ({dbu_new:g} against {dbu_old:g} um)"))

    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(old.top, new.top, flags)
    return added, removed, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new_gds")
    parser.add_argument("old_gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []

    def finish(faults):
        for fault in faults:
            lines.append(f"FAIL: {fault}")
        if len(faults) > 1:
            lines.append(f"mask list of {args.top}: FAIL: {len(faults)} faults, the first: {faults[0]}")
        elif faults:
            lines.append(f"mask list of {args.top}: FAIL: {faults[0]}")
        text = "\n".join(lines) + "\n"
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(text)
        sys.stdout.write(text)
        return 1 if faults else 0

    try:
        names = read_layer_names(args.tech)
        old = Hierarchy(*read_layout(args.old_gds, args.top))
        new = Hierarchy(*read_layout(args.new_gds, args.top))
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        return finish([f"could not read the inputs: {error}"])

    added, removed, faults = compare(old, new)
    changed = sorted(key for key in set(added) | set(removed) if added[key] or removed[key])
    held = sorted((old.layers() | new.layers()) - set(changed))

    def label(key):
        return f"{key[0]}/{key[1]}"

    def naming(key):
        name = names.get(key)
        return (name, layer_class(name)) if name else ("not in the layer map", "base")

    lines.append(f"mask list of {args.top}: {args.new_gds} against {args.old_gds}")
    lines.append(f"layer map: {args.tech}")
    lines.append("")
    lines.append(f"changed masks ({len(changed)})")
    lines.append(f"{'layer':8s} {'name':22s} {'class':6s} {'added':>8s} {'removed':>8s}")
    for key in changed:
        name, kind = naming(key)
        lines.append(f"{label(key):8s} {name:22s} {kind:6s} {added[key]:8d} {removed[key]:8d}")
    lines.append("")
    lines.append(f"held masks ({len(held)})")
    lines.append(f"{'layer':8s} {'name':22s} class")
    for key in held:
        name, kind = naming(key)
        lines.append(f"{label(key):8s} {name:22s} {kind}")
    lines.append("")
    lines.append("Counts are of placed shapes: a shape of a cell counts once for each placement of the cell under the top.")

    # VERDICT
    unnamed = [key for key in changed if key not in names]
    for key in unnamed:
        faults.append(f"layer {label(key)} differs and is not in the layer map")
    base = [key for key in changed if key in names and layer_class(names[key]) == "base"]
    if base:
        faults.append("base layers changed: " + ", ".join(
            f"{label(key)} {names[key]} (+{added[key]} -{removed[key]})" for key in base))
    if faults:
        lines.append("")
        return finish(faults)
    routing = ", ".join(f"{label(key)} {names[key]}" for key in changed)
    lines.append("")
    lines.append(f"mask list of {args.top}: PASS: " + (f"{len(changed)} layers changed ({routing}), all of the routing stack"
                                                        if changed else "no layer changed") + f", {len(held)} held")
    return finish([])


if __name__ == "__main__":
    sys.exit(main())
