#!/usr/bin/env python3
"""Copy a flat netlist with the named output ports turned into plain wires."""
import re
import sys

source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{source}: no module header")
ports = [port.strip() for port in header.group(1).split(",")]
missing = [name for name in names if name not in ports]
if missing:
    sys.exit(f"{source}: no port {' '.join(missing)}")
kept = ", ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]
for name in names:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)};", rf"\1wire\2{name};", text, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no single output declaration of {name}")
open(target, "w").write(text)
