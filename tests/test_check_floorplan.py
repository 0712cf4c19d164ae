"""The floorplan check fails on a bad layout and on a missing one."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BAD = ROOT / "tests" / "cases" / "floorplan_bad.def"


def run_check(floorplan, placed):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--settings", str(ROOT / "flow" / "settings.tcl"), str(ROOT / "flow" / "footprints" / "released.tcl"),
               "--floorplan", str(floorplan), "--placed", str(placed)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_bad_layout_fails():
    result = run_check(BAD, BAD)
    assert result.returncode == 1, result.stdout
    for check in ("utilization", "keep-outs", "pin sides", "pin layers", "macros", "scan chains"):
        assert f"FAIL {check}:" in result.stdout, result.stdout
    assert result.stdout.rstrip().endswith("check_floorplan: FAIL")


def test_missing_layout_fails():
    result = run_check(BAD, ROOT / "tests" / "cases" / "no_such_layout.def")
    assert result.returncode == 1
    assert result.stdout.startswith("ERROR missing DEF")


def test_unparsed_layout_fails(tmp_path):
    broken = tmp_path / "broken.def"
    broken.write_text(BAD.read_text().replace("COMPONENTS 4 ;", "SHAPES 1 ;\nCOMPONENTS 4 ;"))
    result = run_check(broken, broken)
    assert result.returncode == 1
    assert result.stdout.startswith("ERROR") and "unparsed line" in result.stdout


def test_missing_footprint_setting_fails():
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--settings", str(ROOT / "flow" / "settings.tcl"),
               "--floorplan", str(BAD), "--placed", str(BAD)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert result.stdout.startswith("ERROR") and "no setting" in result.stdout
