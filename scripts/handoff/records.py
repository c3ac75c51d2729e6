#!/usr/bin/env python3
"""Checks the records beside the hand-off views.

Every file given must be listed in the manifest with its size and SHA-256. Every row of the
manifest, views and records alike, must name one commit with a clean tree. The flat excerpt must
name that commit as clean, and every rule in its table must read met or passed.
"""
import argparse
import hashlib
import os
import re
import sys


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as content:
        for block in iter(lambda: content.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def read_manifest(path):
    rows = {}
    with open(path) as manifest:
        for line in manifest:
            words = line.split()
            if not words or line.startswith("#") or words[0] == "file":
                continue
            if len(words) != 7:
                raise ValueError(f"manifest line not understood: {line.rstrip()}")
            rows[words[0]] = words
    if not rows:
        raise ValueError("manifest lists no files")
    return rows


def check(manifest_path, flat_path, files):
    problems = []
    rows = read_manifest(manifest_path)
    root = os.path.dirname(os.path.abspath(manifest_path))
    commits = {row[3] for row in rows.values()}
    trees = {row[4] for row in rows.values()}
    if len(commits) != 1:
        problems.append(f"the manifest names {len(commits)} commits")
    if trees != {"clean"}:
        problems.append(f"the manifest's trees are {', '.join(sorted(trees))}, not all clean")
    commit = sorted(commits)[0]
    for path in files:
        name = os.path.relpath(os.path.abspath(path), root)
        row = rows.get(name)
        if row is None:
            problems.append(f"{name} is not listed")
            continue
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
            continue
        if int(row[5]) != os.path.getsize(path):
            problems.append(f"{name} is listed at {row[5]} bytes, not {os.path.getsize(path)}")
        if row[6] != digest(path):
            problems.append(f"{name} does not match its SHA-256 in the manifest")

    text = open(flat_path).read()
    stated = re.findall(r"^Flat run at commit ([0-9a-f]{40}), (clean|with uncommitted changes)\.$", text, re.M)
    if len(stated) != 1:
        problems.append("the flat excerpt names no single commit")
    else:
        if stated[0][0] != commit:
            problems.append(f"the flat excerpt is of commit {stated[0][0][:7]}, the views of {commit[:7]}")
        if stated[0][1] != "clean":
            problems.append("the flat excerpt was written with uncommitted changes")
    table = re.search(r"^=+  =+\nrule +result\n=+  =+\n(.*?)\n=+  =+$", text, re.M | re.S)
    if table is None:
        problems.append("the flat excerpt has no rule table")
    else:
        for line in table.group(1).split("\n"):
            rule, _, result = line.rpartition("  ")
            if result.strip() not in ("met", "passed"):
                problems.append(f"flat rule '{rule.strip()}' reads '{result.strip()}'")
    return problems, commit


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    try:
        problems, commit = check(arguments.manifest, arguments.flat, arguments.files)
    except (OSError, ValueError) as error:
        problems, commit = [str(error)], "?"
    for problem in problems:
        print(f"FAIL records: {problem}")
    if not problems:
        print(f"ok   records: {len(arguments.files)} records listed, every row of commit {commit[:7]} and clean, "
              f"flat excerpt of the same commit with every rule met")
    print(f"handoff check records: {0 if problems else 1} passed, {1 if problems else 0} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
