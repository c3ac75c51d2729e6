#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = ("R", "L", "SL")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_masters(path):
    if path.endswith((".def", ".def.gz")):
        return [master for master, name in netlist.read_def_components(path)]
    modules = netlist.read(path)
    used = {master for module in modules.values() for master, name, pins in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise netlist.NetlistError(f"{path}: {len(tops)} top modules ({' '.join(tops)})")
    masters = []

    def flatten(module):
        for master, name, pins in modules[module].instances:
            if master in modules:
                flatten(master)
            else:
                masters.append(master)

    flatten(tops[0])
    return masters


def count(path, macros, blocks):
    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = 0
    macro_count = 0
    block_count = {block: 0 for block in blocks}
    for master in read_masters(path):
        match = FLAVOUR.search(master)
        if master in blocks:
            block_count[master] += 1
        elif master in macros:
            macro_count += 1
        elif match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            raise netlist.NetlistError(f"{path}: cell {master} has no threshold flavour and is no known macro or block")
    return counts, physical, macro_count, block_count


def line(label, counts):
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells if cells else float("nan")
    parts = " ".join(f"{flavour} {counts[flavour]}" for flavour in FLAVOURS)
    return f"{label:<24} cells {cells:>8}  {parts}  SLVT {share:5.1f}%", share, cells


def main():
    parser = argparse.ArgumentParser(
        description="Share of each threshold flavour among the standard cells of each level and of the whole design.",
        usage="%(prog)s [--limit PCT] [--macro NAME]... --level NAME=NETLIST_OR_DEF [--level NAME=...]... "
              "[--top NAME]")
    parser.add_argument("--level", action="append", required=True,
                        help="a hardened level and its netlist (.v) or DEF; a level named as a cell of another "
                             "counts once for each instance")
    parser.add_argument("--top", help="the level whose cells with its blocks' cells make the total")
    parser.add_argument("--macro", action="append", default=[], help="a macro's cell name, counted apart")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share of cells, in percent")
    args = parser.parse_args()

    levels = {}
    for item in args.level:
        if "=" not in item:
            parser.error(f"--level {item}: NAME=FILE expected")
        name, path = item.split("=", 1)
        levels[name] = path
    if args.top and args.top not in levels:
        parser.error(f"--top {args.top} is not a --level")

    failed = False
    results = {}
    for name, path in levels.items():
        try:
            counts, physical, macros, blocks = count(path, set(args.macro), set(levels) - {name})
        except (OSError, netlist.NetlistError) as error:
            print(f"{name}: cannot count: {error}")
            failed = True
            continue
        results[name] = (counts, blocks)
        text, share, cells = line(name, counts)
        placed = ", ".join(f"{n} x {b}" for b, n in blocks.items() if n)
        print(f"{text}  ({path}; {macros} macros, {physical} physical-only cells left out"
              f"{'; ' + placed if placed else ''})")
        if cells == 0:
            print(f"{name}: no standard cells found")
            failed = True
        elif share > args.limit:
            print(f"{name}: SLVT share {share:.1f}% is over {args.limit:g}%")
            failed = True

    if args.top and args.top in results:
        counts, blocks = results[args.top]
        total = dict(counts)
        for block, instances in blocks.items():
            if instances and block not in results:
                print(f"total: block {block} was not counted")
                failed = True
                continue
            for flavour in FLAVOURS:
                total[flavour] += instances * results[block][0][flavour]
        if not any(blocks.values()):
            print(f"total: {args.top} places none of {' '.join(sorted(set(levels) - {args.top}))}")
            failed = True
        text, share, cells = line("total", total)
        print(text)
        if share > args.limit:
            print(f"total: SLVT share {share:.1f}% is over {args.limit:g}%")
            failed = True
    elif args.top is None:
        print("total: not measured, no --top level given")
    else:
        print("total: not measured")

    print(f"SLVT {'FAIL' if failed else 'PASS'} (limit {args.limit:g}% of cells)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
