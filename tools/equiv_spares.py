#!/usr/bin/env python3
"""Spare registers in an equivalence run against the RTL.

The spare flops and their clock gates are registers that the RTL lacks. With scan_en held at 0
their gate never opens and their outputs reach only scan inputs, so the equivalence run in mode
replace takes them as extra state that no output shows. This reads the run's report and passes
only when the netlist has exactly the listed spare flops and gates more than the reference."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("spares")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        golden, candidate = report["counted"]["stores"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL  spare registers %s: report not read (%s)" % (args.label, error))
        return 1

    listed = 0
    level = None
    for line in open(args.spares):
        fields = line.split()
        if fields and fields[0] == "level":
            level = fields[1]
        if fields and fields[0] == "cell" and len(fields) >= 8 and fields[7] in ("flop", "gate"):
            listed += 1
    if level is None:
        print("FAIL  spare registers %s: no level line in %s" % (args.label, args.spares))
        return 1

    extra = candidate - golden
    ok = verdict == "EQUIVALENT" and extra == listed
    print("%s  spare registers %s: %d stores against %d in the reference, %d more; %d spare flops and gates listed; %s"
          % ("pass" if ok else "FAIL", args.label, candidate, golden, extra, listed, verdict))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
