"""The layout digest passes only the DEF it was written from."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "floorplan_bad.def"
SCRIPT = ROOT / "scripts" / "def_digest.py"


def digest(path, kept=None):
    command = [sys.executable, str(SCRIPT), str(path)] + (["--check", str(kept)] if kept else [])
    return subprocess.run(command, capture_output=True, text=True, check=False)


def keep(tmp_path, path):
    kept = tmp_path / "kept.sha256"
    kept.write_text("# digest\n" + digest(path).stdout)
    return kept


def test_same_layout_passes(tmp_path):
    kept = keep(tmp_path, CASE)
    result = digest(CASE, kept)
    assert result.returncode == 0 and "PASS" in result.stdout, result.stdout


def test_header_is_left_out(tmp_path):
    kept = keep(tmp_path, CASE)
    other = tmp_path / "other.def"
    other.write_text(CASE.read_text().replace("VERSION 5.8 ;", "VERSION 5.7 ;"))
    assert digest(other, kept).returncode == 0


def test_moved_cell_fails(tmp_path):
    kept = keep(tmp_path, CASE)
    text = CASE.read_text()
    start = text.index("COMPONENTS")
    placed = text.index("PLACED ( ", start) + len("PLACED ( ")
    moved = tmp_path / "moved.def"
    moved.write_text(text[:placed] + "1" + text[placed:])
    result = digest(moved, kept)
    assert result.returncode == 1 and "FAIL" in result.stdout, result.stdout


def test_cut_off_layout_fails(tmp_path):
    kept = keep(tmp_path, CASE)
    cut = tmp_path / "cut.def"
    cut.write_text(CASE.read_text().split("END COMPONENTS")[0])
    result = digest(cut, kept)
    assert result.returncode == 1 and "ERROR" in result.stdout


def test_bad_digest_file_fails(tmp_path):
    kept = tmp_path / "kept.sha256"
    kept.write_text("not a digest\n")
    assert digest(CASE, kept).returncode == 1
