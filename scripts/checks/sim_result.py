#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Reads a check's simulation log: the run passes only with exit status 0, no ERROR line and "
                    "exactly one line 'NAME PASS'.",
        usage="%(prog)s LOG NAME --status N")
    parser.add_argument("log")
    parser.add_argument("name", help="the bench's verdict word, such as XPROP")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"{args.name} FAIL: {error}")
        return 1

    passes = [line for line in lines if line.strip() == f"{args.name} PASS"]
    fails = [line for line in lines if line.strip() == f"{args.name} FAIL"]
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors[:20]:
        print(line)
    reasons = []
    if args.status != 0:
        reasons.append(f"the simulation exited with status {args.status}")
    if fails:
        reasons.append("the bench failed")
    if errors:
        reasons.append(f"{len(errors)} ERROR lines")
    if len(passes) != 1:
        reasons.append(f"{len(passes)} verdict lines '{args.name} PASS', one expected")
    if reasons:
        print(f"{args.name} FAIL: {'; '.join(reasons)} (log {args.log})")
        return 1
    print(f"{args.name} PASS (log {args.log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
