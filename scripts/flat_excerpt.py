#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
INSERTION_CORNERS = ("ss", "tt", "ff")
INSTANCES = [f"u_beam{index}" for index in range(8)]
MARGIN = 50.0
SKEW_LIMIT = 100.0
MODE_NAMES = {"func": "Functional mode", "shift": "Scan shift"}
NUMBER = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


def read_lines(folder, name):
    path = os.path.join(folder, name)
    try:
        with open(path) as handle:
            return path, handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")


def table_rows(folder, name, header):
    path, lines = read_lines(folder, name)
    lines = [line for line in lines if line.strip()]
    if not lines or lines[0].split() != header:
        raise ReportError(f"{path}: first line is not '{' '.join(header)}'")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != len(header):
            raise ReportError(f"{path} line {number}: {len(words)} fields, {len(header)} expected: {line}")
        rows.append((number, words))
    return path, rows


def number(path, line, text):
    if not re.fullmatch(NUMBER, text):
        raise ReportError(f"{path} line {line}: '{text}' is not a number")
    return float(text)


def read_commit(folder):
    path, lines = read_lines(folder, "commit.txt")
    match = re.fullmatch(r"commit ([0-9a-f]{40}) (clean|dirty)", " ".join(lines).strip())
    if not match:
        raise ReportError(f"{path}: not 'commit HASH clean|dirty'")
    return match.group(1), match.group(2)


def read_summary(folder, mode, corner):
    path, lines = read_lines(folder, f"top_{mode}_{corner}.log")
    pattern = (rf"flat timing {mode} {corner}: setup ({NUMBER}) ps, tns ({NUMBER}) ps, hold ({NUMBER}) ps, "
               rf"skew ({NUMBER}) ps, (\d+) of (\d+) boundary slacks over (\d+) ps worse")
    found = [re.fullmatch(pattern, line) for line in lines if line.startswith("flat timing ")]
    found = [match for match in found if match]
    if len(found) != 1:
        raise ReportError(f"{path}: {len(found)} summary lines of the top session, one expected")
    values = found[0].groups()
    pins = [re.fullmatch(r"clock arrivals: (\d+) register clock pins, (\d+) more memory clock pins", line)
            for line in lines if line.startswith("clock arrivals: ")]
    pins = [match for match in pins if match]
    if len(pins) != 1:
        raise ReportError(f"{path}: no count of the clock pins whose arrivals were written")
    return {"setup": float(values[0]), "tns": float(values[1]), "hold": float(values[2]),
            "skew": float(values[3]), "worse": int(values[4]), "compared": int(values[5]),
            "margin": float(values[6]), "registers": int(pins[0].group(1)), "memories": int(pins[0].group(2))}


def read_paths(folder, mode, corner):
    path, rows = table_rows(folder, f"paths_{mode}_{corner}.txt", ["check", "rank", "slack", "startpoint", "endpoint"])
    paths = {"setup": [], "hold": []}
    for line, (check, rank, slack, start, end) in rows:
        if check not in paths:
            raise ReportError(f"{path} line {line}: unknown check {check}")
        if rank != str(len(paths[check]) + 1):
            raise ReportError(f"{path} line {line}: rank {rank} out of order")
        paths[check].append((number(path, line, slack), start, end))
    for check, entries in paths.items():
        if len(entries) != 10:
            raise ReportError(f"{path}: {len(entries)} {check} paths, ten expected")
        if [entry[0] for entry in entries] != sorted(entry[0] for entry in entries):
            raise ReportError(f"{path}: {check} paths are not ordered by slack")
    path, lines = read_lines(folder, f"paths_{mode}_{corner}.rpt")
    for side in ("max", "min"):
        reported = sum(1 for line in lines if line.strip() == f"Path Type: {side}")
        slacks = sum(1 for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line))
        if reported != 3 or slacks != 6:
            raise ReportError(f"{path}: {reported} full {side} paths and {slacks} slacks, three and six expected")
    return paths


def read_boundary(folder, mode, corner):
    header = ["instance", "compared", "worse", "difference", "pin", "worst_setup", "worst_hold"]
    path, rows = table_rows(folder, f"boundary_{mode}_{corner}.txt", header)
    boundary = {}
    for line, (instance, compared, worse, difference, pin, setup, hold) in rows:
        if instance not in INSTANCES or instance in boundary:
            raise ReportError(f"{path} line {line}: unexpected instance {instance}")
        if not compared.isdigit() or not worse.isdigit() or int(compared) == 0:
            raise ReportError(f"{path} line {line}: counts {compared} {worse}")
        boundary[instance] = {"compared": int(compared), "worse": int(worse),
                              "difference": number(path, line, difference), "pin": pin,
                              "setup": number(path, line, setup), "hold": number(path, line, hold)}
    missing = [instance for instance in INSTANCES if instance not in boundary]
    if missing:
        raise ReportError(f"{path}: no row for {' '.join(missing)}")
    return boundary


def read_skew(folder, mode, corner):
    path, lines = read_lines(folder, f"skew_{mode}_{corner}.txt")
    edges = {}
    verdict = None
    row = re.compile(rf"{corner}\s+(late|early)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+\S+ / \S+")
    for line in lines:
        match = row.fullmatch(line.strip())
        if match:
            edge, pins, low, high, skew = match.groups()
            edges[edge] = {"pins": int(pins), "min": float(low), "max": float(high), "skew": float(skew)}
        match = re.fullmatch(r"SKEW (PASS|FAIL) \(limit (\S+) ps\)", line.strip())
        if match:
            verdict = match.group(1)
    if verdict is None or set(edges) != {"late", "early"}:
        raise ReportError(f"{path}: no skew of scene {corner} with its verdict")
    return {"verdict": verdict, **edges}


def read_insertion(folder, corner):
    header = ["corner", "group", "registers", "mean", "min", "max", "earliest", "latest"]
    path, rows = table_rows(folder, f"insertion_{corner}.txt", header)
    groups = {}
    for line, words in rows:
        if words[0] != corner or words[1] not in ("all", "partitions", "top"):
            raise ReportError(f"{path} line {line}: unexpected row {' '.join(words)}")
        groups[words[1]] = [int(words[2])] + [number(path, line, word) for word in words[3:]]
    if len(groups) != 3:
        raise ReportError(f"{path}: rows all, partitions and top expected")
    return groups


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border, ""]


def literal(name):
    return f"``{name}``"


def heading(text, mark):
    return [text, mark * len(text), ""]


def excerpt(folder):
    commit, state = read_commit(folder)
    summaries, paths, boundaries, skews = {}, {}, {}, {}
    for mode in MODES:
        for corner in CORNERS:
            key = (mode, corner)
            summaries[key] = read_summary(folder, mode, corner)
            paths[key] = read_paths(folder, mode, corner)
            boundaries[key] = read_boundary(folder, mode, corner)
            skews[key] = read_skew(folder, mode, corner)
            total = sum(entry["worse"] for entry in boundaries[key].values())
            if total != summaries[key]["worse"]:
                raise ReportError(f"boundary_{mode}_{corner}.txt counts {total} worse, the session {summaries[key]['worse']}")
    insertions = {corner: read_insertion(folder, corner) for corner in INSERTION_CORNERS}

    met = all(summaries[(mode, "ss")]["setup"] >= 0 and summaries[(mode, "ff")]["hold"] >= 0 for mode in MODES)
    boundary_met = all(summary["worse"] == 0 for summary in summaries.values())
    strict = all(summary["setup"] >= 0 and summary["hold"] >= 0 and summary["skew"] <= SKEW_LIMIT
                 for summary in summaries.values())
    skew_met = all(skew["verdict"] == "PASS" for skew in skews.values())

    out = heading("Flat timing across both levels", "=")
    out += [
        "This file is generated by ``scripts/flat_excerpt.py`` from the reports of a flat run. Every flat",
        "run (``make flat-top``) writes it into its own folder, and ``make flat-excerpt`` copies it into",
        f"the repository. This one was written from ``{os.path.normpath(folder)}``.",
        "",
        f"Flat run at commit {commit}, {'clean' if state == 'clean' else 'with uncommitted changes'}.",
        "",
        "The flat run times the routed netlists of both levels together, each instance of ``arp_beam``",
        "with the partition's own extracted parasitics, in both modes at SS and FF. Every figure is in",
        "ps. The SRAMs have a typical view only, so paths through them at SS and FF are estimates.",
        "",
        "The run passes when setup at SS and hold at FF are met in both modes and no boundary slack of",
        f"any instance is more than {MARGIN:.0f} ps worse than at partition level. Each session also fails on",
        f"negative setup or hold slack at its own corner and on a skew over {SKEW_LIMIT:.0f} ps, and the skew",
        "check reads every session's clock arrivals.",
        "",
    ]
    rules = [["setup at SS and hold at FF, both modes", "met" if met else "not met"],
             [f"no boundary slack over {MARGIN:.0f} ps worse", "met" if boundary_met else "not met"],
             ["setup and hold at every corner, skew", "met" if strict else "not met"],
             ["skew check of every session", "passed" if skew_met else "failed"]]
    out += table(["rule", "result"], rules)

    rows = []
    for (mode, corner), summary in summaries.items():
        rows.append([mode, corner.upper(), f"{summary['setup']:+.1f}", f"{summary['tns']:.1f}",
                     f"{summary['hold']:+.1f}", f"{summary['worse']} of {summary['compared']:,}",
                     f"{summary['skew']:.1f}"])
    out += ["The skew column is the spread of the register clock arrivals, each midway between early",
            "and late.", ""]
    out += table(["mode", "corner", "setup", "TNS", "hold", f"boundary over {MARGIN:.0f} ps worse", "skew"], rows)

    for mode in MODES:
        for corner in CORNERS:
            key = (mode, corner)
            out += heading(f"{MODE_NAMES[mode]}, {corner.upper()}", "-")
            for check in ("setup", "hold"):
                out += [f"Worst ten {check} ends:", ""]
                out += table(["slack", "start", "end"], [[f"{slack:+.1f}", literal(start), literal(end)]
                                                         for slack, start, end in paths[key][check]])
            out += ["Boundary of each instance against the partition alone. The difference is the",
                    "partition-level slack less the flat slack at one pin, the worst over setup and hold.", ""]
            rows = []
            for instance in INSTANCES:
                entry = boundaries[key][instance]
                rows.append([literal(instance), f"{entry['compared']:,}", f"{entry['difference']:+.1f}",
                             literal(entry["pin"]), str(entry["worse"]), f"{entry['setup']:+.1f}",
                             f"{entry['hold']:+.1f}"])
            out += table(["instance", "compared", "worst difference", "at", f"over {MARGIN:.0f} ps worse",
                          "worst setup", "worst hold"], rows)

    out += heading("Clock skew", "-")
    registers = sorted({summary["registers"] for summary in summaries.values()})
    memories = sorted({summary["memories"] for summary in summaries.values()})
    out += ["Skew over the clock pins of both levels, from the skew check's reports of each session's",
            "clock arrivals. The sessions wrote arrivals for "
            f"{' or '.join(f'{count:,}' for count in registers)} register clock pins and",
            f"{' or '.join(f'{count:,}' for count in memories)} SRAM clock pins"
            + (", so the SRAMs are not in these figures." if memories == [0] else "."),
            "In functional mode the feedthrough flops of ``u_beam1`` to ``u_beam7`` have no clock and",
            "are left out.", ""]
    rows = []
    for (mode, corner), skew in skews.items():
        for edge in ("late", "early"):
            entry = skew[edge]
            rows.append([mode, corner.upper(), edge, f"{entry['pins']:,}", f"{entry['min']:.1f}",
                         f"{entry['max']:.1f}", f"{entry['skew']:.1f}"])
    out += table(["mode", "corner", "edge", "clock pins", "earliest", "latest", "skew"], rows)

    out += heading("Clock insertion", "-")
    out += ["Clock latency from the ``clk`` port to every register in functional mode, midway between",
            "the early and late arrival as the port budgets count it. The earliest and latest columns",
            "are the early and late arrivals with the 5% derates.", ""]
    rows = []
    for corner in INSERTION_CORNERS:
        for group in ("all", "partitions", "top"):
            registers, mean, low, high, earliest, latest = insertions[corner][group]
            rows.append([corner.upper(), group, f"{registers:,}", f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}",
                         f"{earliest:.1f}", f"{latest:.1f}"])
    out += table(["corner", "registers of", "count", "mean", "min", "max", "earliest", "latest"], rows)
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the excerpt of a flat timing run.")
    parser.add_argument("reports", help="folder of the flat run's reports")
    parser.add_argument("output", help="reStructuredText file to write")
    args = parser.parse_args()
    try:
        text = excerpt(args.reports)
    except (ReportError, ValueError) as error:
        print(f"flat excerpt: {error}", file=sys.stderr)
        return 1
    with open(args.output + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.output + ".new", args.output)
    print(f"flat excerpt: {args.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
