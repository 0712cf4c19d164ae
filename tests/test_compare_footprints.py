"""The footprint comparison fails on a moved, reordered, respaced or missing pin."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "compare_footprints.py"

PINS = {
    "re_a": (0.0, 10.0), "re_b": (0.0, 20.0),
    "rpt_a": (None, 15.0), "rpt_b": (None, 30.0),
    "ring_a": (40.0, "top"), "ring_b": (41.0, "top"),
    "clk_core": (50.0, 0.0), "scan_in0": (60.0, 0.0),
}


def abstract(path, width, height, moves=None):
    lines = ["VERSION 5.8 ;", "MACRO lander_pucch", "  CLASS BLOCK ;", f"  SIZE {width} BY {height} ;"]
    for name, (x, y) in PINS.items():
        x = width if x is None else x
        y = height if y == "top" else y
        if moves and name in moves:
            x, y = moves[name](x, y)
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT {x - 0.04} {y - 0.01} {x + 0.04} {y + 0.01} ;",
                  "    END", f"  END {name}"]
    lines += ["  PIN VDD", "    USE POWER ;", "    PORT", "      LAYER M8 ;", "        RECT 0 0 1 1 ;",
              "    END", "  END VDD", "END lander_pucch", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")
    return path


def compare(tmp_path, **kwargs):
    released = abstract(tmp_path / "released.lef", 100.0, 50.0)
    derivative = abstract(tmp_path / "derivative.lef", kwargs.pop("width", 90.0), kwargs.pop("height", 50.0), **kwargs)
    return subprocess.run([sys.executable, str(SCRIPT), str(released), str(derivative)],
                          capture_output=True, text=True, check=False)


def test_narrower_footprint_passes(tmp_path):
    result = compare(tmp_path, moves={"ring_a": lambda x, y: (x - 3.0, y), "ring_b": lambda x, y: (x - 3.0, y)})
    assert result.returncode == 0, result.stdout


def test_moved_west_pin_fails(tmp_path):
    result = compare(tmp_path, moves={"re_a": lambda x, y: (x, y + 1.0)})
    assert result.returncode == 1 and "another height" in result.stdout


def test_reordered_north_pins_fail(tmp_path):
    result = compare(tmp_path, moves={"ring_a": lambda x, y: (x + 2.0, y)})
    assert result.returncode == 1 and "north edge: pins in another order" in result.stdout


def test_other_height_fails(tmp_path):
    result = compare(tmp_path, height=52.0)
    assert result.returncode == 1 and "height" in result.stdout


def test_pin_on_other_edge_fails(tmp_path):
    result = compare(tmp_path, moves={"clk_core": lambda x, y: (x, 50.0)})
    assert result.returncode == 1 and "another edge" in result.stdout


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.lef"), str(tmp_path / "none.lef")],
                            capture_output=True, text=True, check=False)
    assert result.returncode == 1 and "ERROR" in result.stdout


def test_respaced_north_pins_fail(tmp_path):
    result = compare(tmp_path, moves={"ring_a": lambda x, y: (x - 3.0, y), "ring_b": lambda x, y: (x - 2.5, y)})
    assert result.returncode == 1 and "north edge: pins at another spacing" in result.stdout


def test_respaced_south_pin_fails(tmp_path):
    result = compare(tmp_path, moves={"clk_core": lambda x, y: (x - 0.5, y)})
    assert result.returncode == 1 and "south edge: pins at another spacing" in result.stdout
