#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

NAME = re.compile(r"(arp_beam|arp_top)(?:_(ss|tt|ff|func|shift)(?:_(budgets_v[12]))?)?\.(gds|lef|lib|v|spef|sdc)")
RECORD = re.compile(r"arp_beam_budgets\.rst|arp_beam_budgets_1g_v[12]\.sdc|flat-timing\.rst")

NOTES = """\
# The kit's extraction rules hold one model, so the three SPEF files of a level carry the same
# extraction and differ only in the corner that reads them.
# arp_top's Liberty is written from the flat design (both netlists, the top's SPEF and each
# partition instance's SPEF) under func.sdc without drivers and with scan_en free.
# arp_beam's GDS, LEF and Liberty are those that the partition's own targets wrote.
# records/ holds the partition's budgets as the constraints read them, their record, and the excerpt
# of the flat run of the same final databases.
"""


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    return result.stdout


def record(view, folder):
    commit = git("rev-parse", "HEAD").strip()
    tree = "dirty" if git("status", "--porcelain").strip() else "clean"
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, os.path.basename(view)), "w") as out:
        out.write(f"{commit} {tree}\n")


def write(root, views, folder):
    rows = [("file", "level", "corner/mode", "commit", "tree", "bytes", "sha256")]
    for view in views:
        name = os.path.basename(view)
        match = NAME.fullmatch(name)
        if match is not None:
            level, setting, budgets, kind = match.groups()
            if budgets:
                setting += "/" + budgets
        elif RECORD.fullmatch(name) and os.path.basename(os.path.dirname(view)) == "records":
            level, setting = "record", None
        else:
            sys.exit(f"manifest: {name} does not follow the views' naming")
        try:
            with open(os.path.join(folder, name)) as built:
                commit, tree = built.read().split()
        except (OSError, ValueError):
            sys.exit(f"manifest: no record of the commit that built {name}")
        digest = hashlib.sha256()
        with open(view, "rb") as content:
            for block in iter(lambda: content.read(1 << 20), b""):
                digest.update(block)
        rows.append((os.path.relpath(view, root), level, setting or "all", commit, tree,
                     str(os.path.getsize(view)), digest.hexdigest()))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
    print(NOTES, end="")


def main():
    parser = argparse.ArgumentParser(description="records and lists the commit that built each hand-off view")
    parser.add_argument("action", choices=("record", "write"))
    parser.add_argument("--records", required=True)
    parser.add_argument("--root")
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()
    if arguments.action == "record":
        for view in arguments.views:
            record(view, arguments.records)
    else:
        write(arguments.root, arguments.views, arguments.records)


if __name__ == "__main__":
    main()
