"""The port skew check passes within its bound and fails on every bad report."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

GOOD = """\
port skew func slow
clock clk_core sinks 4 mean 250.000
clock clk_ring sinks 2 mean 260.000
register re_in front_end.slices.beat_valid$_DFF_P_/CLK clk_core 262.500 12.500
register re_in front_end.slices.beat_last$_DFF_P_/CLK clk_core 240.000 10.000
group re_in registers 2 gates 0
gated rpt_in report_path.entry[0].value[3]$_DFF_P_/CLK clk_core 255.000 5.000
gate rpt_in report_path.entry[0].gate.gate/CLK clk_core 160.000 90.000
group rpt_in registers 1 gates 1
register ring_out ring_node.ring_out_valid$_DFF_P_/CLK clk_ring 261.500 1.500
group ring_out registers 1 gates 0
end
"""


def write(folder, text, name="9_port_skew_func_slow.rpt"):
    path = folder / name
    path.write_text(text)
    return path


def run_check(*arguments):
    command = [sys.executable, str(ROOT / "scripts" / "check_port_skew.py"), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_good_report_passes(tmp_path):
    result = run_check(write(tmp_path, GOOD))
    assert result.returncode == 0, result.stdout
    assert "PORT SKEW PASS: worst 12.5 ps at front_end.slices.beat_valid" in result.stdout
    assert "90.0  report_path.entry[0].gate.gate/CLK (clock gate, not judged)" in result.stdout


def test_bound_below_the_worst_register_fails(tmp_path):
    result = run_check("--limit-ps", 12, write(tmp_path, GOOD))
    assert result.returncode == 1
    assert "FAIL: front_end.slices.beat_valid$_DFF_P_/CLK is 12.5 ps" in result.stdout
    assert not any("beat_last" in line for line in result.stdout.splitlines() if line.startswith("FAIL:"))
    assert "PORT SKEW FAIL" in result.stdout


def test_gated_register_is_judged(tmp_path):
    text = GOOD.replace("255.000 5.000", "290.000 40.000")
    result = run_check(write(tmp_path, text))
    assert result.returncode == 1
    assert "FAIL: report_path.entry[0].value[3]$_DFF_P_/CLK is 40.0 ps" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_check(write(tmp_path, GOOD), tmp_path / "9_port_skew_shift_fast.rpt")
    assert result.returncode == 1
    assert "missing" in result.stdout


def bad(tmp_path, text, message):
    result = run_check(write(tmp_path, text))
    assert result.returncode == 1, result.stdout
    assert message in result.stdout, result.stdout


def test_unparsed_line_fails(tmp_path):
    bad(tmp_path, GOOD.replace("group ring_out", "Error: timer stopped\ngroup ring_out"), "unparsed line")


def test_report_cut_short_fails(tmp_path):
    bad(tmp_path, GOOD.replace("end\n", ""), "no end line")


def test_empty_report_fails(tmp_path):
    bad(tmp_path, "", "empty")


def test_skew_that_does_not_follow_fails(tmp_path):
    bad(tmp_path, GOOD.replace("262.500 12.500", "262.500 2.500"), "does not follow")


def test_group_without_registers_fails(tmp_path):
    text = GOOD.replace(
        "group ring_out registers 1 gates 0\n",
        "group ring_out registers 1 gates 0\ngroup scan_out registers 0 gates 0\n")
    bad(tmp_path, text, "port group scan_out reaches no register")


def test_count_that_disagrees_fails(tmp_path):
    bad(tmp_path, GOOD.replace("group re_in registers 2", "group re_in registers 3"), "group re_in lists")


def test_register_of_unknown_clock_fails(tmp_path):
    bad(tmp_path, GOOD.replace("clk_ring 261.500", "clk_test 261.500"), "clk_test has no mean")


def test_header_that_disagrees_with_the_name_fails(tmp_path):
    result = run_check(write(tmp_path, GOOD, name="9_port_skew_shift_slow.rpt"))
    assert result.returncode == 1
    assert "header names func slow" in result.stdout
