#!/usr/bin/env python3
"""Metal-only patch of the top's ring node with spare cells (release 1.4).

usage: eco_spares.py NETLIST SPARES DEF OUT_DIR [--binding FILE]

The patch is made at the nets whose function changes, and all logic after them is kept. Each
net is found by a query from registers the synthesis keeps by name, and each query checks the
cells it walks through, so that a netlist of another shape stops the script instead of being
patched wrongly. The new gates are bound to the nearest unused spare of their function, and a
constant input takes a tie of its spare's module. --binding reuses the spares chosen in an
earlier run, so that the placed netlist gets the same patch as the routed one.

OUT_DIR gets patch.tcl (database edits), patch.rpt (gates by function against the spares
within reach, bindings, nets), used.txt (each used spare and what it stands for) and nets.txt
(every net whose pins change).
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Netlist, base_cell  # noqa: E402

RING = "u_ring."
REACH_UM = 50.0


def fail(message):
    raise SystemExit("eco_spares: " + message)


def register(netlist, name):
    """Instance of an RTL register, whatever synthesis's suffix."""
    found = [inst for inst in netlist.instances if re.sub(r"\$_[A-Z0-9_]+_$", "", inst) == name]
    if len(found) != 1:
        fail(f"register {name}: {len(found)} instances")
    return found[0]


def pin_net(netlist, inst, pin):
    net = netlist.instances[inst][1].get(pin)
    if net is None:
        fail(f"{inst} has no pin {pin}")
    return net


def driver_cell(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "<port>":
        fail(f"net {net} has no driving cell")
    return driver[0], base_cell(netlist.instances[driver[0]][0])


def loads(netlist, net):
    return [(inst, pin, base_cell(netlist.instances[inst][0]))
            for inst, pin in netlist.loads[net] if inst != "<port>"]


def output_net(netlist, inst):
    for pin, net in netlist.instances[inst][1].items():
        if netlist.driver.get(net) == (inst, pin):
            return net
    fail(f"{inst} drives no net")


def expect(condition, message):
    if not condition:
        fail("query: " + message)


class Queries:
    """Nets of the ring node that the patch reads or changes."""

    def __init__(self, netlist):
        n = netlist
        self.n = n

        # Core-ready as the ring sees it: the synchronizer's QN feeds one inverter (ready) and one
        # OR2, which with the request/acknowledge comparison gives "no commit unacknowledged".
        ready_sync = register(n, RING + "u_ready_sync.stage2_q")
        self.ready_n = pin_net(n, ready_sync, "QN")
        ready_loads = loads(n, self.ready_n)
        inverters = [l for l in ready_loads if l[2] == "INV"]
        ors = [l for l in ready_loads if l[2] == "OR2"]
        expect(len(ready_loads) == 2 and len(inverters) == 1 and len(ors) == 1,
               f"core-ready synchronizer QN {self.ready_n} loads {ready_loads}")
        self.ready = output_net(n, inverters[0][0])
        self.not_unacked = output_net(n, ors[0][0])
        compare = [net for pin, net in n.instances[ors[0][0]][1].items()
                   if net not in (self.ready_n, self.not_unacked)]
        expect(len(compare) == 1, "request/acknowledge comparison")
        compare_gate, compare_kind = driver_cell(n, compare[0])
        expect(compare_kind in ("XOR2", "XNOR2"), f"comparison gate {compare_gate} is {compare_kind}")

        # The hold term of reads and commits in release 1.3: ready and no commit unacknowledged,
        # one AND2 of ready and the comparison
        terms = [l for l in loads(n, self.ready) if l[2] == "AND2"]
        expect(len(terms) == 1 and len(loads(n, self.ready)) == 1, f"ready loads {loads(n, self.ready)}")
        term_inputs = set(n.instances[terms[0][0]][1].values())
        expect(compare[0] in term_inputs, "hold term does not read the comparison")
        self.hold_term = output_net(n, terms[0][0])
        self.hold_term_loads = [(inst, pin) for inst, pin, _ in loads(n, self.hold_term)]
        expect(len(self.hold_term_loads) >= 1, "hold term has no load")

        # Commit: the request toggle's next state reads it through an inverter, the commit gate's
        # only load
        request = register(n, RING + "req_q")
        next_gate, _ = driver_cell(n, pin_net(n, request, "D"))
        commits = set()
        for net in n.instances[next_gate][1].values():
            driver = n.driver.get(net)
            if driver is None or driver[0] == "<port>" or driver[0] == next_gate:
                continue
            if base_cell(n.instances[driver[0]][0]) != "INV":
                continue
            inner = pin_net(n, driver[0], "A")
            inner_driver = n.driver.get(inner)
            if inner_driver is None or inner_driver[0] == "<port>":
                continue
            kind = base_cell(n.instances[inner_driver[0]][0])
            if kind in ("INV", "BUF") or re.match(r"^(SDF|DFF|ICG)", kind) or len(n.loads[inner]) != 1:
                continue
            commits.add(inner)
        expect(len(commits) == 1, f"commit candidates {sorted(commits)}")
        self.commit = commits.pop()
        self.commit_inverter = n.loads[self.commit][0][0]

        # At a header: both packet-state bits low (their QN, ANDed)
        body0 = pin_net(n, register(n, RING + "body_q[0]"), "QN")
        body1 = pin_net(n, register(n, RING + "body_q[1]"), "QN")
        headers = [output_net(n, inst) for inst, _, kind in loads(n, body0)
                   if kind == "AND2" and set(n.instances[inst][1].values()) >= {body0, body1}]
        expect(len(headers) == 1, f"at-header gates {headers}")
        self.at_header = headers[0]

        # Answer: a local read at the header, or the read's address byte (state 3, both bits
        # high through inverters of their QN)
        body0_high = [output_net(n, inst) for inst, _, kind in loads(n, body0) if kind == "INV"]
        body1_high = [output_net(n, inst) for inst, _, kind in loads(n, body1) if kind == "INV"]
        answers = set()
        for high0 in body0_high:
            for inst, _, kind in loads(n, high0):
                if kind == "AO32" and any(h in n.instances[inst][1].values() for h in body1_high):
                    answers.add(output_net(n, inst))
        expect(len(answers) == 1, f"answer gates {answers}")
        self.answer = answers.pop()

        # First bit of the output register
        self.out_bit0 = register(n, RING + "out_data_q[0]")
        self.header_bit0_old = pin_net(n, self.out_bit0, "D")


class Spares:
    def __init__(self, path):
        self.cells = {}
        self.modules = {}
        self.dbu = 1000
        for line in open(path):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "dbu":
                self.dbu = int(fields[1])
            elif fields[0] == "module":
                self.modules[fields[1]] = {"kind": fields[2], "box": [int(v) for v in fields[3:7]], "cells": []}
            elif fields[0] == "cell":
                _, module, name, master, x, y, _orient, role, clock = fields[:9]
                self.cells[name] = {"module": module, "master": master, "x": int(x), "y": int(y),
                                    "role": role, "clock": clock}
                self.modules[module]["cells"].append(name)
        if not self.cells:
            fail(f"no spare cells in {path}")


def read_locations(path):
    """Cell origins from the DEF's components, in database units."""
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not places:
        fail(f"no components in {path}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("spares")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--binding")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    spares = Spares(args.spares)
    places = read_locations(args.def_file)
    q = Queries(netlist)
    os.makedirs(args.out, exist_ok=True)

    def place(inst):
        if inst not in places:
            fail(f"{inst} is not in the DEF")
        return places[inst]

    def net_places(net):
        points = []
        driver = netlist.driver.get(net)
        if driver and driver[0] != "<port>":
            points.append(place(driver[0]))
        points += [place(inst) for inst, _ in netlist.loads[net] if inst != "<port>"]
        return points

    ring_cells = [inst for inst in netlist.instances if inst.startswith(RING)]
    ring_x = sum(place(i)[0] for i in ring_cells) / len(ring_cells)
    ring_y = sum(place(i)[1] for i in ring_cells) / len(ring_cells)

    # Register and its clock gate: a ring_clk spare flop that is not its module's first (whose QN
    # holds the gate's enable), in the module nearest the synchronizer and the output register
    fixed = {}
    if args.binding:
        for line in open(args.binding):
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                fixed[fields[1]] = fields[0]
    target = [place(driver_cell(netlist, q.ready)[0]), place(q.out_bit0)]
    tx = sum(p[0] for p in target) / len(target)
    ty = sum(p[1] for p in target) / len(target)
    if "u_ring.commit_kept_q" in fixed:
        flop = fixed["u_ring.commit_kept_q"]
    else:
        flops = []
        for name, cell in spares.cells.items():
            if cell["role"] != "flop" or cell["clock"] != "ring_clk":
                continue
            qn = netlist.instances[name][1].get("QN")
            if any(spares.cells.get(inst, {}).get("role") == "enable" for inst, _ in netlist.loads.get(qn, [])):
                continue
            flops.append((math.hypot(cell["x"] - tx, cell["y"] - ty), name))
        if not flops:
            fail("no ring_clk spare flop")
        flop = min(flops)[1]
    module = spares.cells[flop]["module"]
    gates = [c for c in spares.modules[module]["cells"] if spares.cells[c]["role"] == "gate"]
    if len(gates) != 1:
        fail(f"module {module} has {len(gates)} clock gates")
    gate = gates[0]
    flop_qn = pin_net(netlist, flop, "QN")
    flop_d = pin_net(netlist, flop, "D")
    gate_enable = pin_net(netlist, gate, "ENA")

    # The patch, gate by gate: function, output net, inputs by pin (None for a constant one),
    # and what it replaces
    patch = [
        ("AND2", "eco_commit_ready", {"A": q.commit, "B": q.ready},
         "commit with the core seen ready: drives the request toggle and the pending term"),
        ("OR2", "eco_kept_load", {"A": q.ready_n, "B": "eco_commit_ready"},
         "load of the commit record: core not seen ready, or a commit accepted"),
        ("OR2", "eco_reply_low", {"A": flop_qn, "B": q.ready_n},
         "reply header's low bit: no commit kept, or core not seen ready"),
        ("AO32", "eco_header_bit0", {"A1": q.answer, "A2": q.at_header, "A3": "eco_reply_low",
                                      "B1": q.header_bit0_old, "B2": 1},
         "output register bit 0: the reply header's low bit, else as before"),
    ]
    rewires = [(inst, pin, q.not_unacked, q.hold_term) for inst, pin in q.hold_term_loads]
    rewires.append((q.commit_inverter, "A", "eco_commit_ready", q.commit))
    rewires.append((q.out_bit0, "D", "eco_header_bit0", q.header_bit0_old))
    rewires.append((flop, "D", q.ready, flop_d))
    rewires.append((gate, "ENA", "eco_kept_load", gate_enable))

    # Spares within reach of the ring node, by function
    within = defaultdict(list)
    for name, cell in spares.cells.items():
        distance = math.hypot(cell["x"] - ring_x, cell["y"] - ring_y) / spares.dbu
        if distance <= REACH_UM:
            within[base_cell(cell["master"])].append(name)
    needed = defaultdict(int)
    for function, *_ in patch:
        needed[function] += 1

    # Binding: nearest unused spare of the function to the pins it joins
    new_places = {}
    used = {flop, gate}
    bindings = []
    for function, out_net, inputs, _ in patch:
        points = []
        for net in inputs.values():
            if net == 1:
                continue
            points += [new_places[net]] if net in new_places else net_places(net)
        for inst, pin, net, _ in rewires:
            if net == out_net:
                points.append(place(inst))
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        if out_net in fixed:
            spare = fixed[out_net]
        else:
            choices = [(math.hypot(c["x"] - cx, c["y"] - cy), name) for name, c in spares.cells.items()
                       if c["role"] == "logic" and base_cell(c["master"]) == function and name not in used]
            if not choices:
                fail(f"no unused {function} spare")
            spare = min(choices)[1]
        cell = spares.cells[spare]
        if base_cell(cell["master"]) != function:
            fail(f"bound spare {spare} is not a {function}")
        used.add(spare)
        new_places[out_net] = (cell["x"], cell["y"])
        bindings.append((function, out_net, spare, math.hypot(cell["x"] - cx, cell["y"] - cy) / spares.dbu))

    def tie(spare, value):
        kind = "tiehi" if value else "tielo"
        ties = [c for c in spares.modules[spares.cells[spare]["module"]]["cells"]
                if spares.cells[c]["role"] == "tie" and kind in c]
        if not ties:
            fail(f"module of {spare} has no {kind} tie")
        return output_net(netlist, sorted(ties)[0])

    # Database edits
    edits = []
    changed = set()
    for (function, out_net, inputs, _), (_, _, spare, _) in zip(patch, bindings):
        old_out = output_net(netlist, spare) if any(
            netlist.driver.get(net) == (spare, pin) for pin, net in netlist.instances[spare][1].items()) else None
        output_pin = "Y"
        edits.append(("net", out_net))
        edits.append(("connect", spare, output_pin, out_net))
        changed.add(out_net)
        if old_out:
            changed.add(old_out)
        for pin, net in inputs.items():
            if net == 1 or net == 0:
                net = tie(spare, net)
            old = netlist.instances[spare][1].get(pin)
            if old:
                changed.add(old)
            edits.append(("connect", spare, pin, net))
            changed.add(net)
    for inst, pin, net, old in rewires:
        edits.append(("connect", inst, pin, net))
        changed.update({net, old})

    with open(os.path.join(args.out, "patch.tcl"), "w") as out:
        out.write("# Written by scripts/eco_spares.py from %s\n" % os.path.basename(args.netlist))
        out.write("set eco_block [ord::get_db_block]\n")
        out.write("proc eco_connect {inst_name pin net_name} {\n"
                  "    global eco_block\n"
                  "    set inst [$eco_block findInst $inst_name]\n"
                  "    set net [$eco_block findNet $net_name]\n"
                  "    if {$inst eq \"NULL\" || $net eq \"NULL\"} { error \"eco: $inst_name or $net_name not found\" }\n"
                  "    set iterm [$inst findITerm $pin]\n"
                  "    if {$iterm eq \"NULL\"} { error \"eco: $inst_name has no pin $pin\" }\n"
                  "    set touch [$inst isDoNotTouch]\n"
                  "    $inst setDoNotTouch 0\n"
                  "    $iterm disconnect\n"
                  "    $iterm connect $net\n"
                  "    $inst setDoNotTouch $touch\n"
                  "}\n")
        for edit in edits:
            if edit[0] == "net":
                out.write("odb::dbNet_create $eco_block %s\n" % tcl_word(edit[1]))
            else:
                _, inst, pin, net = edit
                out.write("eco_connect %s %s %s\n" % (tcl_word(inst), pin, tcl_word(net)))

    with open(os.path.join(args.out, "used.txt"), "w") as out:
        out.write("# Spares used by the release 1.4 patch, written by scripts/eco_spares.py: spare, what it stands for\n")
        out.write(f"{flop} u_ring.commit_kept_q\n")
        out.write(f"{gate} u_ring.u_kept_gate.u_icg\n")
        for function, out_net, spare, _ in bindings:
            out.write(f"{spare} {out_net}\n")

    with open(os.path.join(args.out, "nets.txt"), "w") as out:
        for net in sorted(changed):
            out.write(net + "\n")

    with open(os.path.join(args.out, "patch.rpt"), "w") as out:
        out.write(f"netlist {args.netlist}\n")
        out.write(f"ring node centroid {ring_x / spares.dbu:.1f} {ring_y / spares.dbu:.1f} um, reach {REACH_UM:.0f} um\n\n")
        out.write("gates by function, against the unused spares within reach\n")
        for function in sorted(set(needed) | {"SDFH", "ICG"}):
            count = needed.get(function, 1 if function in ("SDFH", "ICG") else 0)
            out.write(f"  {function:6s} needed {count}  within reach {len(within.get(function, []))}\n")
        out.write(f"  total  {sum(needed.values())} logic gates, 1 register, 1 clock gate\n\n")
        out.write("nets found by query\n")
        for label, net in [("core ready, inverted (synchronizer QN)", q.ready_n), ("core ready", q.ready),
                           ("no commit unacknowledged", q.not_unacked), ("1.3 hold term of reads and commits", q.hold_term),
                           ("commit (1.3)", q.commit), ("at a header", q.at_header), ("answer", q.answer),
                           ("output register bit 0, 1.3 next state", q.header_bit0_old)]:
            out.write(f"  {label:40s} {net}\n")
        out.write("\nbindings\n")
        out.write(f"  register     u_ring.commit_kept_q      {flop} ({module})\n")
        out.write(f"  clock gate   u_ring.u_kept_gate.u_icg  {gate}\n")
        for (function, out_net, spare, distance), (_, _, _, why) in zip(bindings, patch):
            out.write(f"  {function:5s} {out_net:18s} {spare:20s} {distance:5.1f} um from its pins' centre  {why}\n")
        out.write("\nrewired pins\n")
        for inst, pin, net, old in rewires:
            out.write(f"  {inst}/{pin}: {old} -> {net}\n")
        out.write(f"\nnets whose pins change: {len(changed)}\n")
    print(open(os.path.join(args.out, "patch.rpt")).read())


def tcl_word(text):
    return "{" + text + "}"


if __name__ == "__main__":
    main()
