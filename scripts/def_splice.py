#!/usr/bin/env python3
"""Put the wiring of some nets from one DEF into another.

usage: def_splice.py BASE.def ROUTED.def NETS.txt OUT.def [--drc REPORT]

Each net named in NETS.txt must stand unrouted in BASE's NETS section and, if it joins two pins
or more, routed in ROUTED's (where the held nets are special). Its whole statement is taken from ROUTED; every other line of
BASE is copied unchanged. With --drc, the router's report of the routing session must name no
violation on a spliced net; those on other nets (fixed shapes) are counted and listed by type.
"""

import sys


def net_statements(path):
    """Net name -> its statement's lines, from the NETS section."""
    statements = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.lstrip().startswith("- ") and current is None:
            current = [line]
        elif current is not None:
            current.append(line)
        if current is not None and line.rstrip().endswith(";"):
            name = current[0].split()[1]
            statements[name] = current
            current = None
    return statements


def drc_check(report, names):
    """Violations of the router's report that touch the spliced nets, and the rest by type."""
    import re
    from collections import Counter
    text = open(report).read()
    ours, rest = 0, Counter()
    for block in re.split(r"\n(?=violation type)", text):
        kind = re.search(r"violation type: (.*)", block)
        if not kind:
            continue
        sources = set(re.findall(r"net:(\S+)", block))
        if sources & names:
            ours += 1
            print("def_splice: router violation on a routed net:", " ".join(block.split())[:200])
        else:
            rest[kind.group(1)] += 1
    for kind, count in sorted(rest.items()):
        print(f"def_splice: {count} router reports of {kind} on fixed shapes only")
    return ours


def main():
    drc = None
    arguments = sys.argv[1:]
    if "--drc" in arguments:
        index = arguments.index("--drc")
        drc = arguments[index + 1]
        del arguments[index:index + 2]
    base, routed, names_file, out = arguments[:4]
    names = [name for name in open(names_file).read().split() if name]
    if not names:
        raise SystemExit("def_splice: no nets named")
    routed_nets = net_statements(routed)
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]")
        found = routed_nets.get(name) or routed_nets.get(key)
        if found is None:
            raise SystemExit(f"def_splice: {name} is not a net of {routed}")
        pins = "".join(found).split("+")[0].count("(")
        if pins > 1 and not any("ROUTED" in line for line in found):
            raise SystemExit(f"def_splice: {name} is not routed in {routed}")
    replaced = 0
    inside = False
    skipping = None
    with open(out, "w") as output:
        for line in open(base):
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and skipping is None and line.lstrip().startswith("- "):
                name = line.split()[1]
                plain = name.replace("\\[", "[").replace("\\]", "]")
                if plain in names:
                    if any("ROUTED" in l for l in [line]):
                        raise SystemExit(f"def_splice: {plain} is routed in {base}")
                    skipping = plain
                    output.writelines(routed_nets.get(plain) or routed_nets.get(name))
                    replaced += 1
            if skipping is not None:
                if "ROUTED" in line:
                    raise SystemExit(f"def_splice: {skipping} is routed in {base}")
                if line.rstrip().endswith(";"):
                    skipping = None
                continue
            output.write(line)
    if replaced != len(names):
        raise SystemExit(f"def_splice: {replaced} of {len(names)} nets found in {base}")
    print(f"def_splice: wiring of {replaced} nets taken from {routed}")
    if drc is not None and drc_check(drc, set(names)):
        raise SystemExit("def_splice: the routed nets have router violations")


if __name__ == "__main__":
    main()
