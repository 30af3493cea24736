import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_k4_cases.py"
PLANTED = ROOT / "tests" / "cases" / "k4_compare_planted.patch"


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
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True, timeout=300)


def test_four_candidate_cases_follow_the_five_candidate_cases():
    result = compare("--before", str(tree("K5_TREE")), "--after", str(tree("K4_TREE")))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CASES MATCH" in result.stdout
    assert "workload: 5 profiles, differing none" in result.stdout


def test_a_changed_beat_outside_the_allowed_profiles_fails(tmp_path):
    after = tree("K4_TREE")
    copy = tmp_path / "tests" / "cases"
    shutil.copytree(after / "tests" / "cases", copy)
    applied = subprocess.run(["patch", "-p1", "-s", "-d", str(tmp_path), "-i", str(PLANTED)],
                             capture_output=True, text=True)
    assert applied.returncode == 0, applied.stdout + applied.stderr

    result = compare("--before", str(tree("K5_TREE")), "--after", str(after), "--after-cases", str(copy))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "DIFFERENCE workload.expect.hex:500: profile 1 (tag 0, frame 0) changed in 1 beats" in result.stdout
    assert result.stdout.count("DIFFERENCE") == 1


def test_an_unreadable_expect_line_is_bad_input(tmp_path):
    after = tree("K4_TREE")
    copy = tmp_path / "cases"
    shutil.copytree(after / "tests" / "cases", copy)
    path = copy / "commits.expect.hex"
    lines = path.read_text().splitlines()
    lines[10] = lines[10][:-1]
    path.write_text("\n".join(lines) + "\n")

    result = compare("--before", str(tree("K5_TREE")), "--after", str(after), "--after-cases", str(copy))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "BAD INPUT" in result.stdout
