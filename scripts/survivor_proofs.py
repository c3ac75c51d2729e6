#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib


def mutate(copy, change):
    path = copy / change["file"]
    lines = path.read_text().split("\n")
    hits = [n for n, line in enumerate(lines) if line.strip() == change["line"].strip()]
    if len(hits) != 1:
        raise SystemExit(f"{change['file']}: {len(hits)} lines match {change['line']!r}, need exactly one")
    line = lines[hits[0]]
    indent = line[: len(line) - len(line.lstrip())]
    if change["with"]:
        lines[hits[0]] = indent + change["with"].strip()
    else:
        del lines[hits[0]]
    path.write_text("\n".join(lines))


def prepare(proof, release, source, views, work):
    platform = pathlib.Path(os.environ["PLATFORM_DIR"])
    golden = work / "golden"
    mutant = work / "mutant"
    for copy in (golden, mutant):
        (copy / "rtl").mkdir(parents=True)
        for name in proof["files"]:
            if name.startswith("rtl/"):
                shutil.copy(source / name, copy / name)
        shutil.copytree(views, copy / "views")
    for change in proof.get("mutant", []):
        mutate(mutant, change)
    for change in proof.get("golden", []):
        mutate(golden, change)

    # SRAM macros are cut at their pins: both sides read the same data and their inputs are compared.
    # A stub is cut the same way, so that a model's free values are inputs that both sides share.
    boxes = [f"read_liberty -lib {platform / lib}" for lib in proof.get("boxes", [])]
    cells = [pathlib.Path(name).name.split(".")[0] for name in proof.get("boxes", []) + proof.get("stubs", [])]
    cut = ["expose -evert " + " ".join(f"t:{cell}" for cell in cells)] if cells else []
    defines = "-D GATE_WINDOW" if release == "1.3" else ""
    if proof.get("kind") == "induction":
        prepare_induction(proof, golden, boxes, cells, cut, defines, work)
        return
    script = []
    for side, copy, top in (("gold", golden, proof["golden_top"]), ("gate", mutant, proof.get("mutant_top", proof["golden_top"]))):
        files = " ".join(str(copy / name) for name in proof["files"])
        stubs = [f"read_verilog -lib {copy / name}" for name in proof.get("stubs", [])]
        script += boxes + stubs + [
            f"read_slang {defines} --top {top} {files}",
            f"hierarchy -top {top}",
            "proc",
            "chformal -assert -assert2assume" if proof.get("assertions_as_assumptions") else "chformal -remove",
            "flatten",
        ] + [
            # an internal signal compared as an output; it must exist, or nothing would be compared
            step for wire in proof.get("expose", []) for step in (f"select -assert-count 1 w:{wire}", f"expose w:{wire}")
        ] + [
            "memory",
            "opt_clean",
        ] + cut + [
            f"rename {top} {side}",
            f"design -stash {side}",
        ]
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "setundef -zero -init",
        "async2sync",
        "opt -fast",
        f"write_rtlil {work / 'miter.il'}",
    ]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    (work / "prove.sby").write_text(
        "[options]\nmode prove\n\n[engines]\nabc scorr; dc2; pdr\n\n[script]\n"
        "read_rtlil miter.il\nread_verilog -formal proof_top.v\nhierarchy -top proof_top\nproc\n\n"
        "[files]\nmiter.il\nproof_top.v\n"
    )


def prepare_induction(proof, copy, boxes, cells, cut, defines, work):
    # One design, whose top asserts a rule and the invariants that carry it, proved together by
    # k-induction from the zero state. The RTL's own assertions are taken out, and the top must
    # keep at least one of its own.
    top = proof["golden_top"]
    files = " ".join(str(copy / name) for name in proof["files"])
    stubs = [f"read_verilog -lib {copy / name}" for name in proof.get("stubs", [])]
    script = boxes + stubs + [
        f"read_slang {defines} --top {top} {files}",
        f"hierarchy -top {top}",
        "proc",
        "chformal -remove a:src=*/rtl/*",
        "select -assert-min 1 t:$check t:$assert",
        "flatten",
        "memory",
        "opt_clean",
    ] + cut + [
        "setundef -zero -init",
        "async2sync",
        "select -assert-min 1 t:$check t:$assert",
        f"write_rtlil {work / 'miter.il'}",
    ]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    (work / "prove.sby").write_text(
        f"[options]\nmode prove\ndepth {int(proof['depth'])}\n\n[engines]\nsmtbmc yices\n\n[script]\n"
        f"read_rtlil miter.il\nhierarchy -top {top}\n\n[files]\nmiter.il\n"
    )


def harness(proof, work):
    # resets held for the first cycles, and aligned where the top aligns them
    inputs = re.findall(r"^  wire (?:width (\d+) )?input \d+ \\(\S+)$", (work / "miter.il").read_text(), re.M)
    if not inputs:
        raise SystemExit("miter has no inputs")
    names = [name for _, name in inputs]
    for reset in proof["resets"]:
        if f"in_{reset}" not in names:
            raise SystemExit(f"no reset input {reset}")
    lines = ["module proof_top ("]
    lines.append(",\n".join(f"  input wire [{int(width or 1) - 1}:0] \\{name} " for width, name in inputs))
    lines.append(");")
    lines.append("  miter u_miter (")
    lines.append(",\n".join(f"    .\\{name} (\\{name} )" for _, name in inputs))
    lines.append("  );")
    cycles = proof.get("reset_cycles", 1)
    lines.append("  reg [7:0] cycle = 8'd0;")
    lines.append(f"  always @(posedge \\in_clk ) if (cycle != 8'd{cycles}) cycle <= cycle + 8'd1;")
    for reset in proof["resets"]:
        lines.append(f"  always @* if (cycle < 8'd{cycles}) assume (~|\\in_{reset} );")
    if proof.get("aligned_resets"):
        first = proof["resets"][0]
        widths = dict((name, int(width or 1)) for width, name in inputs)
        for reset in proof["resets"][1:]:
            lines.append(f"  always @* assume (\\in_{reset}  == {{{widths['in_' + reset]}{{\\in_{first} }}}});")
    lines.append("endmodule")
    (work / "proof_top.v").write_text("\n".join(lines) + "\n")


def run(proof, release, source, views, build, limit):
    name = f"{proof['name']}@{release}"
    work = build / f"{proof['name']}_{release}"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.monotonic()
    try:
        prepare(proof, release, source, views, work)
    except SystemExit as error:
        return name, proof["expect"], "error", 0.0, str(error)
    environment = dict(os.environ, TMPDIR="/tmp")
    built = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=work, env=environment,
                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return name, proof["expect"], "error", time.monotonic() - start, "miter not built, see miter.log"
    try:
        if proof.get("kind") != "induction":
            harness(proof, work)
    except SystemExit as error:
        return name, proof["expect"], "error", time.monotonic() - start, str(error)
    with open(work / "sby.log", "w") as log:
        proved = subprocess.Popen(["sby", "-f", "prove.sby"], cwd=work, env=environment, stdout=log,
                                  stderr=subprocess.STDOUT, start_new_session=True)
        try:
            proved.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(proved.pid, 9)
            proved.wait()
            return name, proof["expect"], "timeout", time.monotonic() - start, f"no answer within {limit} s"
    log = (work / "sby.log").read_text()
    if proof.get("kind") == "induction":
        # a pass is a proof by k-induction; a failed base case or induction step is no proof
        base = re.findall(r"returned (\w+) for basecase", log)
        step = re.findall(r"returned (\w+) for induction", log)
        done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
        if done == [("PASS", "0")] and "successful proof by k-induction" in log and proved.returncode == 0:
            outcome = "pass"
        elif base == ["FAIL"] or step == ["FAIL"]:
            outcome = "fail"
        else:
            outcome = "error"
        return name, proof["expect"], outcome, time.monotonic() - start, f"base case {base}, induction {step}, done {done}"
    engine = re.findall(r"summary: engine_0 \(abc [^)]*\) returned (\w+)", log)
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if engine == ["PASS"] and done == [("PASS", "0")] and proved.returncode == 0:
        outcome = "pass"
    elif engine == ["FAIL"]:
        outcome = "fail"
    else:
        outcome = "error"
    return name, proof["expect"], outcome, time.monotonic() - start, f"engine {engine}, done {done}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="proofs/survivors.toml")
    parser.add_argument("--views", default="proofs/views")
    parser.add_argument("--release-1.2", dest="r12", default=".")
    parser.add_argument("--release-1.3", dest="r13", required=True)
    parser.add_argument("--build", default="build/proofs")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--limit", type=int, default=1800)
    parser.add_argument("--only", nargs="*")
    options = parser.parse_args()

    proofs = tomllib.loads(pathlib.Path(options.list).read_text())["proof"]
    if options.only:
        proofs = [proof for proof in proofs if proof["name"] in options.only]
        if not proofs:
            raise SystemExit(f"no proof named {options.only}")
    sources = {"1.2": pathlib.Path(options.r12).resolve(), "1.3": pathlib.Path(options.r13).resolve()}
    for source in sources.values():
        if not (source / "rtl").is_dir():
            raise SystemExit(f"no rtl folder in {source}")
    if not os.path.isdir(os.environ.get("PLATFORM_DIR", "")):
        raise SystemExit("PLATFORM_DIR names no folder")
    for tool in ("yosys", "sby", "yosys-abc"):
        if shutil.which(tool) is None:
            raise SystemExit(f"missing tool: {tool}")
    build = pathlib.Path(options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    views = pathlib.Path(options.views).resolve()

    jobs = [(proof, release) for proof in proofs for release in proof.get("releases", ["1.2", "1.3"])]
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda job: run(job[0], job[1], sources[job[1]], views, build, options.limit), jobs))

    failed = 0
    lines = []
    for name, expect, outcome, seconds, detail in results:
        good = outcome == expect
        failed += not good
        lines.append(f"{'PASS' if good else 'FAIL'}  {name:40s} expected {expect:5s} got {outcome:8s} {seconds:7.1f} s  {detail}")
    report = "\n".join(lines) + "\n"
    (build / "results.txt").write_text(report)
    print(report, end="")
    print(f"SURVIVOR PROOFS {'PASS' if failed == 0 else 'FAIL'}: {len(results) - failed} of {len(results)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
