import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
GENERATOR = os.path.join(ROOT, "gen", "schedule.py")


def generate(*options, output):
    command = [sys.executable, GENERATOR, "--output", str(output)] + list(options)
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def test_committed_packages_match(tmp_path):
    result = generate("--check", output=os.path.join(ROOT, "rtl"))
    assert result.returncode == 0, result.stderr


@pytest.mark.parametrize("fault, message", [
    ("drop-dependence", "before"),
    ("resource", "issues"),
    ("bound", "beyond the 96-cycle bound"),
    ("register", "holds"),
    ("mux", "more than 4"),
    ("egress", "output slot is held"),
    ("table", "simulation of the tables differs"),
])
def test_fault_is_caught(tmp_path, fault, message):
    result = generate("--multipliers", "4", "--fault", fault, output=tmp_path)
    assert result.returncode != 0
    assert message in result.stderr, result.stderr
    assert not list(tmp_path.iterdir())
