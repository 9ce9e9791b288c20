#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

usage: eco_patch.py ROUTED.v NEW.v OUT_DIR [--scope PREFIX ...]

Both netlists are flat, with registers, clock gates and hardened blocks under their RTL names.
Every net gets a signature: its driving gate's function (drive strength, Vt, buffers and
inverter pairs taken out, like inputs of symmetric gates sorted) over the signatures of its
inputs, down to registers, ports, ties and block pins. A compare point (register D, clock-gate
enable, output port, block input) of the new netlist whose signature the routed netlist does
not give at the same point is changed. Its cone is copied from the new netlist gate by gate,
reusing every routed net that already carries a needed signature, and the gates left without
loads are swept. OUT_DIR gets patch.tcl (database edits), patch.rpt and removed.txt.
"""

import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR\d|MAJ)")


def base_cell(master):
    """Cell function: NAND2xp5_ASAP7_75t_L -> NAND2, BUFx12f_ASAP7_75t_SL -> BUF."""
    name = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x(p?\d+)(p\d+)?f?$", "", name)


def register_name(instance):
    """RTL register name, without synthesis's cell suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Netlist:
    def __init__(self, path):
        self.ports = {}          # name -> direction
        self.instances = {}      # name -> (master, {pin: net})
        self.vectors = {}        # name -> (msb, lsb)
        self.driver = {}         # net -> (instance, pin) or ("<port>", name)
        self.loads = defaultdict(list)
        self.read(path)

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            out = []
            for part in split_top(expression[1:-1]):
                out.extend(self.bits(part))
            return out
        if expression in self.vectors:
            msb, lsb = self.vectors[expression]
            step = -1 if msb >= lsb else 1
            return [f"{expression}[{i}]" for i in range(msb, lsb + step, step)]
        return [expression]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:]
        statements = split_statements(body)
        for statement in statements:
            statement = " ".join(statement.split())
            if not statement or statement.startswith("endmodule"):
                continue
            match = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if match:
                kind, _, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = clean(name)
                    if msb is not None:
                        self.vectors[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = kind
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"eco_patch: assign statements are not handled: {statement[:80]}")
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                raise SystemExit(f"eco_patch: unparsed statement: {statement[:120]}")
            master, name, pins = match.groups()
            name = clean(name)
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                if not expression.strip():
                    continue
                bits = self.bits(expression)
                if len(bits) == 1:
                    connections[pin] = clean(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
            self.instances[name] = (master, connections)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
            else:
                self.loads[port].append(("<port>", port))
        for name, (master, connections) in self.instances.items():
            if PHYSICAL.match(master):
                continue
            for pin, net in connections.items():
                if re.match(r"^\d+'b[01]$", net):
                    continue
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def is_output(master, pin):
    if master.startswith("oxb_"):
        return None
    return pin.split("[")[0] in OUTPUT_PINS


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def split_statements(body):
    out, current, escaped = [], [], False
    i = 0
    while i < len(body):
        char = body[i]
        if char == "\\":
            end = i
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[i:end])
            i = end
            continue
        if char == ";":
            out.append("".join(current))
            current = []
        else:
            current.append(char)
        i += 1
    return out


class Signatures:
    """Hash-consed net signatures, shared by both netlists."""

    def __init__(self):
        self.table = {}
        self.keys = []

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]


def macro_output(netlist, instance, pin):
    master = netlist.instances[instance][0]
    return master.startswith("oxb_")


class Evaluator:
    def __init__(self, netlist, signatures, macro_outputs):
        self.netlist = netlist
        self.signatures = signatures
        self.memo = {}
        self.macro_outputs = macro_outputs

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        self.memo[net] = value = self.compute(net)
        return value

    def compute(self, net):
        intern = self.signatures.intern
        if re.match(r"^\d+'b[01]$", net):
            return intern(("const", net[-1]))
        driver = self.netlist.driver.get(net)
        if driver is None:
            # a block output (pin direction unknown in the netlist) or an undriven net
            for instance, pin in self.netlist.loads.get(net, []):
                pass
            source = self.macro_outputs.get(net)
            if source:
                return intern(("block",) + source)
            return intern(("undriven", net))
        instance, pin = driver
        if instance == "<port>":
            return intern(("port", pin))
        master, connections = self.netlist.instances[instance]
        cell = base_cell(master)
        if REGISTER.match(master):
            return intern(("register", register_name(instance), pin))
        if CLOCK_GATE.match(master):
            return intern(("gated", instance))
        if TIE.match(master):
            return intern(("const", "1" if "HI" in master else "0"))
        inputs = {p: n for p, n in connections.items() if not is_output(master, p)}
        if BUFFER.match(master):
            return self.of(inputs["A"])
        if INVERTER.match(master):
            inner = self.of(inputs["A"])
            key = self.signatures.keys[inner]
            if key[0] == "INV":
                return key[1][0][1]
            return intern(("INV", (("A", inner),)))
        pins = sorted(inputs)
        values = [(p, self.of(inputs[p])) for p in pins]
        if SYMMETRIC.match(cell):
            values = [("*", v) for v in sorted(v for _, v in values)]
        elif re.match(r"^(AO|OA|AOI|OAI)\d", cell):
            groups = defaultdict(list)
            for p, v in values:
                groups[p[0]].append(v)
            values = [(g, tuple(sorted(vs))) for g, vs in sorted(groups.items())]
        return intern((cell, pin, tuple(values)))


def block_outputs(netlist):
    """Nets driven by hardened blocks: block pins that no gate or port drives."""
    outputs = {}
    for name, (master, connections) in netlist.instances.items():
        if not master.startswith("oxb_"):
            continue
        for pin, net in connections.items():
            if net not in netlist.driver:
                outputs[net] = (name, pin)
    return outputs


def compare_points(netlist):
    points = {}
    for name, (master, connections) in netlist.instances.items():
        if REGISTER.match(master) and "D" in connections:
            points[("D", register_name(name))] = connections["D"]
        elif CLOCK_GATE.match(master) and "ENA" in connections:
            points[("ENA", name)] = connections["ENA"]
    # Scan outputs follow the chains that the layout stitches, so they are not compared.
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            points[("port", port)] = port
    return points


def main():
    routed_path, new_path, out_dir = sys.argv[1:4]
    scope = sys.argv[sys.argv.index("--scope") + 1:] if "--scope" in sys.argv else []
    routed = Netlist(routed_path)
    new = Netlist(new_path)
    signatures = Signatures()
    routed_blocks = block_outputs(routed)
    new_blocks = block_outputs(new)
    routed_eval = Evaluator(routed, signatures, routed_blocks)
    new_eval = Evaluator(new, signatures, new_blocks)

    # block outputs get the same signature in both when the pin matches
    for table, blocks in ((routed_eval, routed_blocks), (new_eval, new_blocks)):
        for net, (instance, pin) in blocks.items():
            table.memo[net] = signatures.intern(("block", instance, pin))

    # Routed points: registers by RTL name, clock gates and their copies by instance name
    routed_points = compare_points(routed)
    new_points = compare_points(new)
    # block input pins
    for netlist, points in ((routed, routed_points), (new, new_points)):
        for name, (master, connections) in netlist.instances.items():
            if master.startswith("oxb_"):
                for pin, net in connections.items():
                    if net in netlist.driver:
                        points[("block", name, pin)] = net

    changed, missing, unchanged, out_of_scope = [], [], 0, []
    for point, net in sorted(new_points.items()):
        if point not in routed_points:
            missing.append(point)
            continue
        if new_eval.of(net) == routed_eval.of(routed_points[point]):
            unchanged += 1
            continue
        name = point[1]
        if scope and not any(name.startswith(prefix) for prefix in scope):
            out_of_scope.append(point)
            continue
        changed.append(point)
    extra = sorted(set(routed_points) - set(new_points))
    extra = [p for p in extra if p[0] != "ENA"]

    # Size of the scope in the routed netlist: its registers and clock gates, and the gates, buffers
    # and hold cells in the fan-in cones of its compare points
    scope_cells = set()
    scope_sequential = set()
    work = []
    for point, net in routed_points.items():
        if scope and any(point[1].startswith(prefix) for prefix in scope):
            work.append(net)
    for name, (master, _) in routed.instances.items():
        if scope and any(name.startswith(prefix) for prefix in scope) and (REGISTER.match(master) or CLOCK_GATE.match(master)):
            scope_sequential.add(name)
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "<port>":
            continue
        master, connections = routed.instances[driver[0]]
        if REGISTER.match(master) or CLOCK_GATE.match(master) or master.startswith("oxb_") or TIE.match(master):
            continue
        scope_cells.add(driver[0])
        work.extend(n for p, n in connections.items() if not is_output(master, p))

    # Routed nets by signature, preferring one that feeds logic over a buffer chain's inner nets
    by_signature = defaultdict(list)
    for net in set(routed.driver) | set(routed_blocks):
        value = routed_eval.of(net)
        by_signature[value].append(net)

    def feeds_logic(net):
        for instance, pin in routed.loads.get(net, []):
            if instance == "<port>":
                return True
            master = routed.instances[instance][0]
            if not BUFFER.match(master):
                return True
        return False

    def pick(value):
        nets = by_signature.get(value)
        if not nets:
            return None
        nets = sorted(nets, key=lambda n: (not feeds_logic(n), routed.driver.get(n, ("~",))[0].startswith(("hold", "input")), n))
        return nets[0]

    created = []       # (instance, master, {pin: net})
    new_nets = []
    built = {}

    def build(net):
        value = new_eval.of(net)
        found = pick(value)
        if found is not None:
            return found
        if value in built:
            return built[value]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: no routed net for {signatures.keys[value]} ({net})")
        instance, pin = driver
        master, connections = new.instances[instance]
        if instance == "<port>" or REGISTER.match(master) or CLOCK_GATE.match(master):
            raise SystemExit(f"eco_patch: {net} comes from {instance}, which the routed netlist lacks")
        if BUFFER.match(master):
            return build(connections["A"])
        if INVERTER.match(master):
            key = signatures.keys[value]
            if key[0] != "INV":
                inner = connections["A"]
                inner_driver = new.driver[inner]
                return build(new.instances[inner_driver[0]][1]["A"])
        inputs = {}
        for input_pin, input_net in connections.items():
            if is_output(master, input_pin):
                continue
            inputs[input_pin] = build(input_net)
        name = "eco_" + re.sub(r"\W", "_", instance).strip("_")
        output = f"eco_net_{len(new_nets)}"
        new_nets.append(output)
        inputs[pin] = output
        created.append((name, master, inputs))
        built[value] = output
        by_signature[value].append(output)
        return output

    reconnect = []     # (kind, instance, pin, old net, new net)
    for point in changed:
        new_net = new_points[point]
        target = build(new_net)
        kind = point[0]
        if kind == "D":
            instance = next(n for n, (m, c) in routed.instances.items()
                            if REGISTER.match(m) and register_name(n) == point[1] and c.get("D") == routed_points[point])
            reconnect.append((instance, "D", routed_points[point], target))
        elif kind == "ENA":
            reconnect.append((point[1], "ENA", routed_points[point], target))
            # copies of a clock gate share its enable
            for name, (master, connections) in routed.instances.items():
                if name != point[1] and CLOCK_GATE.match(master) and connections.get("ENA") == routed_points[point] \
                        and name.startswith(point[1]):
                    reconnect.append((name, "ENA", routed_points[point], target))
        elif kind == "block":
            reconnect.append((point[1], point[2], routed_points[point], target))
        else:
            raise SystemExit(f"eco_patch: output port {point[1]} changed, which this script does not patch")

    # Sweep: gates whose every load is gone
    loads = {net: list(items) for net, items in routed.loads.items()}
    for instance, pin, old, target in reconnect:
        loads[old] = [item for item in loads.get(old, []) if item != (instance, pin)]
    for name, master, pins in created:
        for pin, net in pins.items():
            if not is_output(master, pin):
                loads.setdefault(net, []).append((name, pin))
    removed = []
    work = [old for _, _, old, _ in reconnect]
    while work:
        net = work.pop()
        if loads.get(net):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "<port>":
            continue
        instance = driver[0]
        master, connections = routed.instances[instance]
        if REGISTER.match(master) or CLOCK_GATE.match(master) or master.startswith("oxb_") or instance in removed:
            continue
        outputs = [n for p, n in connections.items() if is_output(master, p)]
        if any(loads.get(n) for n in outputs):
            continue
        removed.append(instance)
        for pin, input_net in connections.items():
            if is_output(master, pin):
                continue
            loads[input_net] = [item for item in loads.get(input_net, []) if item != (instance, pin)]
            work.append(input_net)

    # Patch script for the database
    with open(f"{out_dir}/patch.tcl", "w") as tcl:
        tcl.write("# Generated by scripts/eco_patch.py: database edits of the functional ECO\n")
        tcl.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        tcl.write("proc eco_net {name} {\n    global block\n    set net [$block findNet $name]\n"
                  "    if {$net eq \"NULL\"} { set net [odb::dbNet_create $block $name] }\n    return $net\n}\n")
        for net in new_nets:
            tcl.write(f"odb::dbNet_create $block {{{net}}}\n")
        for name, master, pins in created:
            tcl.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{name}}}]\n")
            for pin, net in sorted(pins.items()):
                tcl.write(f"[$inst findITerm {pin}] connect [eco_net {{{net}}}]\n")
        for instance, pin, old, target in reconnect:
            tcl.write(f"set iterm [[$block findInst {{{instance}}}] findITerm {pin}]\n")
            tcl.write(f"$iterm disconnect\n$iterm connect [eco_net {{{target}}}]\n")
        for instance in removed:
            tcl.write(f"odb::dbInst_destroy [$block findInst {{{instance}}}]\n")
        tcl.write("foreach net [$block getNets] {\n"
                  "    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {\n"
                  "        odb::dbNet_destroy $net\n    }\n}\n")

    with open(f"{out_dir}/removed.txt", "w") as handle:
        for instance in sorted(removed):
            handle.write(instance + "\n")
    with open(f"{out_dir}/added.txt", "w") as handle:
        for name, master, pins in created:
            handle.write(f"{name} {master}\n")

    with open(f"{out_dir}/patch.rpt", "w") as report:
        report.write(f"compare points: {len(new_points)} in the new netlist, {unchanged} unchanged, "
                     f"{len(changed)} changed, {len(out_of_scope)} differ outside the scope, "
                     f"{len(missing)} missing in the routed netlist, {len(extra)} only in the routed netlist\n")
        report.write(f"scope in the start netlist: {len(scope_sequential)} registers and clock gates, "
                     f"{len(scope_cells)} cells in their fan-in cones\n")
        report.write(f"cells added: {len(created)}\ncells removed: {len(removed)}\n"
                     f"pins reconnected: {len(reconnect)}\n")
        for point in changed:
            report.write(f"changed {' '.join(point)}\n")
        for point in out_of_scope[:50]:
            report.write(f"out of scope {' '.join(point)}\n")
        for point in missing:
            report.write(f"MISSING {' '.join(point)}\n")
        for point in extra:
            report.write(f"ONLY ROUTED {' '.join(point)}\n")
    print(open(f"{out_dir}/patch.rpt").read().split("\nchanged")[0])
    if missing:
        print("eco_patch: FAIL, see patch.rpt")
        sys.exit(1)


if __name__ == "__main__":
    main()
