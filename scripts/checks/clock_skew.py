#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

UNITS = {"1fs": 0.001, "1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


def level_of(pin):
    # the first hierarchy level names the partition; the top's own registers have none
    match = re.match(r"^(u_beam\d+)/", pin)
    return match.group(1) if match else "top"


def read(path, arrivals, unclocked, problems):
    scale = None
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "unit" and len(words) == 2:
                if words[1] not in UNITS:
                    problems.append(f"{path} line {number}: unknown unit {words[1]}")
                scale = UNITS.get(words[1])
                continue
            if words == ["scene", "pin", "early", "late"]:
                continue
            if len(words) != 4:
                problems.append(f"{path} line {number}: not 'scene pin early late': {line.strip()}")
                continue
            scene, pin, early, late = words
            if scale is None:
                problems.append(f"{path} line {number}: arrivals before the unit line")
                scale = 1.0
            if scene not in seen and scene in arrivals:
                problems.append(f"{path} line {number}: scene {scene} is in another report too")
            seen.add(scene)
            if early == late == "---":
                unclocked.setdefault(scene, []).append(pin)
                continue
            try:
                values = (float(early), float(late))
            except ValueError:
                problems.append(f"{path} line {number}: arrivals {early} {late} at {pin}")
                continue
            if pin in arrivals.setdefault(scene, {}):
                problems.append(f"{path} line {number}: {pin} twice in scene {scene}")
            arrivals[scene][pin] = (values[0] * scale, values[1] * scale)
    if not seen:
        problems.append(f"{path}: no arrivals")


def main():
    parser = argparse.ArgumentParser(
        description="Clock skew over every register and memory clock pin of a flat design, in each scene, from "
                    "reports of clock arrivals as scripts/checks/clock_arrivals.tcl writes them: a line 'unit 1ps', "
                    "then one line 'SCENE PIN EARLY LATE' for each pin and scene (a header line 'scene pin early "
                    "late' and lines starting with # are skipped). Skew is the spread of the late arrivals, and "
                    "likewise of the early ones.",
        usage="%(prog)s REPORT... [--limit PS] [--scene NAME]... [--min-pins N] [--unclocked PATTERN]...")
    parser.add_argument("reports", nargs="+", metavar="REPORT", help="one report for each session")
    parser.add_argument("--limit", type=float, default=100.0, help="largest skew in ps")
    parser.add_argument("--scene", action="append", default=[], help="a scene that must be in the report")
    parser.add_argument("--min-pins", type=int, default=1, help="fewest clock pins in each scene")
    parser.add_argument("--unclocked", action="append", default=[],
                        help="pins (glob) whose clock is held off in this mode, so they may have no arrival")
    args = parser.parse_args()

    arrivals = {}
    unclocked = {}
    problems = []
    for path in args.reports:
        try:
            read(path, arrivals, unclocked, problems)
        except OSError as error:
            problems.append(f"cannot read {path}: {error}")
    for scene, pins in unclocked.items():
        allowed = [pin for pin in pins if any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.unclocked)]
        others = [pin for pin in pins if pin not in set(allowed)]
        if allowed:
            print(f"scene {scene}: {len(allowed)} clock pins with no clock in this mode, as allowed "
                  f"({' '.join(args.unclocked)})")
        for pin in others:
            problems.append(f"scene {scene}: no clock arrival at {pin}")
    failed = bool(problems)
    for problem in problems[:20]:
        print(problem)
    if len(problems) > 20:
        print(f"... {len(problems) - 20} more")
    for scene in args.scene:
        if scene not in arrivals:
            print(f"scene {scene} is not in the report")
            failed = True
    if not arrivals:
        print("no arrivals in the reports")
        failed = True

    print(f"{'scene':<8} {'edge':<6} {'pins':>7} {'min ps':>8} {'max ps':>8} {'skew ps':>8}  earliest / latest pin")
    for scene, pins in arrivals.items():
        if len(pins) < args.min_pins:
            print(f"scene {scene}: {len(pins)} clock pins, at least {args.min_pins} expected")
            failed = True
        for column, edge in ((1, "late"), (0, "early")):
            ordered = sorted(pins, key=lambda pin: pins[pin][column])
            first, last = ordered[0], ordered[-1]
            low, high = pins[first][column], pins[last][column]
            skew = high - low
            print(f"{scene:<8} {edge:<6} {len(pins):>7} {low:8.1f} {high:8.1f} {skew:8.1f}  {first} / {last}")
            if skew > args.limit:
                print(f"scene {scene}: {edge} skew {skew:.1f} ps is over {args.limit:g} ps")
                failed = True

        # spread by level, so that a partition set apart from the top shows
        levels = {}
        for pin, values in pins.items():
            levels.setdefault(level_of(pin), []).append(values[1])
        if len(levels) > 1:
            spread = ", ".join(f"{level} {min(values):.1f}..{max(values):.1f} ({len(values)})"
                               for level, values in sorted(levels.items()))
            print(f"{scene:<8} late arrivals by level: {spread}")

    print(f"SKEW {'FAIL' if failed else 'PASS'} (limit {args.limit:g} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
