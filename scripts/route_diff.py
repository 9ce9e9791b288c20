#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs of one design, compared net by net on their routed shapes.

usage: route_diff.py START.def FINAL.def OUT_PREFIX [--lef TECH.lef] [--touched NAMES.txt] [--near UM]

Wires are merged per layer, width rule and track, so a net that was only written in other pieces
compares equal. Vias compare by name and place, patches by their rectangle. Without --touched, the
nets that the ECO stage routes on purpose are found as eco.tcl finds them: new nets, and nets whose
instance pins changed.
"""

import argparse
import bisect
import collections
import re
import sys

TECH_LEF = "/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef"


def read_lef_vias(path):
    vias = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["VIA"]:
                name, vias[words[1]] = words[1], []
            elif name and words[:1] == ["LAYER"]:
                vias[name].append(words[1])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return vias


def cut_layer(layers):
    cuts = [layer for layer in layers if layer.startswith("V")]
    return cuts[0] if cuts else "/".join(layers)


class Net:
    __slots__ = ("name", "pins", "use", "rule", "text", "wires", "vias", "patches")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"
        self.rule = ""
        self.text = ""
        self.wires = collections.defaultdict(list)
        self.vias = set()
        self.patches = set()


TOKEN = re.compile(r"\(\s*([^)]*?)\s*\)|(\S+)")


def parse_path(net, path, vias):
    """One ROUTED or NEW path: layer, optional width and words, then points, vias and patches."""
    tokens = TOKEN.findall(path)
    layer = tokens[0][1]
    width = ""
    taper = False
    point = None
    extension_before = None
    last_word = None
    at = 1
    while at < len(tokens):
        group, word = tokens[at]
        at += 1
        if group:
            numbers = group.split()
            if last_word == "RECT":
                x, y = point
                a, b, c, d = (int(n) for n in numbers)
                net.patches.add((layer, x + a, y + b, x + c, y + d))
                last_word = None
                continue
            x = point[0] if numbers[0] == "*" and point else int(numbers[0])
            y = point[1] if numbers[1] == "*" and point else int(numbers[1])
            extension = int(numbers[2]) if len(numbers) > 2 else None
            if point is not None and last_word != "VIRTUAL":
                kind = "taper" if taper else (width or net.rule or "default")
                net.wires[(layer, kind)].append((point, extension_before, (x, y), extension))
            point, extension_before, last_word = (x, y), extension, None
            continue
        last_word = word
        if word in ("RECT", "VIRTUAL"):
            continue
        if word == "TAPER":
            taper = True
        elif word in ("TAPERRULE", "MASK", "STYLE"):
            at += 1
        elif word.isdigit() and point is None:
            width = "w" + word
        elif word in vias:
            net.vias.add((word, point[0], point[1]))
            layers = vias[word]
            if layer == layers[0]:
                layer = layers[-1]
            elif layer == layers[-1]:
                layer = layers[0]
        elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            pass
        else:
            raise ValueError(f"{net.name}: cannot read '{word}' in {path.strip()[:100]}")



def merged_wires(net):
    """{(layer, kind): set of (axis, track, low, high)} with each track's pieces joined."""
    result = {}
    for key, segments in net.wires.items():
        tracks = collections.defaultdict(list)
        for (x1, y1), e1, (x2, y2), e2 in segments:
            if y1 == y2 and x1 != x2:
                axis, track, ends = "h", y1, sorted([(x1, e1), (x2, e2)])
            elif x1 == x2:
                axis, track, ends = "v", x1, sorted([(y1, e1), (y2, e2)])
            else:
                tracks[("d", (x1, y1, x2, y2))].append((0, 0))
                continue
            (low, low_extension), (high, high_extension) = ends
            tracks[(axis, track)].append((low - (low_extension or 0), high + (high_extension or 0)))
        pieces = set()
        for (axis, track), spans in tracks.items():
            spans.sort()
            low, high = spans[0]
            for start, end in spans[1:]:
                if start <= high:
                    high = max(high, end)
                else:
                    pieces.add((axis, track, low, high))
                    low, high = start, end
            pieces.add((axis, track, low, high))
        result[key] = pieces
    return result


def read_def(path, vias):
    """Nets and special nets of a DEF, with the DEF's own via definitions added to vias."""
    nets = {}
    special = {}
    section = None
    statement = []
    units = 1000
    gcell = {}
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("GCELLGRID"):
                    words = line.split()
                    gcell[words[1]] = (int(words[2]), int(words[6]))
                elif line.startswith("VIAS "):
                    section = "VIAS"
                elif line.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END "):
                section = None
                statement = []
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            body = " ".join(part.strip() for part in statement)
            statement = []
            if section == "VIAS":
                name = body.split()[1]
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
                vias[name] = list(match.groups()) if match else sorted(set(re.findall(r"RECT (\S+) \(", body)))
            elif section == "SPECIALNETS":
                special[body.split()[1]] = body
            else:
                net = read_net(body, vias)
                nets[net.name] = net
    return nets, special, units, gcell


def read_net(body, vias):
    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s", body, maxsplit=1)
    head, routing = parts[0], " " + " + ROUTED ".join(parts[1:])
    net = Net(head.split()[1])
    net.pins = sorted(f"{a} {b}" for a, b in re.findall(r"\( (\S+) (\S+) \)", head) if a != "PIN")
    use = re.search(r"\+ USE (\S+)", head)
    net.use = use.group(1) if use else "SIGNAL"
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    net.rule = rule.group(1) if rule else ""
    routing = re.sub(r"\s*;\s*$", "", routing)
    routing = re.split(r"\s\+ (?:SOURCE|WEIGHT|USE|NONDEFAULTRULE|PROPERTY)\s", routing)[0]
    net.text = routing.strip()
    if routing.strip():
        for path in re.split(r"\sNEW\s", " " + routing):
            if path.strip():
                parse_path(net, path, vias)
    return net


def shapes_of(net, vias):
    """Every shape of a net as (layer, record) for set comparison, vias under their cut layer."""
    found = set()
    for (layer, kind), pieces in merged_wires(net).items():
        for piece in pieces:
            found.add((layer, ("wire", kind) + piece))
    for via in net.vias:
        found.add((cut_layer(vias[via[0]]), ("via",) + via))
    for patch in net.patches:
        found.add((patch[0], ("patch",) + patch))
    return found


def box(layer, record, vias):
    """Layers and rectangle (DEF units) of one shape record, for the neighbour search."""
    if record[0] == "via":
        _, name, x, y = record
        return vias[name], (x, y, x, y)
    if record[0] == "patch":
        return [layer], record[2:]
    _, _, axis, track, low, high = record
    if axis == "h":
        return [layer], (low, track, high, track)
    if axis == "v":
        return [layer], (track, low, track, high)
    x1, y1, x2, y2 = track
    return [layer], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def wire_length(net):
    total = 0
    for pieces in merged_wires(net).values():
        total += sum(high - low for axis, track, low, high in pieces if axis in "hv")
    return total


LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]


def metal_layers(layers):
    """Metal layers of a shape: a via is counted on the metals above and below its cut."""
    return {layer for layer in layers if not layer.startswith("V")} or set(layers)


class Index:
    """Shapes in square bins, for the nearest distance on the same or a neighbouring layer."""

    def __init__(self, size):
        self.size = size
        self.bins = collections.defaultdict(list)

    def add(self, layers, rect, owner):
        x1, y1, x2, y2 = rect
        for bx in range(x1 // self.size, x2 // self.size + 1):
            for by in range(y1 // self.size, y2 // self.size + 1):
                for layer in layers:
                    self.bins[(layer, bx, by)].append((rect, owner))

    def nearest(self, layers, rect, reach):
        x1, y1, x2, y2 = rect
        best = None
        for bx in range((x1 - reach) // self.size, (x2 + reach) // self.size + 1):
            for by in range((y1 - reach) // self.size, (y2 + reach) // self.size + 1):
                for layer in layers:
                    for (a1, b1, a2, b2), owner in self.bins.get((layer, bx, by), ()):
                        dx = max(a1 - x2, x1 - a2, 0)
                        dy = max(b1 - y2, y1 - b2, 0)
                        distance = (dx * dx + dy * dy) ** 0.5
                        if best is None or (distance, owner) < best:
                            best = (distance, owner)
        return best


def gcells(rect, grid):
    if "X" not in grid or "Y" not in grid:
        return set()
    x1, y1, x2, y2 = rect
    (x0, xs), (y0, ys) = grid["X"], grid["Y"]
    return {(gx, gy) for gx in range((x1 - x0) // xs, (x2 - x0) // xs + 1) for gy in range((y1 - y0) // ys, (y2 - y0) // ys + 1)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("out")
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--touched", help="nets routed on purpose, one a line, instead of finding them")
    parser.add_argument("--near", type=float, default=1.0, help="neighbour distance in um (default 1)")
    options = parser.parse_args()

    vias = read_lef_vias(options.lef)
    was, was_special, units, grid = read_def(options.start, vias)
    now, now_special, _, _ = read_def(options.final, vias)
    print(f"read {len(was)} and {len(now)} nets", file=sys.stderr)

    # Nets the ECO stage routes on purpose, as eco.tcl finds them
    if options.touched:
        with open(options.touched) as names:
            touched = {line.strip() for line in names if line.strip()}
    else:
        touched = {name for name, net in now.items() if name not in was or was[name].pins != net.pins}
    removed = set(was) - set(now)

    # Routing compared net by net
    differ = {}
    text_only = []
    for name in sorted(set(was) | set(now)):
        before, after = was.get(name), now.get(name)
        if before and after and before.text == after.text:
            continue
        old = shapes_of(before, vias) if before else set()
        new = shapes_of(after, vias) if after else set()
        if old == new:
            text_only.append(name)
            continue
        differ[name] = (old - new, new - old)
    special_differ = sorted(name for name in set(was_special) | set(now_special) if was_special.get(name) != now_special.get(name))

    # Shapes of the nets routed on purpose, as routed now and as they were, and of the removed nets
    reach = int(options.near * units)
    indexes = {"now": Index(max(reach, 1000)), "was": Index(max(reach, 1000))}
    eco_gcells = collections.defaultdict(set)
    for name in touched | removed:
        for side, nets in (("now", now), ("was", was)):
            if name not in nets:
                continue
            for layer, record in shapes_of(nets[name], vias):
                layers, rect = box(layer, record, vias)
                indexes[side].add(metal_layers(layers), rect, (name, f"{layer} {record[0]}"))
                for cell in gcells(rect, grid):
                    eco_gcells[cell].add(name)

    rows = []
    for name, (gone, added) in sorted(differ.items()):
        before, after = was.get(name), now.get(name)
        net = after or before
        if name in touched:
            group = "eco"
            kind = "new net" if name not in was else "pins changed"
        elif name in removed:
            group = "removed"
            kind = "removed by the patch"
        else:
            group = "rest"
            if net.rule == "clock_trunk":
                kind = "clock trunk"
            elif net.use == "CLOCK" or net.rule:
                kind = "clock tree"
            else:
                kind = "signal"
        layers = sorted({layer for layer, _ in gone | added}, key=lambda layer: LAYER_ORDER.index(layer) if layer in LAYER_ORDER else 99)
        nearest = {"now": None, "was": None}
        shared = set()
        if group == "rest":
            # A lost shape is measured to the ECO wires as they are now (what pushed it off), an
            # added one to the ECO wires as they were (the space that their removal freed).
            for side, shapes in (("now", gone), ("was", added)):
                for layer, record in shapes:
                    shape_layers, rect = box(layer, record, vias)
                    hit = indexes[side].nearest(metal_layers(shape_layers), rect, reach)
                    if hit and (nearest[side] is None or hit[0] < nearest[side][0]):
                        nearest[side] = hit
                    for cell in gcells(rect, grid):
                        shared |= eco_gcells.get(cell, set())
        rows.append({
            "net": name, "group": group, "kind": kind, "use": net.use, "rule": net.rule or "-",
            "layers": ",".join(layers), "gone": len(gone), "added": len(added),
            "length_before_um": wire_length(before) / units if before else 0.0,
            "length_after_um": wire_length(after) / units if after else 0.0,
            "lost_to_eco_um": nearest["now"][0] / units if nearest["now"] else None,
            "lost_to_eco_net": " ".join(nearest["now"][1]) if nearest["now"] else "-",
            "added_to_old_um": nearest["was"][0] / units if nearest["was"] else None,
            "added_to_old_net": " ".join(nearest["was"][1]) if nearest["was"] else "-",
            "gcell_shared": len(shared),
        })

    # Class of each net beyond those routed on purpose
    for row in rows:
        if row["group"] != "rest":
            row["class"] = row["group"]
        elif row["kind"].startswith("clock"):
            row["class"] = row["kind"]
        elif any(row[key] is not None and row[key] <= options.near for key in ("lost_to_eco_um", "added_to_old_um")):
            row["class"] = "next to an ECO net"
        elif row["gcell_shared"]:
            row["class"] = "gcell of an ECO net"
        else:
            row["class"] = "other"

    header = ["net", "class", "kind", "use", "rule", "layers", "gone", "added", "length_before_um", "length_after_um", "lost_to_eco_um", "lost_to_eco_net", "added_to_old_um", "added_to_old_net", "gcell_shared"]
    with open(options.out + "_nets.tsv", "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            cells = []
            for key in header:
                value = row[key]
                if isinstance(value, float):
                    value = f"{value:.3f}"
                cells.append("-" if value is None else str(value))
            table.write("\t".join(cells) + "\n")
    with open(options.out + "_all.txt", "w") as listing:
        listing.writelines(f"{row['net']}\n" for row in rows)
    with open(options.out + "_rest.txt", "w") as listing:
        listing.write("net\tkind\tclass\tlayers\tlost_shape_nearest\n")
        listing.writelines(f"{row['net']}\t{row['kind']}\t{row['class']}\t{row['layers']}\t{row['lost_to_eco_net']}\n"
                           for row in rows if row["group"] == "rest")
    with open(options.out + "_removed.txt", "w") as listing:
        listing.writelines(f"{name}\n" for name in sorted(removed))
    with open(options.out + "_touched.txt", "w") as listing:
        listing.writelines(f"{name}\n" for name in sorted(touched))
    with open(options.out + "_text_only.txt", "w") as listing:
        listing.writelines(f"{name}\n" for name in text_only)

    with open(options.out + "_rest_shapes.txt", "w") as listing:
        for row in rows:
            if row["group"] != "rest":
                continue
            gone, added = differ[row["net"]]
            listing.write(f"{row['net']} ({row['class']}, lost shape nearest the ECO wire of {row['lost_to_eco_net']}, added shape nearest the old wire of {row['added_to_old_net']})\n")
            for word, shapes in (("-", gone), ("+", added)):
                for layer, record in sorted(shapes):
                    _, rect = box(layer, record, vias)
                    corners = " ".join(f"{value / units:.3f}" for value in rect)
                    listing.write(f"  {word} {layer:4} {record[0]:5} {record[1] if record[0] != 'patch' else '':14} {corners}\n")

    counts = collections.Counter(row["class"] for row in rows)
    summary = [
        f"nets_start {len(was)}",
        f"nets_final {len(now)}",
        f"nets_new {len(set(now) - set(was))}",
        f"nets_removed {len(removed)}",
        f"nets_touched {len(touched)}",
        f"touched_unchanged {len(touched - set(differ))}",
        f"nets_differ {len(differ)}",
        f"nets_text_only {len(text_only)}",
        f"special_nets_differ {len(special_differ)}",
    ] + [f"class {name} {count}" for name, count in sorted(counts.items())]
    with open(options.out + "_summary.txt", "w") as report:
        report.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
