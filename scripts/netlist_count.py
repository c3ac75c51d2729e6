#!/usr/bin/env python3
import re
import sys
from collections import Counter

netlist, out = sys.argv[1], sys.argv[2]
cell = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

kinds = Counter()
vt = Counter()
with open(netlist) as text:
    for line in text:
        match = cell.match(line)
        if not match or match.group(1) in keywords:
            continue
        name = match.group(1)
        kinds[name] += 1
        flavour = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", name)
        vt[flavour.group(1) if flavour else "macro"] += 1

cells = sum(count for kind, count in vt.items() if kind != "macro")
if cells == 0:
    sys.exit(f"{netlist}: no standard cells found")
flops = sum(count for name, count in kinds.items() if re.match(r"(DFF|SDF)", name))
with open(out, "w") as report:
    report.write(f"cells {cells}\n")
    report.write(f"macros {vt['macro']}\n")
    report.write(f"flops {flops}\n")
    for kind in ("R", "L", "SL"):
        report.write(f"vt_{kind} {vt[kind]} {100.0 * vt[kind] / cells:.1f}%\n")
print(open(out).read(), end="")
