import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_3_1_cases.py"
PLANTED = ROOT / "tests" / "cases" / "r31_compare_planted.patch"

sys.path.insert(0, str(SCRIPT.parent))

from compare_3_1_cases import CHANGED_RUNS


def tree(variable):
    # the trees are built elsewhere, so a test without them fails rather than skips
    value = os.environ.get(variable)
    if not value:
        pytest.fail(f"{variable} is not set: give the folder of the tree with its generated tests/cases")
    folder = Path(value)
    if not (folder / "model" / "height_model.py").is_file() or not (folder / "tests" / "cases").is_dir():
        pytest.fail(f"{variable}={value} holds no model/height_model.py and tests/cases")
    return folder


def compare(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), "--before", str(tree("K4_TREE")), *arguments],
                          capture_output=True, text=True, timeout=300)


def copied_cases(tmp_path):
    copy = tmp_path / "tests" / "cases"
    shutil.copytree(tree("R31_TREE") / "tests" / "cases", copy)
    return copy


def set_bits(path, line, mask):
    lines = path.read_text().splitlines()
    lines[line - 1] = f"{int(lines[line - 1], 16) ^ mask:021x}"
    path.write_text("\n".join(lines) + "\n")


def test_release_3_1_cases_follow_release_3_0():
    result = compare("--after", str(tree("R31_TREE")))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CASES MATCH" in result.stdout
    assert "workload: kept, 5120 beats, bit 54 set on 0" in result.stdout
    assert "corners: kept, 5120 beats, bit 54 set on 1447" in result.stdout
    assert "ranking: changed, 5120 beats" in result.stdout
    assert "reset_pixel_odd: changed, 4096 beats" in result.stdout


def test_the_flag_on_a_row_without_a_full_list_fails(tmp_path):
    copy = copied_cases(tmp_path)
    applied = subprocess.run(["patch", "-p1", "-s", "-d", str(tmp_path), "-i", str(PLANTED)],
                             capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr

    result = compare("--after", str(tree("R31_TREE")), "--after-cases", str(copy))
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("DIFFERENCE workload.expect.hex:500: bit 54 is 1 on row 525, which has fewer than 4 groups in an "
            "enabled window") in result.stdout
    assert result.stdout.count("DIFFERENCE") == 1


def test_a_missing_flag_and_another_bit_fail(tmp_path):
    copy = copied_cases(tmp_path)

    # row 900 of the first corners profile has four groups in window 0
    set_bits(copy / "corners.expect.hex", 125, 1 << 54)
    set_bits(copy / "commits.expect.hex", 40, 1 << 53)
    result = compare("--after", str(tree("R31_TREE")), "--after-cases", str(copy))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "DIFFERENCE corners.expect.hex:125: bit 54 is 0 on row 900, which has at least 4 groups" in result.stdout
    assert "DIFFERENCE commits.expect.hex:40: bits other than 54 changed" in result.stdout
    assert result.stdout.count("DIFFERENCE") == 2


def test_a_changed_script_must_be_listed(tmp_path):
    copy = copied_cases(tmp_path)
    script = copy / "commits.script"
    script.write_text(script.read_text().replace("idle 5000", "idle 5001"))
    result = compare("--after", str(tree("R31_TREE")), "--after-cases", str(copy))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "DIFFERENCE commits.script: not byte-identical, and the run is not listed as changed" in result.stdout


def test_a_listed_run_is_held_to_the_model(tmp_path):
    copy = copied_cases(tmp_path)
    set_bits(copy / "workload.expect.hex", 700, 1 << 16)
    result = compare("--after", str(tree("R31_TREE")), "--after-cases", str(copy), "--changed", f"{CHANGED_RUNS},workload")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "DIFFERENCE workload.expect.hex: beat 699 differs from the model's for the script" in result.stdout
    assert result.stdout.count("DIFFERENCE") == 1


def test_an_unreadable_expect_line_is_bad_input(tmp_path):
    copy = copied_cases(tmp_path)
    path = copy / "commits.expect.hex"
    lines = path.read_text().splitlines()
    lines[10] = lines[10][:-1]
    path.write_text("\n".join(lines) + "\n")

    result = compare("--after", str(tree("R31_TREE")), "--after-cases", str(copy))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "BAD INPUT" in result.stdout
