#!/usr/bin/env python3
"""Top ports at every allowed OC against those at OC = 4, which the interface specification tabulates.

usage: port_check.py [DESIGN.json], by default the top's design file
"""

import json
import re
import subprocess
import sys
import tempfile

SIZES = (2, 3, 4)
FIXED_WIDTHS = {"wgt_data": 256, "psum_data": 256}


def ports(files, size):
    listing = tempfile.NamedTemporaryFile(suffix=".txt")
    script = (f"read_slang --ignore-assertions -DOXB_OC={size} {' '.join(files)} --top oxb_top; "
              f"tee -q -o {listing.name} portlist oxb_top")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL  OC={size}: the RTL did not elaborate\n{result.stdout}{result.stderr}")
    found = {}
    for line in open(listing.name).read().splitlines():
        match = re.fullmatch(r"\s*(input|output|inout) \[(\d+):(\d+)\] (\S+)", line)
        if match:
            direction, high, low, name = match.groups()
            found[name] = (direction, int(high) - int(low) + 1)
        elif line.strip() and not line.startswith("module"):
            sys.exit(f"FAIL  OC={size}: unread line in the port list: {line}")
    if not found:
        sys.exit(f"FAIL  OC={size}: no ports read")
    return found


def main():
    design = json.load(open(sys.argv[1] if len(sys.argv) > 1 else "designs/oxb_top.json"))
    files = design["files"] + ["tb/models/ICGx1_ASAP7_75t_L.v"]
    reference = ports(files, 4)
    failed = False
    for name, width in FIXED_WIDTHS.items():
        measured = reference.get(name, (None, 0))[1]
        status = "pass" if measured == width else "FAIL"
        failed |= status == "FAIL"
        print(f"{status}  OC=4 {name}: {measured} bits, specified {width}")
    for size in SIZES:
        if size == 4:
            continue
        other = ports(files, size)
        differences = [name for name in sorted(set(reference) | set(other)) if reference.get(name) != other.get(name)]
        for name in differences:
            print(f"FAIL  OC={size} {name}: {other.get(name)} against {reference.get(name)} at OC=4")
        if not differences:
            print(f"pass  OC={size}: {len(other)} ports as at OC=4")
        failed |= bool(differences)
    print("port-check: FAIL" if failed else "port-check: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
