#!/usr/bin/env python3

import re
import sys

# Turns an output port of a netlist's top module into a plain wire, for a comparison that leaves the port out.
source, port, target = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module \w+\s*\(([^;]*)\);", text)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    raise SystemExit(f"{port} is no port of the netlist's module")
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    raise SystemExit(f"no output declaration of {port}")
open(target, "w").write(text)
