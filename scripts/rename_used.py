#!/usr/bin/env python3
"""Equivalence copy of a netlist with each used spare register under its RTL register's name.

usage: rename_used.py NETLIST USED.txt SYNTH.v OUT

USED.txt holds lines 'SPARE_INSTANCE RTL_NAME' (scripts/eco_spares.py). A spare that stands for a
register or clock gate of the RTL takes the instance name that synthesis gave that register in
SYNTH.v, so that the proof pairs the two by name. Lines for patch gates (nets, not registers)
are left alone. Every renamed spare must be found exactly once.
"""

import re
import sys


def main():
    netlist, used_file, synth_file, out = sys.argv[1:5]
    synth = open(synth_file).read()
    names = re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", synth, re.M)
    by_rtl = {}
    for name in names:
        plain = name.lstrip("\\")
        by_rtl.setdefault(re.sub(r"\$_[A-Z0-9_]+_$", "", plain), []).append(plain)
    text = open(netlist).read()
    renamed = 0
    for line in open(used_file):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        spare, rtl_name = fields
        targets = by_rtl.get(rtl_name, [])
        if not targets:
            continue
        if len(targets) != 1:
            raise SystemExit(f"rename_used: {rtl_name} is {len(targets)} instances in {synth_file}")
        pattern = re.compile(r"^(\s*\w+\s+)%s(\s*\()" % re.escape(spare), re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + targets[0] + " " + match.group(2), text)
        if count != 1:
            raise SystemExit(f"rename_used: {spare} found {count} times in {netlist}")
        print(f"rename_used: {spare} -> {targets[0]}")
        renamed += 1
    if renamed == 0:
        raise SystemExit("rename_used: no used spare stands for a register")
    open(out, "w").write(text)


if __name__ == "__main__":
    main()
