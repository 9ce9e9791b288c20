#!/usr/bin/env python3
"""Power of one level by class, unit, net and bus, from sign-off's power run and the routed DEF."""

import argparse
import collections
import csv
import gzip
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


def unit_of(name, depth):
    """Hierarchy of an instance to the given depth, generate indices folded."""
    parts = [p for p in name.split(".")[:-1]]
    if not parts:
        return None
    parts = [re.sub(r"\[\d+\]", "[*]", p) for p in parts]
    return ".".join(parts[:depth])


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
    args = ap.parse_args()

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
    short = {"clock tree": "clk", "clock gates": "icg", "flops": "flops",
             "repair and wire buffers": "repair", "port buffers": "port", "hold cells": "hold",
             "logic: inverters and buffers of synthesis": "syn-inv", "logic": "logic", "macro": "macro"}
    order = [c for c in CLASSES if c in short]
    w(f"{'unit (buffers count to the unit their chain starts from)':58s} {'cells':>6s} {'mW':>7s} "
      + " ".join(f"{short[c]:>7s}" for c in order))
    for u, a in sorted(by_unit.items(), key=lambda x: -x[1]["total"]):
        if a["total"] < 0.0005 * total and len(lines) > 60:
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
    print("\n".join(lines[:40]))
    print(f"power-report: PASS, {len(power)} instances, {len(nets)} nets, written to {args.out}")


if __name__ == "__main__":
    main()
