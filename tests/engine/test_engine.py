import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FILE_LIST = os.path.join(ROOT, "tests", "engine", "beam_engine.f")
VECTORS = os.path.join(ROOT, "tests", "engine", "engine_vectors.py")


def sources(replace=None):
    with open(FILE_LIST) as handle:
        paths = [line.strip() for line in handle if line.strip()]
    replace = replace or {}
    return [replace.get(path, os.path.join(ROOT, path)) for path in paths]


def vectors(folder, beats, seed):
    command = [sys.executable, VECTORS, "--output", str(folder), "--beats", str(beats), "--seed", str(seed), "--overrun"]
    subprocess.run(command, check=True, capture_output=True, text=True, timeout=600)


def simulate(folder, multipliers, files):
    verilator = shutil.which("verilator")
    assert verilator, "the testbench needs verilator on PATH"
    build = folder / ("verilator_m%d" % multipliers)
    command = [verilator, "--binary", "--timing", "-j", "3", "--top-module", "beam_engine_tb",
               "-GMULTIPLIERS=%d" % multipliers, "-Mdir", str(build), "-o", "beam_engine_tb"] + files
    built = subprocess.run(command, capture_output=True, text=True, timeout=1200, cwd=ROOT)
    assert built.returncode == 0, built.stdout[-4000:] + built.stderr[-4000:]
    return subprocess.run([str(build / "beam_engine_tb"), "+vectors=%s" % folder, "+seed=%d" % multipliers],
                          capture_output=True, text=True, timeout=1200, cwd=ROOT)


@pytest.mark.parametrize("multipliers", [4, 5, 6])
def test_engine_matches_model(tmp_path, multipliers):
    vectors(tmp_path, 1500, 7)
    run = simulate(tmp_path, multipliers, sources())
    assert run.returncode == 0, run.stdout[-4000:]
    assert " 0 failed" in run.stdout, run.stdout[-4000:]


def test_broken_table_fails(tmp_path):
    # swap the operand selects of one multiply in a copy of the four-multiplier package
    sys.path.insert(0, os.path.join(ROOT, "gen"))
    import schedule
    latencies = tuple(schedule.unit_latency(name) for name in ("fp_mul", "fp_add", "fp_rsqrt"))
    machine = schedule.Machine(4, latencies, schedule.MUX_BOUND, schedule.BOUND, schedule.SEND_TIME)
    plan = schedule.build_plan(machine, schedule.Graph(), "none")
    schedule.layout(plan)
    schedule.build_rows(plan, "table")
    name, text = schedule.emit(plan)
    broken = tmp_path / (name + ".sv")
    broken.write_text(text)

    vectors(tmp_path, 200, 3)
    run = simulate(tmp_path, 4, sources({"rtl/%s.sv" % name: str(broken)}))
    assert run.returncode != 0
    assert "differs from the reference model" in run.stdout + run.stderr
