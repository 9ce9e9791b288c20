#!/usr/bin/env python3
"""Power of one level by class, unit, net and bus, from sign-off's power run and the routed DEF."""

import argparse
import collections
import csv
import gzip
import json
import os
import re
import sys


def fail(message):
    print(f"power-report: FAIL, {message}")
    sys.exit(1)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing file '{path}'")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def unescape(name):
    return name.replace("\\", "")


# Pin directions of every cell and macro from the LEFs: only outputs drive a net.
def read_lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open_text(path) as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not outputs:
        fail("no output pins read from the LEFs")
    return outputs


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Components, and for each net its pins, use and routed length by layer (um)."""
    cells, nets, inputs = {}, {}, set()
    units = None
    section = None
    def statements():
        """Statements of the DEF, with the section each lies in."""
        section, parts = None, []
        with open_text(path) as f:
            for line in f:
                stripped = line.strip()
                if not parts:
                    if not stripped:
                        continue
                    words = stripped.split()
                    if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                        section = words[0]
                        continue
                    if words[0] == "END":
                        section = None
                        continue
                parts.append(stripped)
                if stripped.endswith(";"):
                    yield section, " ".join(parts)[:-1].strip()
                    parts = []

    for section, s in statements():
        if s.startswith("UNITS DISTANCE MICRONS"):
            units = float(s.split()[3])
            continue
        if not s.startswith("-"):
            continue
        if section == "PINS":
            m = re.match(r"-\s+(\S+)\s.*\+\s*DIRECTION\s+INPUT", s, re.S)
            if m:
                inputs.add(unescape(m.group(1)))
        elif section == "COMPONENTS":
            words = s.split()
            cells[unescape(words[1])] = words[2]
        elif section == "NETS":
            name = unescape(s.split()[1])
            body = s.split("+", 1)
            pins = []
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0]):
                pins.append((unescape(inst), pin))
            use = "SIGNAL"
            m = re.search(r"\+\s*USE\s+(\w+)", s)
            if m:
                use = m.group(1)
            lengths = collections.Counter()
            m = re.search(r"\+\s*ROUTED\s+(.*)", s, re.S)
            if m:
                for seg in re.split(r"\bNEW\b", m.group(1)):
                    words = seg.split()
                    if not words:
                        continue
                    layer = words[0]
                    pts = POINT.findall(seg)
                    last = None
                    for x, y in pts:
                        if last is None:
                            last = (float(x), float(y))
                            continue
                        nx = last[0] if x == "*" else float(x)
                        ny = last[1] if y == "*" else float(y)
                        lengths[layer] += abs(nx - last[0]) + abs(ny - last[1])
                        last = (nx, ny)
            nets[name] = (pins, use, lengths)
    if units is None or not cells or not nets:
        fail(f"'{path}' has no units, components or nets")
    for name, (pins, use, lengths) in nets.items():
        for layer in lengths:
            lengths[layer] /= units
    return cells, nets, inputs


def read_activity(path):
    """Toggle density (per second) of each pin or port, as sign-off annotated it."""
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as f:
        for line in f:
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                # the loop that applies the figures closes the file
                break
            m = pattern.match(line)
            if not m:
                fail(f"unparsed activity line: {line[:120]}")
            density[unescape(m.group(1))] = float(m.group(2))
    if not density:
        fail(f"no activity in '{path}'")
    return density


def read_power(path):
    rows = {}
    with open_text(path) as f:
        reader = csv.reader(f, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in '{path}': {header}")
        for row in reader:
            if len(row) != 6:
                fail(f"unparsed power line in '{path}': {row}")
            try:
                rows[unescape(row[0])] = (row[1],) + tuple(float(v) for v in row[2:])
            except ValueError:
                fail(f"unparsed power line in '{path}': {row}")
    if not rows:
        fail(f"no instances in '{path}'")
    return rows


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFINV = re.compile(r"^(BUF|INV)")
HOLD_CELL = re.compile(r"^HB\d")


def classify(name, cell, clock_nets_out, macros):
    leaf = name.rsplit(".", 1)[-1]
    if PHYSICAL.match(cell):
        return "physical"
    if cell in macros:
        return "macro"
    if cell.startswith("ICG"):
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    if HOLD_CELL.match(cell) or re.match(r"^hold\d+$", leaf):
        return "hold cells"
    if BUFINV.match(cell):
        if clock_nets_out or leaf.startswith(("clkbuf", "clk_trunk", "clkload")):
            return "clock tree"
        if re.match(r"^(input|output)\d+$", leaf):
            return "port buffers"
        if re.match(r"^(rebuffer|load_slew|max_length|wire|split|remap|repeater)\d*", leaf):
            return "repair and wire buffers"
        return "logic: inverters and buffers of synthesis"
    return "logic"


CLASSES = [
    "spare cells: clock gates", "spare cells: flops", "spare cells: logic and ties",
    "clock tree", "clock gates", "flops", "repair and wire buffers", "port buffers",
    "hold cells", "logic: inverters and buffers of synthesis", "logic", "macro", "physical",
]
HOLD_KINDS = ["hold cells: input ports", "hold cells: scan SI", "hold cells: core"]
BREAKDOWN = [k for c in CLASSES for k in (HOLD_KINDS if c == "hold cells" else [c])]

VT = re.compile(r"_ASAP7_75t_(L|SL|R)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def unit_of(name, depth):
    """Hierarchy of an instance to the given depth, generate indices folded."""
    parts = [p for p in name.split(".")[:-1]]
    if not parts:
        return None
    parts = [re.sub(r"\[\d+\]", "[*]", p) for p in parts]
    return ".".join(parts[:depth])


def read_figure(run, name, required=True):
    """A figure of sign-off's report of a run, from its figures or its power check."""
    path = os.path.join(run, "report.json")
    with open_text(path) as f:
        try:
            report = json.load(f)
        except ValueError:
            fail(f"'{path}' is not JSON")
    value = report.get("figures", {}).get(name)
    if value is None:
        value = report.get("checks", {}).get("power", {}).get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, (int, float)):
        if required:
            fail(f"no figure {name} in '{path}'")
        return report.get("top"), None
    return report.get("top"), float(value)


def read_breakdown(path):
    """Breakdown and Vt lines of a level's TSV, as this script writes them."""
    total, breakdown, vt = None, {}, {}
    with open_text(path) as f:
        for line in f:
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "total" and len(fields) == 2:
                    total = float(fields[1])
                elif fields[0] == "breakdown" and len(fields) == 7:
                    breakdown[fields[1]] = [int(fields[2])] + [float(v) for v in fields[3:]]
                elif fields[0] == "vt" and len(fields) == 5:
                    vt[fields[1]] = [int(fields[2]), float(fields[3]), float(fields[4])]
                elif fields[0] not in ("class", "unit"):
                    raise ValueError
            except ValueError:
                fail(f"unparsed line in '{path}': {line.rstrip()[:120]}")
    if total is None or not breakdown or not vt:
        fail(f"'{path}' has no total, breakdown or Vt lines (written by an older script?)")
    summed = sum(a[4] for a in breakdown.values())
    if abs(summed - total) > 0.0006:
        fail(f"the breakdown of '{path}' adds up to {summed:.4f} mW, not its total {total:.3f} mW")
    return breakdown, vt


def read_summary(path):
    """Class, Vt and total lines of an earlier block summary."""
    total, classes, vt = None, {}, {}
    with open_text(path) as f:
        for line in f:
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or line.startswith("#"):
                continue
            try:
                if fields[0] == "total" and len(fields) == 3:
                    total = (float(fields[1]), int(fields[2]))
                elif fields[0] == "class" and len(fields) == 11:
                    classes[fields[1]] = (float(fields[2]), int(fields[3]))
                elif fields[0] == "vt" and len(fields) == 5:
                    vt[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
                elif fields[0] not in ("tiles", "signoff"):
                    raise ValueError
            except ValueError:
                fail(f"unparsed line in '{path}': {line.rstrip()[:120]}")
    if total is None or not classes:
        fail(f"'{path}' has no total or class lines")
    summed = sum(mw for mw, cells in classes.values())
    if abs(summed - total[0]) > 0.0001 * (len(classes) + 1):
        fail(f"the classes of '{path}' add up to {summed:.4f} mW, not its total {total[0]:.4f} mW")
    return total, classes, vt


def block_summary(args, top, top_vt, tile_name, tiles, tile_mw):
    """The top's own cells and every tile at its own run's table, held to sign-off's total."""
    tile, tile_vt = read_breakdown(args.tile_tsv)
    unknown = [c for c in tile if c not in BREAKDOWN]
    if unknown:
        fail(f"unknown classes in '{args.tile_tsv}': {unknown}")
    _, signoff_mw = read_figure(args.signoff, "power_mw")
    _, macro_mw = read_figure(args.signoff, "macro_power_mw", required=False)

    # Block by class
    # The top's macro class is the tiles' Liberty views, which every tile's own table replaces.
    zero = [0, 0.0, 0.0, 0.0, 0.0]
    liberty = top.get("macro", zero)
    if liberty[0] != tiles:
        fail(f"the top holds {liberty[0]} macros, of which {tiles} are {tile_name}")
    rows = []
    for c in BREAKDOWN:
        if c == "macro" or (c not in top and c not in tile):
            continue
        t, u = top.get(c, zero), tile.get(c, zero)
        rows.append((c, t, u, [t[i] + tiles * u[i] for i in range(5)]))
    top_total = [sum(r[1][i] for r in rows) for i in range(5)]
    tile_total = [sum(r[2][i] for r in rows) for i in range(5)]
    block_total = [sum(r[3][i] for r in rows) for i in range(5)]

    if abs(tile_total[4] - tile_mw) > 0.005:
        fail(f"the tile's table adds up to {tile_total[4]:.4f} mW, and its run reports {tile_mw:.4f} mW")
    difference = block_total[4] - signoff_mw
    if abs(difference) > 0.05:
        counted = f"{macro_mw / tiles:.3f} mW a tile" if macro_mw is not None else "no macro figure"
        fail(f"the block adds up to {block_total[4]:.3f} mW against sign-off's {signoff_mw:.3f} mW "
             f"({difference:+.3f} mW); the tile's table reads {tile_total[4]:.3f} mW and its run "
             f"{tile_mw:.3f} mW, the top's run counted {counted}")

    lines = []
    w = lines.append
    w(f"Whole-block power: the top's own cells from '{args.signoff}' and {tiles} times {tile_name} "
      f"from '{args.tile_run}'.")
    w("")
    w(f"The top's instance table counts each {tile_name} only by its Liberty view "
      f"({liberty[4]:.3f} mW for all {tiles}).")
    w("That part is left out, and every tile counts with the instance table of the tile's own run")
    w(f"({tile_total[4]:.3f} mW, and that run reports {tile_mw:.3f} mW). Sign-off's top run counts each tile "
      f"with its own run's power")
    if macro_mw is not None:
        w(f"too ({macro_mw:.3f} mW for the {tiles}, {macro_mw / tiles:.3f} mW a tile).")
    else:
        w("too, but its report gives no macro figure.")
    w("")
    w(f"{'':44s} {'top':>16s} {'one tile':>15s} {'block':>16s}")
    w(f"{'class':44s} {'cells':>7s} {'mW':>8s} {'cells':>6s} {'mW':>8s} {'cells':>7s} {'mW':>8s} "
      f"{'internal':>8s} {'switching':>9s} {'leakage':>8s} {'share':>6s}")
    for c, t, u, b in rows + [("total", top_total, tile_total, block_total)]:
        w(f"{c:44s} {t[0]:7d} {t[4]:8.3f} {u[0]:6d} {u[4]:8.3f} {b[0]:7d} {b[4]:8.3f} "
          f"{b[1]:8.3f} {b[2]:9.3f} {b[3]:8.4f} {100 * b[4] / block_total[4]:5.1f}%")
    w("")
    w(f"Sign-off's power_mw of the top run: {signoff_mw:.3f} mW, {difference:+.4f} mW from the block's "
      f"total (at most 0.05 mW allowed).")

    # Block by Vt
    vt = {name: [a[i] + tiles * tile_vt.get(name, [0, 0.0, 0.0])[i] for i in range(3)]
          for name, a in top_vt.items()}
    vt_cells = sum(a[0] for a in vt.values())
    vt_leakage = sum(a[1] for a in vt.values())
    w("")
    w(f"{'Vt (cell name suffix; no physical cells)':44s} {'cells':>7s} {'share':>7s} {'leakage':>8s} {'mW':>8s}")
    for name, a in vt.items():
        w(f"{name:44s} {a[0]:7d} {100 * a[0] / max(vt_cells, 1):6.1f}% {a[1]:8.4f} {a[2]:8.3f}")
    w(f"SLVT share of leakage: {100 * vt['SLVT'][1] / vt_leakage if vt_leakage else 0:.1f}%")

    # Against an earlier summary
    if args.compare:
        before_total, before, before_vt = read_summary(args.compare)
        after = {c: (b[4], b[0]) for c, t, u, b in rows}
        w("")
        w(f"Against '{args.compare}'")
        w(f"{'class':44s} {'cells':>7s} {'cells':>7s} {'mW':>8s} {'mW':>8s} {'change':>8s}")
        w(f"{'':44s} {'before':>7s} {'after':>7s} {'before':>8s} {'after':>8s} {'mW':>8s}")
        names = [c for c in BREAKDOWN if c in after or c in before]
        names += [c for c in before if c not in names]
        for c in names + ["total"]:
            if c == "total":
                old, new = before_total, (block_total[4], block_total[0])
            else:
                old, new = before.get(c, (0.0, 0)), after.get(c, (0.0, 0))
            change = new[0] - old[0] if abs(new[0] - old[0]) >= 0.0005 else 0.0
            w(f"{c:44s} {old[1]:7d} {new[1]:7d} {old[0]:8.3f} {new[0]:8.3f} {change:+8.3f}")
        for name, a in vt.items():
            old = before_vt.get(name, (0, 0.0, 0.0))
            change = a[1] - old[1] if abs(a[1] - old[1]) >= 0.00005 else 0.0
            w(f"{'leakage, ' + name:44s} {old[0]:7d} {a[0]:7d} {old[1]:8.4f} {a[1]:8.4f} {change:+8.4f}")

    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w") as f:
        f.write("\n".join(lines) + "\n")
    with open(args.summary_tsv, "w") as f:
        f.write(f"# generated by scripts/power_report.py (make power-report POWER_TOP_RUN={args.signoff} "
                f"POWER_TILE_RUN={args.tile_run}), {tiles} x {tile_name} at the tile run's own table\n")
        f.write(f"tiles\t{tile_name}\t{tiles}\n")
        f.write(f"total\t{block_total[4]:.4f}\t{block_total[0]}\n")
        for c, t, u, b in rows:
            f.write(f"class\t{c}\t{b[4]:.4f}\t{b[0]}\t{b[1]:.4f}\t{b[2]:.4f}\t{b[3]:.4f}\t"
                    f"{t[4]:.4f}\t{t[0]}\t{u[4]:.4f}\t{u[0]}\n")
        for name, a in vt.items():
            f.write(f"vt\t{name}\t{a[0]}\t{a[1]:.4f}\t{a[2]:.4f}\n")
        f.write(f"signoff\t{signoff_mw:.4f}\n")
    print("\n".join(lines))
    print(f"power-report: PASS, block {block_total[4]:.3f} mW against sign-off's {signoff_mw:.3f} mW, "
          f"written to {args.summary}")


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--lef", action="append", required=True)
    ap.add_argument("--period-ns", type=float, required=True)
    ap.add_argument("--depth", type=int, default=3, help="hierarchy levels in a unit name")
    ap.add_argument("--nets", type=int, default=30)
    ap.add_argument("--out", required=True)
    ap.add_argument("--tsv", help="class and unit figures, one per line, for comparing runs")
    ap.add_argument("--spares", help="spare list of the insertion stage; its cells get classes of their own")
    ap.add_argument("--tile-run", help="sign-off output folder of the tile; with --tile-tsv, the top's run "
                    "also writes the whole block's summary")
    ap.add_argument("--tile-tsv", help="the tile's TSV from this script")
    ap.add_argument("--summary", help="whole-block summary (text)")
    ap.add_argument("--summary-tsv", help="whole-block summary, one class a line")
    ap.add_argument("--compare", help="an earlier whole-block summary TSV to set beside this one")
    args = ap.parse_args()
    block = [args.tile_run, args.tile_tsv, args.summary, args.summary_tsv]
    if any(block) and not all(block):
        fail("--tile-run, --tile-tsv, --summary and --summary-tsv go together")
    if args.compare and not args.summary:
        fail("--compare needs the whole-block summary")

    # A failed summary must not leave the last good one behind
    for path in (args.summary, args.summary_tsv):
        if path and os.path.exists(path):
            os.remove(path)

    power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    outputs = read_lef_outputs(args.lef)
    cells, nets, port_inputs = read_def(args.def_file)

    macros = {c for c in set(cells.values()) if c.startswith("oxb_")}
    missing = [n for n in power if n not in cells]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the DEF, e.g. {missing[:3]}")

    # Driver and loads of each net
    driver_of_net, loads_of_net, out_net = {}, {}, {}
    in_nets = collections.defaultdict(list)
    for net, (pins, use, lengths) in nets.items():
        drivers, loads = [], []
        for inst, pin in pins:
            if inst == "PIN":
                # a top port: an input drives the net, an output loads it
                (drivers if pin in port_inputs else loads).append(("PIN", pin))
                continue
            cell = cells.get(inst)
            if cell is None:
                fail(f"net {net} names instance {inst} that the DEF does not hold")
            (drivers if pin in outputs.get(cell, ()) else loads).append((inst, pin))
        if len(drivers) > 1:
            drivers = drivers[:1]
        driver_of_net[net] = drivers[0] if drivers else None
        loads_of_net[net] = loads
        if drivers and drivers[0][0] != "PIN":
            out_net.setdefault(drivers[0][0], []).append(net)
        for inst, pin in loads:
            if inst != "PIN":
                in_nets[inst].append(net)

    clock_out = {inst for net, (pins, use, lengths) in nets.items() if use == "CLOCK"
                 for inst, pin in [driver_of_net[net]] if driver_of_net[net] and inst != "PIN"}

    cls = {n: classify(n, v[0], n in clock_out, macros) for n, v in power.items()}

    # Spare cells from the insertion stage's list, never by name
    if args.spares:
        roles = {"gate": "spare cells: clock gates", "flop": "spare cells: flops",
                 "logic": "spare cells: logic and ties", "tie": "spare cells: logic and ties",
                 "enable": "spare cells: clock gates"}
        listed = 0
        for line in open_text(args.spares):
            fields = line.split()
            if len(fields) >= 8 and fields[0] == "cell":
                name = unescape(fields[2])
                if name not in power:
                    fail(f"spare {name} of {args.spares} is not in the power table")
                cls[name] = roles[fields[7]]
                listed += 1
        if not listed:
            fail(f"no spare cell in {args.spares}")

    # Unit of each instance: its own hierarchy, or for a top-level buffer, inverter or hold cell
    # the unit of what its chain starts from (through single-input cells only).
    single_input = {"clock tree", "repair and wire buffers", "port buffers", "hold cells",
                    "logic: inverters and buffers of synthesis"}
    unit_cache = {}

    def unit(inst, seen=0):
        if inst in unit_cache:
            return unit_cache[inst]
        own = unit_of(inst, args.depth)
        if own is not None:
            result = own
        elif cls.get(inst) == "logic":
            result = forward_unit(inst)
        elif cls.get(inst) in single_input and in_nets.get(inst) and seen < 200:
            net = in_nets[inst][0]
            drv = driver_of_net.get(net)
            if drv is None:
                result = "(undriven)"
            elif drv[0] == "PIN":
                result = "port " + re.sub(r"\[\d+\]", "", drv[1])
            else:
                result = unit(drv[0], seen + 1)
        else:
            result = "(top level)"
        unit_cache[inst] = result
        return result

    def forward_unit(inst):
        """Unit of the first instance with a hierarchy that a gate's outputs reach."""
        frontier, seen = [inst], {inst}
        for _ in range(6):
            following = []
            for current in frontier:
                for net in out_net.get(current, []):
                    for load, pin in loads_of_net.get(net, []):
                        if load == "PIN":
                            return "port " + re.sub(r"\[\d+\]", "", pin)
                        own = unit_of(load, args.depth)
                        if own is not None:
                            return own
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
            frontier = following
        return "(top level)"

    sys.setrecursionlimit(10000)

    total = sum(v[4] for v in power.values())
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_count = collections.Counter()
    for n, v in power.items():
        c = cls[n]
        a = by_class[c]
        a[0] += 1
        a[1] += v[1]
        a[2] += v[2]
        a[3] += v[3]
        a[4] += v[4]
        if c in ("physical",):
            continue
        u = unit(n)
        by_unit[u][c] += v[4]
        by_unit[u]["total"] += v[4]
        unit_count[u] += 1

    # Hold cells by kind
    # A chain runs through hold cells and port buffers only. One that starts at an input port counts
    # there even where it ends at a scan flop's SI pin (scan_in).
    chain = {"hold cells", "port buffers"}

    def starts_at_port(inst):
        for _ in range(200):
            if not in_nets.get(inst):
                return False
            drv = driver_of_net.get(in_nets[inst][0])
            if drv is None:
                return False
            if drv[0] == "PIN":
                return True
            if cls.get(drv[0]) not in chain:
                return False
            inst = drv[0]
        return False

    def ends_at_scan_in(inst):
        frontier, seen, ends = [inst], {inst}, []
        while frontier:
            following = []
            for current in frontier:
                for net in out_net.get(current, []):
                    for load, pin in loads_of_net.get(net, []):
                        if load != "PIN" and cls.get(load) in chain:
                            if load not in seen:
                                seen.add(load)
                                following.append(load)
                        else:
                            ends.append((cells.get(load, "PIN"), pin))
            frontier = following
        return bool(ends) and all(cell.startswith("SDFH") and pin == "SI" for cell, pin in ends)

    kind = dict(cls)
    for n, c in cls.items():
        if c == "hold cells":
            if starts_at_port(n):
                kind[n] = "hold cells: input ports"
            elif ends_at_scan_in(n):
                kind[n] = "hold cells: scan SI"
            else:
                kind[n] = "hold cells: core"

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for n, v in power.items():
        a = by_kind[kind[n]]
        a[0] += 1
        for i in range(1, 5):
            a[i] += v[i]

    # Leakage by Vt of the ASAP7 cell name
    by_vt = {name: [0, 0.0, 0.0] for name in VT_NAMES.values()}
    for n, v in power.items():
        if cls[n] in ("physical", "macro"):
            continue
        m = VT.search(v[0])
        if not m:
            fail(f"no Vt in the cell name {v[0]} of {n}")
        a = by_vt[VT_NAMES[m.group(1)]]
        a[0] += 1
        a[1] += v[3]
        a[2] += v[4]
    vt_cells = sum(a[0] for a in by_vt.values())
    vt_leakage = sum(a[1] for a in by_vt.values())

    freq = 1.0 / (args.period_ns * 1e-9)

    def toggles(net):
        drv = driver_of_net.get(net)
        if drv is None:
            return None
        key = drv[1] if drv[0] == "PIN" else f"{drv[0]}.{drv[1]}"
        d = activity.get(key)
        if d is None:
            d = activity.get(net)
        return None if d is None else d / freq

    # Nets by their driver's power
    net_rows = []
    for net, (pins, use, lengths) in nets.items():
        drv = driver_of_net.get(net)
        if drv is None or drv[0] == "PIN" or drv[0] not in power:
            continue
        v = power[drv[0]]
        net_rows.append((v[4], net, drv, v, use, lengths))
    net_rows.sort(key=lambda r: -r[0])

    lines = []
    w = lines.append
    w(f"Power breakdown from '{args.signoff}' (sign-off's per-instance power and activity)")
    w(f"and '{args.def_file}'; period {args.period_ns} ns.")
    w("")
    w(f"Total of the instance table: {total * 1e3:.2f} mW in {len(power)} instances "
      f"(a macro counts only what its Liberty view states)")
    w("")
    w(f"{'class':44s} {'cells':>7s} {'mW':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>8s}")
    for c in CLASSES:
        if c not in by_class:
            continue
        a = by_class[c]
        w(f"{c:44s} {a[0]:7d} {a[4] * 1e3:8.2f} {a[1] * 1e3:9.2f} {a[2] * 1e3:9.2f} {a[3] * 1e3:8.3f}")
    w("")
    kind_start = len(lines)
    w(f"{'hold cells by kind':44s} {'cells':>7s} {'mW':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>8s}")
    for c in HOLD_KINDS:
        a = by_kind[c]
        w(f"{c:44s} {a[0]:7d} {a[4] * 1e3:8.2f} {a[1] * 1e3:9.2f} {a[2] * 1e3:9.2f} {a[3] * 1e3:8.3f}")
    w("")
    w(f"{'Vt (cell name suffix; no physical cells)':44s} {'cells':>7s} {'share':>7s} {'leakage':>8s} {'mW':>8s}")
    for name, a in by_vt.items():
        w(f"{name:44s} {a[0]:7d} {100 * a[0] / max(vt_cells, 1):6.1f}% {a[1] * 1e3:8.4f} {a[2] * 1e3:8.2f}")
    w(f"SLVT share of leakage: {100 * by_vt['SLVT'][1] / vt_leakage if vt_leakage else 0:.1f}%")
    w("")
    kind_lines = len(lines) - kind_start
    short = {"clock tree": "clk", "clock gates": "icg", "flops": "flops",
             "repair and wire buffers": "repair", "port buffers": "port", "hold cells": "hold",
             "logic: inverters and buffers of synthesis": "syn-inv", "logic": "logic", "macro": "macro"}
    order = [c for c in CLASSES if c in short]
    w(f"{'unit (buffers count to the unit their chain starts from)':58s} {'cells':>6s} {'mW':>7s} "
      + " ".join(f"{short[c]:>7s}" for c in order))
    for u, a in sorted(by_unit.items(), key=lambda x: -x[1]["total"]):
        # small units are cut after as many lines as before the hold and Vt tables
        if a["total"] < 0.0005 * total and len(lines) - kind_lines > 60:
            continue
        w(f"{u:58s} {unit_count[u]:6d} {a['total'] * 1e3:7.2f} "
          + " ".join(f"{a.get(c, 0.0) * 1e3:7.2f}" for c in order))
    w("")
    def net_table(title, rows):
        w(title)
        w(f"{'net':48s} {'driver cell':24s} {'mW':>6s} {'fanout':>6s} {'toggles/cycle':>13s} "
          f"{'length':>8s}  layers (um)")
        for p, net, drv, v, use, lengths in rows[:args.nets]:
            t = toggles(net)
            layers = " ".join(f"{l}:{lengths[l]:.0f}" for l in sorted(lengths) if lengths[l] >= 0.5)
            w(f"{net[:48]:48s} {v[0][:24]:24s} {p * 1e3:6.3f} {len(loads_of_net[net]):6d} "
              f"{('%.3f' % t) if t is not None else 'none':>13s} {sum(lengths.values()):8.1f}  {layers}")

    net_table(f"The {args.nets} nets whose drivers draw most (driver's total power; length routed, um)",
              net_rows)
    w("")
    net_table(f"The {args.nets} signal nets whose drivers draw most (clock nets left out)",
              [r for r in net_rows if r[4] != "CLOCK"])

    # Buses: every signal net counts to the register, gate or port that its buffer chain starts
    # from, with the chain's power and the routed length of all its nets
    def source(inst, seen=0):
        if cls.get(inst) in single_input and unit_of(inst, 1) is None and in_nets.get(inst) \
                and seen < 200:
            drv = driver_of_net.get(in_nets[inst][0])
            if drv is None:
                return "(undriven)"
            if drv[0] == "PIN":
                return "port " + re.sub(r"\[\d+\]", "[*]", drv[1])
            return source(drv[0], seen + 1)
        return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[*]", inst))

    buses = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter(), 0.0, 0])
    for net, (pins, use, lengths) in nets.items():
        drv = driver_of_net.get(net)
        if use != "SIGNAL" or drv is None:
            continue
        src = "port " + re.sub(r"\[\d+\]", "[*]", drv[1]) if drv[0] == "PIN" else source(drv[0])
        b = buses[src]
        b[0] += 1
        if drv[0] != "PIN" and drv[0] in power:
            b[1] += power[drv[0]][4]
        b[2] += sum(lengths.values())
        b[3].update(lengths)
        t = toggles(net)
        if t is not None:
            b[4] += t
            b[5] += 1
    w("")
    w(f"The {args.nets} buses whose driving chains draw most: nets of one register, gate or port "
      "bus together with the buffers after it")
    w(f"{'source':58s} {'nets':>6s} {'mW':>7s} {'toggles':>7s} {'length':>9s}  layers (share)")
    for src, b in sorted(buses.items(), key=lambda x: -x[1][1])[:args.nets]:
        layers = " ".join(f"{l}:{100 * b[3][l] / b[2]:.0f}%" for l in sorted(b[3])
                          if b[2] and b[3][l] >= 0.005 * b[2])
        mean_t = b[4] / b[5] if b[5] else float("nan")
        w(f"{src[:58]:58s} {b[0]:6d} {b[1] * 1e3:7.2f} {mean_t:7.3f} {b[2]:9.0f}  {layers}")

    # Wire length by layer over all signal nets, and the repair buffers' total
    layer_total = collections.Counter()
    for net, (pins, use, lengths) in nets.items():
        if use == "SIGNAL":
            layer_total.update(lengths)
    w("")
    w("Signal wire length by layer (um): " +
      " ".join(f"{l}:{layer_total[l]:.0f}" for l in sorted(layer_total)))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    if args.tsv:
        with open(args.tsv, "w") as f:
            f.write(f"total\t{total * 1e3:.3f}\n")
            for c in CLASSES:
                if c in by_class:
                    f.write(f"class\t{c}\t{by_class[c][4] * 1e3:.3f}\t{by_class[c][0]}\n")
            for u, a in sorted(by_unit.items(), key=lambda x: -x[1]["total"]):
                f.write(f"unit\t{u}\t{a['total'] * 1e3:.3f}\t{unit_count[u]}\n")
            for c in BREAKDOWN:
                if c in by_kind or c in HOLD_KINDS:
                    a = by_kind[c]
                    f.write(f"breakdown\t{c}\t{a[0]}\t" + "\t".join(f"{v * 1e3:.6f}" for v in a[1:]) + "\n")
            for name, a in by_vt.items():
                f.write(f"vt\t{name}\t{a[0]}\t{a[1] * 1e3:.6f}\t{a[2] * 1e3:.6f}\n")
    print("\n".join(lines[:40]))
    print(f"power-report: PASS, {len(power)} instances, {len(nets)} nets, written to {args.out}")

    if args.summary:
        tile_name, tile_mw = read_figure(args.tile_run, "power_mw")
        tiles = sum(1 for v in power.values() if v[0] == tile_name)
        if not tiles:
            fail(f"the top's power table holds no instance of {tile_name}, the tile run's design")
        top = {c: [a[0]] + [v * 1e3 for v in a[1:]] for c, a in by_kind.items()}
        top_vt = {c: [a[0], a[1] * 1e3, a[2] * 1e3] for c, a in by_vt.items()}
        block_summary(args, top, top_vt, tile_name, tiles, tile_mw)


if __name__ == "__main__":
    main()
