#!/usr/bin/env python3
"""Spare flops and spare clock gates named one by one in an equivalence run against the RTL."""

import argparse
import json
import re
import sys

REGISTER_ROLES = ("flop", "gate")
OTHER_ROLES = ("logic", "tie", "enable")
OPEN_LIST = re.compile(r"storage cells of ([AB]) with no partner, in no map or inv line: (.*)$")
GROUP = re.compile(r"^(.*?)(\d+)(\]?) \.\. (.*?)(\d+)(\]?) \((\d+) bits\)$")


def read_spares(path):
    level = None
    cells = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "level":
            level = fields[1]
        if fields[0] == "cell" and len(fields) >= 9:
            cells.append({"module": fields[1], "name": fields[2], "master": fields[3],
                          "role": fields[7], "clock": fields[8]})
    return level, cells


def read_used(path):
    used = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] in used:
            raise ValueError("%s line %d: want one line 'SPARE_INSTANCE RTL_NAME' for each spare" % (path, number))
        used[fields[0]] = fields[1]
    return used


# eqcheck prints a run of names that differ only in one number as its two ends and a count
def expand(item, absent=frozenset()):
    match = GROUP.match(item)
    if not match:
        if " .. " in item or item == "...":
            return None
        return [item]
    head, first, close, tail_head, last, tail_close, count = match.groups()
    if head != tail_head or close != tail_close:
        return None
    first, last, count = int(first), int(last), int(count)
    step = 1 if last >= first else -1
    names = ["%s%d%s" % (head, index, close) for index in range(first, last + step, step)]
    # A run with a gap: only names known to be absent from the netlist may make it up
    if len(names) != count:
        names = [name for name in names if name not in absent]
        if len(names) != count:
            return None
    return names


def read_open(path, absent=frozenset()):
    unpaired = {"A": set(), "B": set()}
    status = None
    lists = 0
    problems = []
    for line in open(path):
        line = line.strip()
        if line.startswith("exit "):
            word = line.split()[1]
            # equiv_open.py ends a run at the summary line that follows the list
            status = word if word == "stopped" else int(word)
        match = OPEN_LIST.search(line)
        if not match:
            continue
        lists += 1
        for item in match.group(2).split(", "):
            names = expand(item.strip(), absent)
            if names is None:
                problems.append("list item '%s' not read" % item.strip())
            else:
                unpaired[match.group(1)].update(names)
    if status is None:
        problems.append("no exit line")
    elif status not in (0, 1, 2, "stopped"):
        problems.append("eqcheck open ended with exit %s" % status)
    return unpaired, lists, problems


# Reference cell (as eqcheck names it) of an RTL register or clock gate
def reference_cell(reference_text, rtl_name):
    escaped = re.escape(rtl_name)
    gate = re.search(r"^\s*\w+\s+\\%s\s+\(" % escaped, reference_text, re.M)
    if gate:
        return rtl_name
    bit = re.match(r"^(.*)\[(\d+)\]$", rtl_name)
    word, index = (bit.group(1), int(bit.group(2))) if bit else (rtl_name, 0)
    for match in re.finditer(r"\) (\S+) \(\n(?:\s+\.\w+\(.*\),?\n)*?\s+\.Q\(\\(\S+) \)", reference_text):
        if match.group(2) == word:
            return "%s[%d]" % (match.group(1), index)
    return None


def instance_names(text):
    """Instance names of a flat netlist, escapes taken off."""
    return {name.lstrip("\\") for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the run against the RTL (mode replace)")
    parser.add_argument("spares", help="spares.txt of the level")
    parser.add_argument("--label", default="")
    parser.add_argument("--open", dest="open_output", help="output of eqcheck open on the same job")
    parser.add_argument("--used", help="lines 'SPARE_INSTANCE RTL_NAME' for spares that stand for RTL registers")
    parser.add_argument("--reference", help="the job's reference netlist, where --used names its registers")
    parser.add_argument("--renamed", help="the candidate netlist of the run, where each used spare register has"
                        " been given its RTL register's name (scripts/rename_used.py)")
    args = parser.parse_args()
    label = args.label or args.spares
    failures = []

    try:
        report = json.load(open(args.report))
        golden, candidate = report["counted"]["stores"]
        verdict = report["verdict"]
        strictness = report["mode"]["strictness"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL  spare registers %s: report not read (%s)" % (label, error))
        return 1
    if verdict != "EQUIVALENT" or strictness != "replace":
        failures.append("the run against the RTL gives %s in mode %s, not EQUIVALENT in mode replace" % (verdict, strictness))

    level, cells = read_spares(args.spares)
    if level is None:
        print("FAIL  spare registers %s: no level line in %s" % (label, args.spares))
        return 1
    registers = [cell for cell in cells if cell["role"] in REGISTER_ROLES]
    listed = {cell["name"] for cell in registers}

    used = {}
    if args.used:
        try:
            used = read_used(args.used)
        except (OSError, ValueError) as error:
            print("FAIL  spare registers %s: used list not read (%s)" % (label, error))
            return 1
        roles = {cell["name"]: cell["role"] for cell in cells}
        for name in sorted(set(used) - listed):
            if roles.get(name) in OTHER_ROLES:
                print("note    %-22s used as %s; a %s spare holds no state, so the proof covers it as logic"
                      % (name, used[name], roles[name]))
                del used[name]
            else:
                failures.append("used spare %s is no spare flop or gate of %s" % (name, level))

    # Names from eqcheck open, where a level without spare registers needs none
    unpaired = {"A": set(), "B": set()}
    if args.open_output:
        try:
            absent = frozenset(used) if args.renamed else frozenset()
            unpaired, lists, problems = read_open(args.open_output, absent)
            if registers and not lists:
                problems.append("no list of storage cells without a partner")
        except (OSError, ValueError) as error:
            problems = ["not read (%s)" % error]
        failures += ["eqcheck open output: %s" % problem for problem in problems]
    elif registers:
        failures.append("spare registers are listed but no eqcheck open output was given (--open)")

    reference_of = {}
    if used:
        try:
            reference_text = open(args.reference).read() if args.reference else None
        except OSError as error:
            reference_text = None
            failures.append("reference not read (%s)" % error)
        if reference_text is None:
            failures.append("used spares need the reference netlist (--reference)")
        else:
            for spare, rtl_name in used.items():
                reference_of[spare] = reference_cell(reference_text, rtl_name)

    renamed_text = None
    if args.renamed:
        try:
            renamed_text = open(args.renamed).read()
        except OSError as error:
            failures.append("renamed netlist not read (%s)" % error)
            renamed_text = ""

    # One line for each spare flop and gate
    counts = {"unused": 0, "used": 0, "FAIL": 0}
    for cell in registers:
        name = cell["name"]
        where = "%-10s %-18s %-5s %-8s" % (cell["module"], cell["master"], cell["role"], cell["clock"])
        if name in used and renamed_text is not None:
            rtl_name = used[name]
            reference = reference_of.get(name)
            as_named = [n for n in instance_names(renamed_text) if re.sub(r"\$_[A-Z0-9_]+_$", "", n) == rtl_name]
            if reference is None:
                result = ("FAIL", "listed as %s, which the reference does not hold" % rtl_name)
            elif name in instance_names(renamed_text) or len(as_named) != 1:
                result = ("FAIL", "listed as %s, but the run's netlist does not hold it under that name alone" % rtl_name)
            elif name in unpaired["B"] or reference in unpaired["A"] or as_named[0] in unpaired["B"]:
                result = ("FAIL", "renamed %s, but eqcheck leaves it or the reference's %s without a partner" % (as_named[0], reference))
            else:
                result = ("used", "renamed %s in the run's netlist and paired by name with the reference's %s, so the"
                          " proof covers it" % (as_named[0], reference))
        elif name in used:
            rtl_name = used[name]
            reference = reference_of.get(name)
            if reference is None:
                result = ("FAIL", "listed as %s, which the reference does not hold" % rtl_name)
            elif name not in unpaired["B"]:
                result = ("FAIL", "listed as %s, but eqcheck pairs it by name with another register or does not name it" % rtl_name)
            elif reference not in unpaired["A"]:
                result = ("FAIL", "listed as %s, but eqcheck pairs the reference's %s by name already" % (rtl_name, reference))
            else:
                result = ("used", "stands for %s (reference %s); both without a name partner, tied by the used list" % (rtl_name, reference))
        elif name in unpaired["B"]:
            result = ("unused", "extra register of the netlist, no partner in the reference")
        else:
            result = ("FAIL", "eqcheck names no such extra register")
        counts[result[0]] += 1
        print("%-6s  %-22s %s  %s" % ("pass" if result[0] != "FAIL" else "FAIL", name, where, result[1]))
        if result[0] == "FAIL":
            failures.append("%s: %s" % (name, result[1]))

    # Whatever else eqcheck leaves without a partner
    for name in sorted(unpaired["B"] - listed):
        print("FAIL    %-22s extra register of the netlist that is no listed spare" % name)
        failures.append("%s: extra register that is no listed spare" % name)
    paired_by_name = set() if renamed_text is None else {reference_of.get(spare) for spare in used}
    for name in sorted(unpaired["A"] - {reference_of.get(spare) for spare in used} - paired_by_name):
        print("FAIL    %-22s reference register without a partner and without a used spare" % name)
        failures.append("%s: reference register without a partner" % name)

    expected = len(registers) - len(used)
    if candidate - golden != expected:
        failures.append("the netlist has %d stores more than the reference, against %d unused spare flops and gates"
                        % (candidate - golden, expected))

    # Combinational spares hold no state, so eqcheck compares nothing on them
    others = {role: sum(1 for cell in cells if cell["role"] == role) for role in OTHER_ROLES}
    print("note    %d logic gates, %d ties and %d enable inverters are not named here: they hold no state and"
          " eqcheck reports none of them" % (others["logic"], others["tie"], others["enable"]))

    ok = not failures
    print("%s  spare registers %s: %d flops and gates listed, %d unused and %d used as named; %d stores against %d"
          " in the reference, %d more; %s in mode %s"
          % ("pass" if ok else "FAIL", label, len(registers), counts["unused"], counts["used"],
             candidate, golden, candidate - golden, verdict, strictness))
    for failure in failures:
        print("  %s" % failure)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
