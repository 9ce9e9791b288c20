#!/usr/bin/env python3
"""Copy of a flat netlist with one port bus made an internal wire: drop_port.py NAME IN OUT"""

import re
import sys

name, source, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]
ports = [p.strip() for p in header[header.index("(") + 1:].split(",")]
if name not in ports:
    sys.exit(f"drop_port: {name} is not a port of {source}")
header = header[:header.index("(") + 1] + ",\n    ".join(p for p in ports if p != name)
body, count = re.subn(rf"^(\s*)(output|input)(\s*\[\d+:\d+\])?\s+{re.escape(name)}\s*;", rf"\1wire\3 {name};", body, flags=re.M)
if count != 1:
    sys.exit(f"drop_port: {count} declarations of {name} in {source}")
open(target, "w").write(header + body)
