#!/usr/bin/env python3
"""Two GDS files of one top compared layer by layer, with the top's instances and every child cell."""

import argparse
import collections
import re
import sys
import time

try:
    import klayout.db as db
except ImportError:
    import pya as db

SHOWN = 5


class Stop(Exception):
    pass


def read_layer_map(path):
    """(layer, datatype) -> (name, purpose), from a KLayout technology or a layermap table"""
    names = {}
    with open(path) as f:
        text = f.read()
    if path.endswith(".lyt"):
        # The LEF/DEF reader's map is the one the GDS merge wrote the top's own shapes with.
        for block in re.findall(r"layer_map\(([^)]*)\)", text):
            for entry in re.findall(r"'([^']+)'", block):
                name, _, spec = entry.partition(":")
                layer, _, datatype = spec.strip().partition("/")
                base, _, purpose = name.strip().partition(".")
                names.setdefault((int(layer), int(datatype or 0)), (base, purpose.lower() or "drawing"))
    else:
        for line in text.splitlines():
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and words[2].isdigit() and words[3].isdigit():
                names.setdefault((int(words[2]), int(words[3])), (words[0], words[1]))
    if not names:
        raise Stop(f"no layers read from the layer map '{path}'")
    return names


def layer_label(key, names):
    if key not in names:
        return "-"
    base, purpose = names[key]
    return base if purpose == "drawing" else f"{base}.{purpose}"


def shape_area(shape):
    if isinstance(shape, (db.Polygon, db.Box)):
        return shape.area()
    if isinstance(shape, db.Path):
        return shape.polygon().area()
    return 0


class Side:
    """One GDS file: its top cell, via cells and the top's shape counts per layer"""

    def __init__(self, path, via_prefix):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Stop(f"cannot read '{path}': {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise Stop(f"'{path}' has {len(tops)} top cells")
        self.top = tops[0]
        self.via_prefix = via_prefix
        self.via_cache = {}

        self.instances = collections.Counter(inst.cell_index for inst in self.top.each_inst())
        self.counts = collections.Counter()
        for index in self.layout.layer_indexes():
            key = self.key(index)
            self.counts[key] += self.top.shapes(index).size()
        for cell_index, number in self.instances.items():
            if self.is_via(cell_index):
                for key, (count, _) in self.via_shapes(cell_index).items():
                    self.counts[key] += count * number

    def key(self, index):
        info = self.layout.get_info(index)
        return (info.layer, info.datatype)

    def is_via(self, cell_index):
        cell = self.layout.cell(cell_index)
        return cell.name.startswith(self.via_prefix) and cell.child_cells() == 0

    def via_shapes(self, cell_index):
        found = self.via_cache.get(cell_index)
        if found is None:
            found = {}
            cell = self.layout.cell(cell_index)
            for index in self.layout.layer_indexes():
                shapes = cell.shapes(index)
                if shapes.size():
                    area = sum(shape_area(s.polygon) for s in shapes.each() if s.polygon is not None)
                    found[self.key(index)] = (shapes.size(), area)
            self.via_cache[cell_index] = found
        return found


class Differences:
    """LayoutDiff's events sorted into the top's layers, the top's instances and the child cells"""

    def __init__(self, before, after):
        self.sides = {"a": before, "b": after}
        self.top_name = after.top.name
        self.cell = None
        self.layer = None
        self.removed = collections.Counter()
        self.added = collections.Counter()
        self.area_removed = collections.Counter()
        self.area_added = collections.Counter()
        self.instances = []
        self.children = collections.defaultdict(list)
        self.layers_alone = []
        self.dbu = None

    def shape(self, side, shape):
        if self.cell != self.top_name:
            self.children[self.cell].append(f"{'removed' if side == 'a' else 'added'} on {self.layer[0]}/{self.layer[1]}")
            return
        counts, areas = (self.removed, self.area_removed) if side == "a" else (self.added, self.area_added)
        counts[self.layer] += 1
        areas[self.layer] += shape_area(shape)

    def instance(self, side, array):
        layout_side = self.sides[side]
        cell = layout_side.layout.cell(array.cell_index)
        word = "only before" if side == "a" else "only after"
        if self.cell != self.top_name:
            self.children[self.cell].append(f"instance of {cell.name} {word}")
            return
        if layout_side.is_via(array.cell_index):
            counts, areas = (self.removed, self.area_removed) if side == "a" else (self.added, self.area_added)
            for key, (count, area) in layout_side.via_shapes(array.cell_index).items():
                counts[key] += count
                areas[key] += area
            return
        self.instances.append(f"{cell.name} at {array.trans} {word}")

    def cell_alone(self, side, cell):
        if cell.name.startswith(self.sides[side].via_prefix) and cell.child_cells() == 0:
            return
        self.children[cell.name].append(f"cell only in the {'first' if side == 'a' else 'second'} file")

    def compare(self):
        diff = db.LayoutDiff()
        diff.on_dbu_differs(lambda a, b: setattr(self, "dbu", (a, b)))
        diff.on_begin_cell(lambda a, b: setattr(self, "cell", (a or b).name))
        diff.on_begin_layer(lambda info, a, b: setattr(self, "layer", (info.layer, info.datatype)))
        diff.on_end_layer(lambda: setattr(self, "layer", None))
        diff.on_cell_in_a_only(lambda cell: self.cell_alone("a", cell))
        diff.on_cell_in_b_only(lambda cell: self.cell_alone("b", cell))
        diff.on_layer_in_a_only(lambda info: self.layers_alone.append(("a", (info.layer, info.datatype))))
        diff.on_layer_in_b_only(lambda info: self.layers_alone.append(("b", (info.layer, info.datatype))))
        diff.on_instance_in_a_only(lambda array, prop: self.instance("a", array))
        diff.on_instance_in_b_only(lambda array, prop: self.instance("b", array))
        for kind in ("polygon", "box", "path", "edge", "text"):
            getattr(diff, f"on_{kind}_in_a_only")(lambda shape, prop: self.shape("a", shape))
            getattr(diff, f"on_{kind}_in_b_only")(lambda shape, prop: self.shape("b", shape))
        same = diff.compare(self.sides["a"].layout, self.sides["b"].layout,
                            db.LayoutDiff.Verbose | db.LayoutDiff.FlattenArrayInsts)

        # LayoutDiff skips a layer that one file lacks, so its shapes are counted here.
        for side, key in self.layers_alone:
            layout_side = self.sides[side]
            index = layout_side.layout.find_layer(key[0], key[1])
            counts = self.removed if side == "a" else self.added
            counts[key] += layout_side.counts[key]
            for cell in layout_side.layout.each_cell():
                if cell.cell_index() != layout_side.top.cell_index() and not cell.shapes(index).is_empty() \
                        and not layout_side.is_via(cell.cell_index()):
                    self.children[cell.name].append(f"shapes on {key[0]}/{key[1]}, a layer of one file only")
        return same


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the start")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("--layer-map", help="KLayout technology (.lyt) or layermap table for layer names")
    parser.add_argument("--frozen", default="", help="layer names that must not change, comma separated")
    parser.add_argument("--via-prefix", default="VIA_", help="cell name prefix of the router's vias")
    parser.add_argument("--out", help="table file")
    args = parser.parse_args()

    started = time.time()
    lines = []
    try:
        names = read_layer_map(args.layer_map) if args.layer_map else {}
        frozen_names = [name for name in args.frozen.split(",") if name]
        if frozen_names and not names:
            raise Stop("frozen layers are named but no layer map was given")
        frozen = set()
        for name in frozen_names:
            keys = {key for key, (base, _) in names.items() if base == name}
            if not keys:
                raise Stop(f"frozen layer {name} is not in the layer map")
            frozen |= keys

        before = Side(args.before, args.via_prefix)
        after = Side(args.after, args.via_prefix)
        if before.top.name != after.top.name:
            raise Stop(f"top cells differ: {before.top.name} and {after.top.name}")
        differences = Differences(before, after)
        differences.compare()
    except Stop as error:
        print(f"gds-layers: FAIL, the comparison did not run: {error}")
        sys.exit(2)

    lines.append(f"# Top cell {after.top.name}: {args.before} against {args.after}")
    lines.append(f"# Layer names from {args.layer_map or 'no layer map'}; shapes count the top's own shapes "
                 f"and its vias ({args.via_prefix}* cells); areas in um2 as drawn")
    header = f"{'layer':<8} {'name':<10} {'state':<10} {'frozen':<6} {'shapes_a':>9} {'shapes_b':>9} " \
             f"{'removed':>8} {'added':>8} {'area_removed':>13} {'area_added':>11}"
    lines.append(header)
    area_unit = before.layout.dbu ** 2
    keys = sorted(set(before.counts) | set(after.counts) | frozen)
    frozen_changed = []
    changed_layers = 0
    inner = 0
    for key in keys:
        if not (before.counts[key] or after.counts[key] or key in frozen or differences.removed[key]
                or differences.added[key]):
            inner += 1
            continue
        changed = differences.removed[key] or differences.added[key]
        changed_layers += bool(changed)
        is_frozen = key in frozen
        if changed and is_frozen:
            frozen_changed.append(f"{key[0]}/{key[1]} {layer_label(key, names)}")
        state = "changed" if changed else "unchanged"
        lines.append(f"{key[0]:>3}/{key[1]:<4} {layer_label(key, names):<10} {state:<10} {'yes' if is_frozen else '-':<6} "
                     f"{before.counts[key]:>9} {after.counts[key]:>9} {differences.removed[key]:>8} "
                     f"{differences.added[key]:>8} {differences.area_removed[key] * area_unit:>13.4f} "
                     f"{differences.area_added[key] * area_unit:>11.4f}")

    if inner:
        lines.append(f"{inner} further layers hold shapes only inside the child cells")
    placed = sum(n for c, n in after.instances.items() if not after.is_via(c))
    children = after.layout.cells() - 1
    lines.append("")
    lines.append(f"instances   {placed} placed cells and blocks in the top (vias counted on their layers), "
                 f"{len(differences.instances)} differ by cell or transformation")
    for line in differences.instances[:SHOWN]:
        lines.append(f"            {line}")
    lines.append(f"child cells {children} compared by content, {len(differences.children)} differ")
    for name in sorted(differences.children)[:SHOWN]:
        lines.append(f"            {name}: {differences.children[name][0]}"
                     f"{f' and {len(differences.children[name]) - 1} more' if len(differences.children[name]) > 1 else ''}")
    if differences.dbu:
        lines.append(f"database units differ: {differences.dbu[0]} and {differences.dbu[1]}")

    faults = []
    if frozen_changed:
        faults.append("frozen layers changed: " + ", ".join(frozen_changed))
    if differences.instances:
        faults.append(f"{len(differences.instances)} instances differ")
    if differences.children:
        faults.append(f"{len(differences.children)} child cells differ")
    if differences.dbu:
        faults.append("database units differ")
    elapsed = time.time() - started
    lines.append("")
    if faults:
        lines.append(f"gds-layers: FAIL, {'; '.join(faults)} ({elapsed:.1f} s)")
    else:
        lines.append(f"gds-layers: PASS, {changed_layers} layers changed, none frozen, instances and child "
                     f"cells the same ({elapsed:.1f} s)")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
