#!/usr/bin/env python3
"""Copy of a layout netlist with one deliberate fault, to see a check fail on it."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\S+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        yield match, match.group(1), match.group(2), pins


def replace_pin(text, match, pin, net):
    body = re.sub(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, net), match.group(0))
    return text[:match.start()] + body + text[match.end():]


def gate(text, index, prefix=""):
    # an AND2 becomes an OR2 with the same pins
    found = [m for m, cell, name, _ in instances(text) if cell.startswith("AND2x2_") and name.lstrip("\\").startswith(prefix)]
    if not found:
        sys.exit("no AND2x2 named %s*" % prefix)
    match = found[index % len(found)]
    body = match.group(0).replace("AND2x2_", "OR2x2_", 1)
    return text[:match.start()] + body + text[match.end():], "%s AND2 -> OR2" % match.group(2)


def scan_flops(text):
    return [(m, name, pins) for m, cell, name, pins in instances(text)
            if cell.startswith("SDFH") and pins.get("SI")]


def scan_cut(text, index, prefix=""):
    flops = scan_flops(text)
    match, name, _ = flops[index % len(flops)]
    return replace_pin(text, match, "SI", ""), "%s SI left open" % name


def scan_skip(text, index, prefix=""):
    # the next flop on the chain takes this flop's SI, so the chain loses one flop
    flops = scan_flops(text)
    by_input = {pins["SI"]: (m, name) for m, name, pins in flops}
    for offset in range(len(flops)):
        match, name, pins = flops[(index + offset) % len(flops)]
        if pins.get("QN") in by_input:
            following, following_name = by_input[pins["QN"]]
            return (replace_pin(text, following, "SI", pins["SI"]),
                    "%s bypassed, %s takes its SI" % (name, following_name))
    sys.exit("no flop drives another flop's SI")


FAULTS = {"gate": gate, "scan-cut": scan_cut, "scan-skip": scan_skip}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=0, help="which candidate cell, in file order")
    parser.add_argument("--prefix", default="", help="gate: only cells whose names start so")
    args = parser.parse_args()

    text = open(args.netlist).read()
    faulty, what = FAULTS[args.fault](text, args.index, args.prefix)
    with open(args.output, "w") as out:
        out.write(faulty)
    print("fault: %s" % what)


if __name__ == "__main__":
    main()
