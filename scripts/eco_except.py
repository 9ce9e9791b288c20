#!/usr/bin/env python3
"""The ECO's swept cells in the [frozen] table of its sign-off configuration.

usage: eco_except.py write|check CONFIG REMOVED

write puts the names of REMOVED (one a line, from scripts/eco_patch.py) between the markers of
CONFIG; check fails unless CONFIG lists exactly those names.
"""

import re
import sys

BEGIN = "# ECO-REMOVED-BEGIN\n"
END = "# ECO-REMOVED-END\n"


def listed(text):
    match = re.search(re.escape(BEGIN) + r"(.*?)" + re.escape(END), text, re.S)
    if not match:
        sys.exit("eco_except: FAIL, the configuration has no ECO-REMOVED markers")
    return match, re.findall(r'"([^"]+)"', match.group(1))


def main():
    action, config, removed_file = sys.argv[1:4]
    text = open(config).read()
    removed = sorted(line.strip() for line in open(removed_file) if line.strip())
    match, names = listed(text)
    if action == "write":
        body = "# Cells of the ring node that the ECO sweeps, written by scripts/eco_except.py from the\n"
        body += "# patch script's list (make eco-except)\nexcept = [\n"
        for i in range(0, len(removed), 6):
            body += "    " + ", ".join(f'"{name}"' for name in removed[i:i + 6]) + ",\n"
        body += "]\n"
        open(config, "w").write(text[:match.start()] + BEGIN + body + END + text[match.end():])
        print(f"eco_except: {len(removed)} names written")
        return 0
    missing = sorted(set(removed) - set(names))
    extra = sorted(set(names) - set(removed))
    for name in missing:
        print(f"FAIL  swept but not listed: {name}")
    for name in extra:
        print(f"FAIL  listed but not swept: {name}")
    if missing or extra or len(names) != len(set(names)):
        print("eco-except: FAIL")
        return 1
    print(f"eco-except: PASS, {len(names)} swept cells listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
