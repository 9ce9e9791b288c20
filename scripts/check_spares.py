#!/usr/bin/env python3
"""Spare cells of one level's final layout against the list that the spare insertion wrote."""

import argparse
import collections
import gzip
import os
import re
import sys

SHOWN = 5
PORT = "PIN"
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
SCAN_IN = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
ROLES = ("tie", "logic", "gate", "flop", "enable")
KINDS = {"logic": None, "flop_clk": "clk", "flop_ring_clk": "ring_clk"}
GATE_PINS = ("ENA", "SE", "CLK", "GCLK")
FLOP_PINS = ("D", "SI", "SE", "CLK", "QN")


class Stop(Exception):
    pass


class Report:
    def __init__(self, level):
        self.level = level
        self.items = 0
        self.failures = 0

    def item(self, name, ok, figure, limit, offenders=()):
        self.items += 1
        self.failures += not ok
        print(f"{'pass' if ok else 'FAIL':<5} {name:<34} {figure:<22} limit {limit}")
        if not ok:
            self.detail(list(offenders))

    def note(self, name, figure, remark=""):
        print(f"{'info':<5} {name:<34} {figure:<22} {remark}".rstrip())

    def detail(self, lines, shown=SHOWN):
        for line in lines[:shown]:
            print(f"      {line}")
        if len(lines) > shown:
            print(f"      and {len(lines) - shown} more")

    def finish(self):
        if self.items == 0:
            print("FAIL  nothing was measured")
            self.items, self.failures = 1, 1
        if self.failures:
            print(f"check-spares: FAIL, {self.failures} of {self.items} items missed ({self.level})")
            sys.exit(1)
        print(f"check-spares: PASS, {self.items} items ({self.level})")
        sys.exit(0)


def pin_name(pin):
    return f"port {pin[1]}" if pin[0] == PORT else "/".join(pin)


def unescape(name):
    return name.replace("\\", "")


def open_text(path):
    if not path or not os.path.isfile(path):
        raise Stop(f"missing file '{path}'")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Library views

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items()
                if way == direction and use not in ("POWER", "GROUND")]

    @property
    def inputs(self):
        return self.signal_pins("INPUT")

    @property
    def outputs(self):
        return self.signal_pins("OUTPUT")

    @property
    def is_block(self):
        return self.kind.split()[:1] == ["BLOCK"]

    @property
    def is_physical(self):
        return bool(PHYSICAL.match(self.name)) or self.kind in (
            "CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") or self.kind.startswith("ENDCAP")

    @property
    def is_standard(self):
        return self.kind.split()[:1] == ["CORE"] and not self.is_physical

    @property
    def tie_value(self):
        return {"CORE TIEHIGH": 1, "CORE TIELOW": 0}.get(self.kind)

    @property
    def is_clocked(self):
        return bool(SEQUENTIAL.match(self.name)) or any(
            use == "CLOCK" for way, use in self.pins.values())

    def repeater(self):
        """'buffer' or 'inverter' for a one-input cell that may sit in a buffered net"""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        if INVERTER.match(self.name):
            return "inverter"
        if BUFFER.match(self.name):
            return "buffer"
        return None


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    macro = macros[words[1]] = Macro(words[1])
                    pin = None
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1:
                    if words[1] == macro.name:
                        macro = None
                    elif pin and words[1] == pin:
                        pin = None
                elif key == "CLASS" and pin is None:
                    macro.kind = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE" and pin is None and len(words) >= 4:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro.pins[pin] = ["", "SIGNAL"]
                elif pin and key == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif pin and key == "USE":
                    macro.pins[pin][1] = words[1]
    for macro in macros.values():
        if macro.width is None:
            raise Stop(f"macro {macro.name} has no SIZE in the LEFs")
        macro.pins = {name: tuple(value) for name, value in macro.pins.items()}
    if not macros:
        raise Stop("no macros read from the LEFs")
    return macros


# Layout

class Component:
    __slots__ = ("master", "status", "x", "y", "orient")

    def __init__(self, master, status, x, y, orient):
        self.master, self.status, self.x, self.y, self.orient = master, status, x, y, orient


PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                    "SPECIALNETS", "BLOCKAGES", "STYLES", "FILLS", "SLOTS", "SCANCHAINS",
                    "PINPROPERTIES"}


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.site_step = None
        self.components = {}
        self.ports = {}
        self.net_pins = {}
        self.pin_net = {}
        self.declared = {}
        self.read(path)
        self.driver_cache = {}

    def fail(self, text):
        raise Stop(f"unparsed DEF statement in '{self.path}': {text[:100]}")

    def read(self, path):
        section = None
        statement = []
        net = None
        pins = []
        listing = False
        with open_text(path) as f:
            for line in f:
                if section == "NETS":
                    text = line.strip()
                    if net is not None and not listing:
                        if text.endswith(";"):
                            self.add_net(net, pins)
                            net = None
                        continue
                    if not text:
                        continue
                    if net is None:
                        if text.startswith("END NETS"):
                            section = None
                            continue
                        if not text.startswith("- "):
                            self.fail(text)
                        head = text[2:].split(None, 1)
                        net, pins, listing = unescape(head[0]), [], True
                        text = head[1] if len(head) > 1 else ""
                    cut = len(text)
                    for mark in ("+", ";"):
                        at = text.find(mark)
                        if 0 <= at < cut:
                            cut = at
                            listing = False
                    chunk = text[:cut]
                    found = PIN_PAIR.findall(chunk)
                    if PIN_PAIR.sub("", chunk).strip():
                        self.fail(f"- {net} {text}")
                    for inst, pin in found:
                        if inst == "*":
                            self.fail(f"- {net} {text}")
                        pins.append((PORT if inst == PORT else unescape(inst), unescape(pin)))
                    if text.endswith(";"):
                        self.add_net(net, pins)
                        net, listing = None, False
                    continue

                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if section in SKIPPED_SECTIONS:
                    if text.startswith("END " + section):
                        section = None
                    continue
                if section in ("COMPONENTS", "PINS"):
                    if not statement and text.startswith("END " + section):
                        section = None
                        continue
                    statement.append(text)
                    if text.endswith(";"):
                        joined = " ".join(statement)[:-1].strip()
                        statement = []
                        if section == "COMPONENTS":
                            self.add_component(joined)
                        else:
                            self.add_port(joined)
                    continue

                words = text.split()
                key = words[0]
                if key in ("COMPONENTS", "PINS", "NETS") or key in SKIPPED_SECTIONS:
                    section = key
                    if len(words) > 1 and words[1].isdigit():
                        self.declared[key] = int(words[1])
                elif key == "DESIGN" and len(words) > 1:
                    self.design = words[1]
                elif key == "UNITS" and len(words) > 3:
                    self.units = int(float(words[3]))
                elif key == "ROW" and len(words) > 11 and self.site_step is None:
                    if words[6] == "DO" and words[10] == "STEP" and int(words[7]) > 1:
                        self.site_step = int(words[11])

        if section is not None or net is not None or statement:
            raise Stop(f"'{path}' ends inside its {section} section")
        if self.design is None or self.units is None:
            raise Stop(f"'{path}' has no DESIGN or UNITS line")
        counts = {"COMPONENTS": len(self.components), "PINS": len(self.ports),
                  "NETS": len(self.net_pins)}
        for key, count in counts.items():
            if key not in self.declared:
                raise Stop(f"'{path}' has no {key} section")
            if self.declared[key] != count:
                raise Stop(f"'{path}' declares {self.declared[key]} {key} and {count} were read")

    def add_component(self, text):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            self.fail(text)
        placed = PLACEMENT.search(text)
        if placed:
            status, orient = placed.group(1), placed.group(4)
            x, y = int(placed.group(2)), int(placed.group(3))
        elif re.search(r"\+\s*(PLACED|FIXED|COVER)\b", text):
            self.fail(text)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        name = unescape(words[1])
        if name in self.components:
            self.fail(f"second component {name}")
        self.components[name] = Component(words[2], status, x, y, orient)

    def add_port(self, text):
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            self.fail(text)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
        self.ports[unescape(words[1])] = direction.group(1) if direction else "INOUT"

    def add_net(self, net, pins):
        if net in self.net_pins:
            self.fail(f"second net {net}")
        self.net_pins[net] = pins
        for key in pins:
            if key in self.pin_net and key[0] != PORT:
                self.fail(f"pin {key[0]}/{key[1]} on nets {self.pin_net[key]} and {net}")
            self.pin_net[key] = net

    def bind(self, macros):
        unknown = sorted({c.master for c in self.components.values() if c.master not in macros})
        if unknown:
            raise Stop(f"masters not in the LEFs: {' '.join(unknown[:8])}")
        self.macros = macros
        strays = sorted({inst for inst, pin in self.pin_net if inst != PORT and inst not in self.components})
        if strays:
            raise Stop(f"nets of '{self.path}' name {len(strays)} instances that are no components, "
                       f"such as {strays[0]}")

    def macro(self, inst):
        return self.macros[self.components[inst].master]

    def box(self, inst):
        cell = self.components[inst]
        macro = self.macros[cell.master]
        width, height = round(macro.width * self.units), round(macro.height * self.units)
        if cell.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (cell.x, cell.y, cell.x + width, cell.y + height)

    def drivers(self, net):
        found = self.driver_cache.get(net)
        if found is None:
            found = []
            for inst, pin in self.net_pins.get(net, ()):
                if inst == PORT:
                    if self.ports.get(pin) == "INPUT":
                        found.append((inst, pin))
                elif self.macro(inst).pins.get(pin, ("", ""))[0] == "OUTPUT":
                    found.append((inst, pin))
            self.driver_cache[net] = found
        return found

    def loads(self, net):
        result = []
        for inst, pin in self.net_pins.get(net, ()):
            if inst == PORT:
                if self.ports.get(pin) == "OUTPUT":
                    result.append((inst, pin))
            elif self.macro(inst).pins.get(pin, ("", ""))[0] == "INPUT":
                result.append((inst, pin))
        return result

    def source(self, inst, pin):
        """Driver of a pin's net, back through buffers and inverters, and the inversions on the way"""
        net = self.pin_net.get((inst, pin))
        inversions = 0
        for _ in range(256):
            if net is None:
                return None, inversions, "unconnected"
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions, f"net {net} has {len(drivers)} drivers"
            inst, pin = drivers[0]
            if inst == PORT:
                return (inst, pin), inversions, ""
            macro = self.macro(inst)
            kind = macro.repeater()
            if kind is None:
                return (inst, pin), inversions, ""
            inversions += kind == "inverter"
            net = self.pin_net.get((inst, macro.inputs[0]))
        return None, inversions, "buffer loop"

    def sinks(self, inst, pin):
        """Pins that an output pin reaches, forward through buffers and inverters"""
        net = self.pin_net.get((inst, pin))
        if net is None:
            return []
        found, queue, seen = [], [net], {net}
        while queue:
            for load in self.loads(queue.pop()):
                kind = None if load[0] == PORT else self.macro(load[0]).repeater()
                if kind is None:
                    found.append(load)
                    continue
                following = self.pin_net.get((load[0], self.macro(load[0]).outputs[0]))
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append(following)
        return found


# Insertion list

class Spare:
    __slots__ = ("name", "module", "master", "x", "y", "orient", "role", "clock")

    def __init__(self, words):
        self.module, self.name, self.master = words[1], unescape(words[2]), words[3]
        self.x, self.y = int(words[4]), int(words[5])
        self.orient, self.role, self.clock = words[6], words[7], words[8]


class SpareList:
    def __init__(self, path):
        self.path = path
        self.level = self.units = None
        self.mix = None
        self.modules = {}
        self.cells = []
        self.read(path)

    def read(self, path):
        with open_text(path) as f:
            for number, line in enumerate(f, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                where = f"'{path}' line {number}"
                try:
                    self.take(words)
                except (ValueError, IndexError):
                    raise Stop(f"{where} is not understood: {line.strip()[:100]}")
                except Stop as error:
                    raise Stop(f"{where}: {error}")
        undeclared = sorted({spare.module for spare in self.cells} - set(self.modules))
        if undeclared:
            raise Stop(f"'{path}' has cells of module {undeclared[0]} and no module line for it")
        names = collections.Counter(spare.name for spare in self.cells)
        twice = [name for name, count in names.items() if count > 1]
        if twice:
            raise Stop(f"'{path}' lists {twice[0]} more than once")
        if self.level is None or self.units is None or self.mix is None:
            raise Stop(f"'{path}' lacks its level, dbu or mix line")
        if not self.cells:
            raise Stop(f"'{path}' lists no spare cells")

    def take(self, words):
        key = words[0]
        if key == "level" and len(words) == 2:
            self.level = words[1]
        elif key == "dbu" and len(words) == 2:
            self.units = int(words[1])
        elif key == "mix" and len(words) > 1:
            self.mix = collections.Counter(words[1:])
        elif key == "module" and len(words) == 7:
            if words[2] not in KINDS:
                raise Stop(f"module kind {words[2]}")
            if words[1] in self.modules:
                raise Stop(f"second module {words[1]}")
            self.modules[words[1]] = (words[2], tuple(int(v) for v in words[3:7]))
        elif key == "cell" and len(words) == 9:
            spare = Spare(words)
            if spare.role not in ROLES:
                raise Stop(f"role {spare.role}")
            self.cells.append(spare)
        else:
            raise ValueError


# Spares taken by a metal-only ECO: spare, then the instance or net it stands for
def read_used(path):
    used = {}
    with open_text(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2:
                raise Stop(f"'{path}' line {number} is not understood: {line.strip()[:100]}")
            name = unescape(words[0])
            if name in used:
                raise Stop(f"'{path}' lists {name} more than once")
            used[name] = " ".join(words[1:])
    if not used:
        raise Stop(f"'{path}' lists no used spares")
    return used


def label(name, used, which):
    return f"{name} ({which})" if used else name


# Items

def check_list(report, spares, macros, units):
    """The list's own rules: roles against masters, clocks against module kinds, boxes"""
    faults = []
    by_module = collections.defaultdict(list)
    for spare in spares.cells:
        by_module[spare.module].append(spare)
        macro = macros.get(spare.master)
        if macro is None:
            faults.append(f"{spare.name}: master {spare.master} not in the LEFs")
            continue
        if spare.role == "tie" and macro.tie_value is None:
            faults.append(f"{spare.name}: role tie on {spare.master}")
        if spare.role == "logic" and (macro.is_clocked or macro.tie_value is not None):
            faults.append(f"{spare.name}: role logic on {spare.master}")
        if spare.role == "enable" and macro.repeater() != "inverter":
            faults.append(f"{spare.name}: role enable on {spare.master}")
        if spare.role in ("gate", "flop"):
            pins = GATE_PINS if spare.role == "gate" else FLOP_PINS
            if not all(pin in macro.pins for pin in pins):
                faults.append(f"{spare.name}: role {spare.role} on {spare.master}")
            kind_clock = KINDS[spares.modules[spare.module][0]]
            if spare.clock != kind_clock:
                faults.append(f"{spare.name}: clock {spare.clock} in module {spare.module} "
                              f"of kind {spares.modules[spare.module][0]}")
        elif spare.clock != "-":
            faults.append(f"{spare.name}: clock {spare.clock} on role {spare.role}")
    for master in spares.mix:
        if master not in macros:
            faults.append(f"mix master {master} not in the LEFs")
    for name, (kind, (x0, y0, x1, y1)) in spares.modules.items():
        cells = by_module.get(name, [])
        if not cells:
            faults.append(f"module {name} lists no cells")
            continue
        roles = collections.Counter(spare.role for spare in cells)
        if kind == "logic" and (roles["gate"] or roles["flop"] or roles["enable"]):
            faults.append(f"module {name} of kind logic holds clocked cells")
        if roles["flop"] and not roles["gate"]:
            faults.append(f"module {name} has flops and no gate")
        for spare in cells:
            macro = macros.get(spare.master)
            if macro is None:
                continue
            width, height = round(macro.width * units), round(macro.height * units)
            if spare.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if spare.x < x0 or spare.y < y0 or spare.x + width > x1 or spare.y + height > y1:
                faults.append(f"{spare.name} lies outside the box of module {name}")
    report.item("list", not faults, f"{len(spares.cells)} cells", "roles, clocks and boxes agree",
                faults)
    return by_module


def check_present(report, spares, layout):
    faults = []
    for spare in spares.cells:
        cell = layout.components.get(spare.name)
        if cell is None:
            faults.append(f"{spare.name}: not in the DEF")
        elif cell.master != spare.master:
            faults.append(f"{spare.name}: {cell.master} in the DEF, {spare.master} listed")
    count = len(spares.cells)
    report.item("present", not faults, f"{count - len(faults)} of {count}",
                "every listed cell, listed master", faults)
    return {s.name for s in spares.cells if s.name in layout.components}


def check_used(report, spares, used):
    listed = {s.name: s for s in spares.cells}
    faults = []
    for name in used:
        spare = listed.get(name)
        if spare is None:
            faults.append(f"{name}: not in the spare list")
        elif spare.role not in ("logic", "flop", "gate"):
            faults.append(f"{name}: role {spare.role} cannot stand for design logic")
    report.item("used", not faults, f"{len(used)} of {len(spares.cells)}",
                "listed spares, roles logic, flop or gate", faults)
    report.detail([f"{name:<20} {listed[name].master:<22} {listed[name].module:<10} {used[name]}"
                   for name in used if name in listed], shown=len(used))


def check_unmoved(report, spares, layout, present, start=None):
    faults = []
    for spare in spares.cells:
        if spare.name not in present:
            faults.append(f"{spare.name}: not in the DEF")
            continue
        cell = layout.components[spare.name]
        listed = (spare.x, spare.y, spare.orient)
        if (cell.x, cell.y, cell.orient) != listed or cell.status != "FIXED":
            faults.append(f"{spare.name}: {cell.status} ( {cell.x} {cell.y} ) {cell.orient}, "
                          f"listed FIXED ( {spare.x} {spare.y} ) {spare.orient}")
            continue
        before = start.components.get(spare.name) if start else None
        if start and (before is None or (before.x, before.y, before.orient, before.status) !=
                      (cell.x, cell.y, cell.orient, cell.status)):
            faults.append(f"{spare.name}: not at its place in the start DEF {start.path}")
    count = len(spares.cells)
    limit = "FIXED at the listed origin" + (", as in the start DEF" if start else "")
    report.item("unmoved", not faults, f"{count - len(faults)} of {count}", limit, faults)


def tie_cells(layout, cells, present):
    """Tie outputs of a module: (instance, pin) -> tie value"""
    ties = {}
    for spare in cells:
        if spare.role == "tie" and spare.name in present:
            macro = layout.macro(spare.name)
            if macro.tie_value is not None and macro.outputs:
                ties[(spare.name, macro.outputs[0])] = macro.tie_value
    return ties


def tied_to(layout, inst, pin, ties, value=None):
    """Why a pin is not tied by its module's own tie cell, or '' when it is"""
    net = layout.pin_net.get((inst, pin))
    if net is None:
        return "unconnected"
    drivers = layout.drivers(net)
    if len(drivers) != 1:
        return f"net {net} has {len(drivers)} drivers"
    if drivers[0] not in ties:
        return f"net {net} driven by {pin_name(drivers[0])}, no tie of the module"
    if value is not None and ties[drivers[0]] != value:
        return f"net {net} tied {'high' if ties[drivers[0]] else 'low'}"
    return ""


def check_tied(report, spares, layout, present, by_module, used=()):
    pins = 0
    faults = []
    released = []
    spare_names = {s.name: s for s in spares.cells}
    for module, cells in by_module.items():
        ties = tie_cells(layout, cells, present)
        for spare in cells:
            if spare.name not in present or spare.name in used:
                continue
            macro = layout.macro(spare.name)
            if spare.role == "tie":
                pins += 1
                if macro.tie_value is None:
                    faults.append(f"{spare.name}: {macro.name} is no tie cell")
                    continue
                for load in layout.sinks(spare.name, macro.outputs[0]):
                    owner = spare_names.get(load[0])
                    if owner is None or owner.module != module:
                        faults.append(f"{spare.name}: ties {pin_name(load)} outside its module")
                        break
            elif spare.role == "logic":
                for pin in macro.inputs:
                    pins += 1
                    why = tied_to(layout, spare.name, pin, ties)
                    if why:
                        faults.append(f"{spare.name}/{pin}: {why}")
                for pin in macro.outputs:
                    pins += 1
                    net = layout.pin_net.get((spare.name, pin))
                    if net is not None and len(layout.net_pins[net]) > 1:
                        faults.append(f"{spare.name}/{pin}: drives net {net} with "
                                      f"{len(layout.net_pins[net]) - 1} other pins")
            elif spare.role == "flop":
                pins += 1
                why = tied_to(layout, spare.name, "D", ties, value=0)
                if why:
                    faults.append(f"{spare.name}/D: {why}")
            elif spare.role == "gate":
                # The enable is the Q (QN through the module's inverter) of a flop of the module
                # whose D is tied low, so the gate shuts itself within one cycle.
                pins += 1
                source, inversions, why = layout.source(spare.name, "ENA")
                owner = spare_names.get(source[0]) if source else None
                path_net = layout.pin_net.get((spare.name, "ENA"))
                inverter = layout.drivers(path_net)[0][0] if path_net is not None and layout.drivers(path_net) else None
                if source is None:
                    faults.append(f"{spare.name}/ENA: {why}")
                elif owner is None or owner.module != module or owner.role != "flop" or source[1] != "QN":
                    faults.append(f"{spare.name}/ENA: driven by {pin_name(source)}, not a flop of its module")
                elif inversions != 1 or spare_names.get(inverter) is None or spare_names[inverter].role != "enable":
                    faults.append(f"{spare.name}/ENA: not the module's enable inverter on its flop's QN")
                elif tied_to(layout, owner.name, "D", ties, value=0):
                    faults.append(f"{spare.name}/ENA: its flop {owner.name} has D not tied low")
            elif spare.role == "enable":
                pins += 1
                gates = {s.name for s in cells if s.role == "gate"}
                loads = layout.loads(layout.pin_net.get((spare.name, macro.outputs[0])))
                # The patch moves a used gate's enable onto its own logic and leaves this inverter
                # without a load.
                taken = sorted(gates & set(used))
                if taken and not loads:
                    released.append((spare.name, f"drives nothing, its module's gate {taken[0]} is used"))
                elif not loads or any(load[0] not in gates or load[1] != "ENA" for load in loads):
                    faults.append(f"{spare.name}: drives more than its module's gate enable")
    report.item(label("tied", used, "unused spares"), not faults and pins > 0,
                f"{pins - len(faults)} of {pins} pins", "inputs on own ties, outputs free", faults)
    for name, remark in released:
        report.note("released enable", name, remark)


def scan_enabled(layout, inst):
    # Timing repair buffers scan_en with inverter pairs as well as buffers (the tile has both),
    # so an even number of inverters on the way is accepted.
    source, inversions, why = layout.source(inst, "SE")
    if source is None:
        return why
    if source != (PORT, "scan_en"):
        return f"driven by {pin_name(source)}, not port scan_en"
    if inversions % 2:
        return f"scan_en inverted ({inversions} inverters on the way)"
    return ""


# At the top a chain link may also start or end at a tile's own scan port.
def is_chain_source(layout, source):
    inst, pin = source
    if inst == PORT:
        return bool(SCAN_IN.match(pin))
    macro = layout.macro(inst)
    if macro.is_block:
        return bool(SCAN_OUT.match(pin))
    return bool(SCAN_FLOP.match(macro.name)) and pin == "QN"


def is_chain_sink(layout, sink):
    inst, pin = sink
    if inst == PORT:
        return bool(SCAN_OUT.match(pin))
    macro = layout.macro(inst)
    if macro.is_block:
        return bool(SCAN_IN.match(pin))
    return bool(SCAN_FLOP.match(macro.name)) and pin == "SI"


def check_stitched(report, spares, layout, present, used=()):
    pins = 0
    faults = []
    unused = {s.name for s in spares.cells if s.name not in used}
    for spare in spares.cells:
        if spare.name not in present or spare.role not in ("gate", "flop"):
            continue
        pins += 1
        why = scan_enabled(layout, spare.name)
        if why:
            faults.append(f"{spare.name}/SE: {why}")
        if spare.role != "flop":
            continue
        pins += 2
        source, _, why = layout.source(spare.name, "SI")
        if source is None:
            faults.append(f"{spare.name}/SI: {why}")
        elif source == (spare.name, "QN") or not is_chain_source(layout, source):
            faults.append(f"{spare.name}/SI: driven by {pin_name(source)}")
        sinks = layout.sinks(spare.name, "QN")
        if spare.name in used:
            chain = [s for s in sinks if is_chain_sink(layout, s) and s != (spare.name, "SI")]
            strays = [s for s in sinks if s not in chain and s[0] in unused]
            if not chain:
                faults.append(f"{spare.name}/QN: reaches no scan input")
            elif strays:
                faults.append(f"{spare.name}/QN: reaches the unused spare pin {pin_name(strays[0])}")
            continue
        # A spare's QN must reach scan inputs only, so that no functional logic hangs on a spare.
        own_gates = {s.name for s in spares.cells if s.module == spare.module and s.role == "gate"}
        others = [s for s in sinks if not (is_chain_sink(layout, s) or (s[0] in own_gates and s[1] == "ENA"))
                  or s == (spare.name, "SI")]
        if not sinks:
            faults.append(f"{spare.name}/QN: reaches no scan input")
        elif others:
            faults.append(f"{spare.name}/QN: reaches {pin_name(others[0])}")
    if pins == 0:
        report.note("stitched", "0 pins", "no spare flops or gates")
        return
    report.item("stitched", not faults, f"{pins - len(faults)} of {pins} pins",
                "scan_en, chain in and out", faults)


def check_clocked(report, spares, layout, present, by_module):
    pins = 0
    faults = []
    for module, cells in by_module.items():
        gates = {s.name for s in cells if s.role == "gate" and s.name in present}
        flops = {s.name for s in cells if s.role == "flop" and s.name in present}
        for spare in cells:
            if spare.name not in present:
                continue
            if spare.role == "gate":
                pins += 2
                source, _, why = layout.source(spare.name, "CLK")
                if source is None:
                    faults.append(f"{spare.name}/CLK: {why}")
                elif source != (PORT, spare.clock):
                    faults.append(f"{spare.name}/CLK: clock from {pin_name(source)}, not port {spare.clock}")
                sinks = layout.sinks(spare.name, "GCLK")
                strays = [s for s in sinks if s[0] not in flops or s[1] != "CLK"]
                if not sinks:
                    faults.append(f"{spare.name}/GCLK: clocks nothing")
                elif strays:
                    faults.append(f"{spare.name}/GCLK: clocks {pin_name(strays[0])}, "
                                  "not a flop of its module")
            elif spare.role == "flop":
                pins += 1
                source, _, why = layout.source(spare.name, "CLK")
                if source is None:
                    faults.append(f"{spare.name}/CLK: {why}")
                elif source[0] not in gates or source[1] != "GCLK":
                    faults.append(f"{spare.name}/CLK: clock from {pin_name(source)}, not its module's gate")
    if pins == 0:
        report.note("clocked", "0 pins", "no spare flops or gates")
        return
    report.item("clocked", not faults, f"{pins - len(faults)} of {pins} pins",
                "own clock port, own gate", faults)


def check_connected(report, spares, layout, present, used, start=None):
    spare_names = {s.name: s for s in spares.cells}
    pins = 0
    faults = []
    constants = []
    for spare in spares.cells:
        if spare.name not in used or spare.name not in present:
            continue
        macro = layout.macro(spare.name)
        inputs = {"logic": macro.inputs, "flop": ["D"], "gate": ["ENA"]}[spare.role]

        # Inputs from design nets
        design = 0
        for pin in inputs:
            pins += 1
            net = layout.pin_net.get((spare.name, pin))
            drivers = layout.drivers(net) if net is not None else []
            if net is None or len(drivers) != 1:
                faults.append(f"{spare.name}/{pin}: " + ("unconnected" if net is None else
                              f"net {net} has {len(drivers)} drivers"))
                continue
            driver = drivers[0]
            owner = spare_names.get(driver[0])
            value = None if driver[0] == PORT else layout.macro(driver[0]).tie_value
            if value is not None:
                if owner is None or owner.role != "tie" or owner.module != spare.module:
                    faults.append(f"{spare.name}/{pin}: on tie {driver[0]}, not one of module {spare.module}")
                elif start is not None and start.pin_net.get((spare.name, pin)) == net:
                    faults.append(f"{spare.name}/{pin}: still on {net} as inserted")
                else:
                    constants.append(f"{spare.name}/{pin} {'high' if value else 'low'} from {driver[0]}")
                continue
            if owner is not None and owner.name not in used:
                faults.append(f"{spare.name}/{pin}: driven by the unused spare {pin_name(driver)}")
                continue
            design += 1
        if inputs and design == 0:
            faults.append(f"{spare.name}: no input on a design net, the cell is still tied off")

        # Output loads
        pins += 1
        if spare.role == "logic":
            output = macro.outputs[0]
            net = layout.pin_net.get((spare.name, output))
            loads = layout.loads(net) if net is not None else []
            strays = [load for load in loads if load[0] in spare_names and load[0] not in used]
            if not loads:
                faults.append(f"{spare.name}/{output}: drives nothing")
            elif strays:
                faults.append(f"{spare.name}/{output}: drives the unused spare pin {pin_name(strays[0])}")
        elif spare.role == "flop":
            loads = [s for s in layout.sinks(spare.name, "QN") if not is_chain_sink(layout, s)]
            if not loads:
                faults.append(f"{spare.name}/QN: reaches only scan inputs")
            source, _, _ = layout.source(spare.name, "CLK")
            if source is not None and source[0] not in used:
                faults.append(f"{spare.name}/CLK: its gate {source[0]} is not used, so its enable stays off")
        else:
            clocked = [s for s in layout.sinks(spare.name, "GCLK") if s[0] in used]
            if not clocked:
                faults.append(f"{spare.name}/GCLK: clocks no used flop")

    report.item(label("connected", used, "used spares"), not faults and pins > 0,
                f"{pins - len(faults)} of {pins} pins",
                "design nets in, outputs loaded, own ties only as patched", faults)
    for line in constants:
        report.note("constant input", line, "own module's tie" +
                    (", changed from the start DEF" if start is not None else ""))


def check_count(report, spares, layout, args, used=()):
    standard = sum(1 for cell in layout.components.values() if layout.macros[cell.master].is_standard)
    count = len(spares.cells) - len(used)
    share = 100.0 * count / standard if standard else 0.0
    if used:
        report.note("spare cells", str(len(spares.cells)),
                    f"of {standard} standard cells, {len(used)} used, {count} unused")
    else:
        report.note("spare cells", str(count), f"of {standard} standard cells")
    figure = f"{share:.2f} %"
    if args.share_min is None and args.share_max is None:
        report.note(label("share", used, "unused spares"), figure, "no limit given")
    else:
        low = args.share_min if args.share_min is not None else 0.0
        high = args.share_max if args.share_max is not None else 100.0
        limit = f"{low:g} to {high:g} %"
        report.item(label("share", used, "unused spares"), standard > 0 and low <= share <= high,
                    figure, limit)
    masters = collections.Counter(spare.master for spare in spares.cells)
    taken = collections.Counter(spare.master for spare in spares.cells if spare.name in used)
    report.note("cells by master", f"{len(masters)} masters")
    report.detail([f"{master:<28} {masters[master]}" + (f", {taken[master]} used" if taken[master] else "")
                   for master in sorted(masters)], shown=len(masters))

    by_clock = collections.defaultdict(collections.Counter)
    for spare in spares.cells:
        if spare.role in ("gate", "flop"):
            by_clock[spare.clock][spare.role] += 1
            if spare.name in used:
                by_clock[spare.clock]["used " + spare.role] += 1
    if by_clock:
        for clock in sorted(by_clock):
            counts = by_clock[clock]
            taken = ""
            if counts["used gate"] or counts["used flop"]:
                taken = (f"used: {counts['used gate']} of the gates, "
                         f"{counts['used flop']} of the flops")
            report.note(f"clocked spares on {clock}", f"{counts['gate']} gates, {counts['flop']} flops", taken)
    else:
        report.note("clocked spares", "none")


def complete_modules(report, spares, layout, present, by_module, args, used=()):
    complete = {}
    short = []
    for module, cells in by_module.items():
        held = collections.Counter(s.master for s in cells if s.name in present and s.name not in used
                                   and layout.components[s.name].master == s.master)
        missing = spares.mix - held
        if missing:
            if spares.modules[module][0] == "logic" or any(s.name in used for s in cells):
                short.append(f"{module}: lacks " + " ".join(f"{m} x{n}" for m, n in sorted(missing.items())))
            continue
        boxes = [layout.box(s.name) for s in cells
                 if s.name in present and layout.components[s.name].x is not None]
        if not boxes:
            continue
        complete[module] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                            max(b[2] for b in boxes), max(b[3] for b in boxes))
    kinds = collections.Counter(kind for kind, box in spares.modules.values())
    spread = ", ".join(f"{kinds[k]} {k}" for k in sorted(kinds))
    name = label("modules", used, "unused spares")
    if args.min_modules is None:
        report.note(name, f"{len(complete)} of {len(spares.modules)} complete", spread)
        if short:
            report.detail(short)
    else:
        report.item(name, len(complete) >= args.min_modules,
                    f"{len(complete)} of {len(spares.modules)} complete", f"at least {args.min_modules}",
                    short)
    return complete


def check_coverage(report, spares, layout, complete, args, used=()):
    item = label("coverage", used, "unused spares")
    spare_names = {s.name for s in spares.cells}
    units = layout.units
    names, xs, ys = [], [], []
    unplaced = []
    for name, cell in layout.components.items():
        if name in spare_names or not layout.macros[cell.master].is_standard:
            continue
        if cell.x is None:
            unplaced.append(name)
            continue
        x0, y0, x1, y1 = layout.box(name)
        names.append(name)
        xs.append((x0 + x1) / 2)
        ys.append((y0 + y1) / 2)
    limit = f"at most {args.coverage_max:g} um" if args.coverage_max is not None else ""
    if unplaced or not complete or not names:
        why = (f"{len(unplaced)} cells unplaced" if unplaced else
               "no complete module" if not complete else "no standard cells")
        if args.coverage_max is None:
            report.note(item, "not measured", why)
        else:
            report.item(item, False, "not measured", limit, [why] + unplaced[:SHOWN])
        return

    best = [float("inf")] * len(names)
    nearest = [None] * len(names)
    for module, (x0, y0, x1, y1) in complete.items():
        for i, (x, y) in enumerate(zip(xs, ys)):
            distance = max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)
            if distance < best[i]:
                best[i] = distance
                nearest[i] = module
    worst = max(range(len(names)), key=best.__getitem__)
    figure = f"{best[worst] / units:.1f} um"
    where = (f"{names[worst]} ({layout.components[names[worst]].master}) at "
             f"({xs[worst] / units:.2f}, {ys[worst] / units:.2f}) um, nearest module {nearest[worst]}")
    if args.coverage_max is None:
        report.note(item, figure, "no limit given")
    else:
        report.item(item, best[worst] <= args.coverage_max * units, figure, limit)
    report.note("worst covered cell", where)


def channels(layout):
    blocks = [layout.box(name) for name, cell in layout.components.items()
              if layout.macros[cell.master].is_block and cell.x is not None]
    found = []
    for west in blocks:
        neighbours = [east for east in blocks if east[0] >= west[2]
                      and min(west[3], east[3]) > max(west[1], east[1])]
        if not neighbours:
            continue
        east = min(neighbours, key=lambda box: box[0])
        if east[0] > west[2]:
            found.append((west[2], max(west[1], east[1]), east[0], min(west[3], east[3])))
    return blocks, found


def check_channels(report, spares, layout, present):
    blocks, gaps = channels(layout)
    if not blocks:
        report.item("channels", False, "no blocks", "no spare in a channel",
                    ["the DEF holds no block, so no channel was found"])
        return
    faults = []
    used = set()
    units = layout.units
    for spare in spares.cells:
        if spare.name not in present or layout.components[spare.name].x is None:
            continue
        x0, y0, x1, y1 = layout.box(spare.name)
        for gap in gaps:
            if x0 < gap[2] and x1 > gap[0] and y0 < gap[3] and y1 > gap[1]:
                used.add(gap)
                faults.append(f"{spare.name} in the channel x {gap[0] / units:.3f} to "
                              f"{gap[2] / units:.3f} um, y {gap[1] / units:.3f} to {gap[3] / units:.3f} um")
                break
    report.item("channels", not faults, f"{len(used)} of {len(gaps)} used", "no spare in a channel", faults)


def check_unclocked(report, spares, layout, present, macros):
    faults = []
    for spare in spares.cells:
        masters = {spare.master}
        if spare.name in present:
            masters.add(layout.components[spare.name].master)
        clocked = [m for m in sorted(masters) if m in macros and macros[m].is_clocked]
        if spare.role in ("gate", "flop") or clocked:
            faults.append(f"{spare.name}: role {spare.role}, {' '.join(sorted(masters))}")
    report.item("unclocked", not faults, f"{len(faults)} clocked", "no flop or clock gate", faults)


def report_chains(report, path):
    lengths = []
    with open_text(path) as f:
        for line in f:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or not words[1].isdigit():
                raise Stop(f"unparsed line in '{path}': {line.strip()[:80]}")
            lengths.append((words[0], int(words[1])))
    if not lengths:
        raise Stop(f"'{path}' lists no chains")
    report.note("chains", f"{len(lengths)} chains, {sum(n for _, n in lengths)} flops",
                " ".join(f"{chain}:{n}" for chain, n in lengths))


# Outputs

def write_handoff(path, spares, layout, used=None, used_path=None):
    units = layout.units
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        out.write(f"# Spare cells of {spares.level}, generated by scripts/check_spares.py from the\n")
        out.write(f"# insertion list {spares.path} and the final DEF {layout.path}.\n")
        out.write("# Placement origins in um, clock - where the cell has none.\n")
        if used is None:
            out.write("instance,cell,x_um,y_um,orient,module,role,clock\n")
        else:
            out.write(f"# Spares used by the ECO from {used_path}, with the instance or net each stands for.\n")
            out.write("instance,cell,x_um,y_um,orient,module,role,clock,state,stands_for\n")
        for spare in spares.cells:
            cell = layout.components[spare.name]
            row = (f"{spare.name},{cell.master},{cell.x / units:.3f},{cell.y / units:.3f},"
                   f"{cell.orient},{spare.module},{spare.role},{spare.clock}")
            if used is not None:
                stands = used.get(spare.name, "-")
                if "," in stands or '"' in stands:
                    stands = '"' + stands.replace('"', '""') + '"'
                row += f",{'used' if spare.name in used else 'unused'},{stands}"
            out.write(row + "\n")


def write_fault(path, spares, layout):
    """A copy of the DEF with the first listed spare one site off and one logic input cut"""
    moved = spares.cells[0]
    cut = None
    for spare in spares.cells:
        if spare.role != "logic" or spare.name not in layout.components:
            continue
        for pin in layout.macro(spare.name).inputs:
            if (spare.name, pin) in layout.pin_net:
                cut = (spare.name, pin)
                break
        if cut:
            break
    if moved.name not in layout.components or cut is None or not layout.site_step:
        raise Stop("no listed spare to move or no tied logic input to cut")

    def pattern(name):
        return "".join("\\\\?" + re.escape(c) for c in name)

    component = re.compile(r"^(\s*-\s+" + pattern(moved.name) + r"\s.*\(\s*)(-?\d+)(\s)")
    pin = re.compile(r"\(\s*" + pattern(cut[0]) + r"\s+" + re.escape(cut[1]) + r"\s*\)\s?")
    section = None
    edits = 0
    with open_text(layout.path) as source, open(path, "w") as out:
        for line in source:
            words = line.split(None, 1)
            if words and words[0] in ("COMPONENTS", "NETS", "END"):
                section = None if words[0] == "END" else words[0]
            if section == "COMPONENTS" and component.match(line):
                match = component.match(line)
                line = f"{match.group(1)}{int(match.group(2)) + layout.site_step}{match.group(3)}" + \
                    line[match.end():]
                edits += 1
            elif section == "NETS" and pin.search(line):
                line = pin.sub("", line, count=1)
                edits += 1
            out.write(line)
    if edits != 2:
        raise Stop(f"the fault copy took {edits} edits, 2 expected")
    print(f"moved {moved.name} by {layout.site_step} dbu in x, cut {cut[0]}/{cut[1]} from its net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design name that the list and DEF must carry")
    parser.add_argument("--list", dest="list_file", required=True, help="insertion list (spares.txt)")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="tech, cell and block LEFs")
    parser.add_argument("--share-min", type=float, help="percent of the standard cells")
    parser.add_argument("--share-max", type=float, help="percent of the standard cells")
    parser.add_argument("--min-modules", type=int, help="complete modules at least")
    parser.add_argument("--coverage-max", type=float, help="um, Manhattan, cell centre to module box")
    parser.add_argument("--no-channels", action="store_true", help="no spare between neighbouring blocks")
    parser.add_argument("--no-clocked", action="store_true", help="no spare flop or clock gate")
    parser.add_argument("--chains", help="chain lengths to print")
    parser.add_argument("--handoff", help="CSV of the spares, written when the check passes")
    parser.add_argument("--fault-def", help="write a DEF copy with one spare moved and one tie cut, and stop")
    parser.add_argument("--used", help="spares that a metal-only ECO took: spare, what it stands for")
    parser.add_argument("--start", help="DEF the ECO started from, for places and inputs left as inserted")
    args = parser.parse_args()
    if args.start and not args.used:
        parser.error("--start goes with --used")

    report = Report(args.level)
    try:
        if not args.lef:
            raise Stop("no LEF given")
        spares = SpareList(args.list_file)
        macros = read_lefs(args.lef)
        layout = Layout(args.def_file)
        layout.bind(macros)
        if spares.level != args.level or layout.design != args.level:
            raise Stop(f"level {args.level}, list for {spares.level}, DEF of {layout.design}")
        if spares.units != layout.units:
            raise Stop(f"list in {spares.units} dbu per um, DEF in {layout.units}")
        used = read_used(args.used) if args.used else {}
        start = Layout(args.start) if args.start else None
        if start is not None and (start.design != layout.design or start.units != layout.units):
            raise Stop(f"start DEF of {start.design} in {start.units} dbu, ECO DEF of {layout.design}")
        if args.fault_def:
            write_fault(args.fault_def, spares, layout)
            return

        by_module = check_list(report, spares, macros, layout.units)
        present = check_present(report, spares, layout)
        if used:
            check_used(report, spares, used)
        check_unmoved(report, spares, layout, present, start)
        check_tied(report, spares, layout, present, by_module, used)
        if used:
            check_connected(report, spares, layout, present, used, start)
        check_stitched(report, spares, layout, present, used)
        check_clocked(report, spares, layout, present, by_module)
        check_count(report, spares, layout, args, used)
        complete = complete_modules(report, spares, layout, present, by_module, args, used)
        check_coverage(report, spares, layout, complete, args, used)
        if args.no_channels:
            check_channels(report, spares, layout, present)
        if args.no_clocked:
            check_unclocked(report, spares, layout, present, macros)
        if args.chains:
            report_chains(report, args.chains)
    except Stop as error:
        print(f"FAIL  {'inputs':<34} {error}")
        report.items += 1
        report.failures += 1
        if args.fault_def:
            sys.exit(1)

    # A failing layout must not leave an older list behind for the hand-off.
    if args.handoff:
        if report.failures == 0:
            write_handoff(args.handoff, spares, layout, used or None, args.used)
            report.note("hand-off list", args.handoff)
        elif os.path.exists(args.handoff):
            os.remove(args.handoff)
    report.finish()


if __name__ == "__main__":
    main()
