#!/usr/bin/env python3
"""Fail on constraints that match nothing or that a tool could not run, in the named logs."""
import re
import sys

FAULTS = [
    re.compile(r"\[WARNING STA-\d+\].*\bnot found\b"),
    re.compile(r"\[WARNING STA-\d+\].*\bmatch(es|ed)? nothing\b"),
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
    re.compile(r"\bSDC-00[1-9]\b"),
]

found = 0
for name in sys.argv[1:]:
    with open(name) as log:
        for number, line in enumerate(log, 1):
            if any(pattern.search(line) for pattern in FAULTS):
                print(f"{name}:{number}: {line.rstrip()}")
                found += 1
print(f"{len(sys.argv) - 1} logs read, {found} constraint faults")
sys.exit(1 if found or len(sys.argv) < 2 else 0)
