"""The scan enable check passes a buffered tree and fails on each way a tree can go wrong."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

LIBERTY = """
library (small) {
  cell (BUFx2) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (INVx1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (NAND2x1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }
  cell (SDFHx1) {
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
  }
  cell (DFFHQNx1) {
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (ICGx1) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK & IQ"; }
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L ";
    }
  }
  cell (fakeram) {
    pin (clk) { direction : input; }
    bus (rd_out) {
      bus_type : rd_out;
      direction : output;
    }
    bus (addr_in) {
      bus_type : addr_in;
      direction : input;
    }
  }
}
"""

GOOD = r"""
module block (clk, scan_en, scan_mode, scan_in, data, scan_out);
 input clk;
 input scan_en;
 input scan_mode;
 input scan_in;
 input [1:0] data;
 output scan_out;
 wire enable_0;
 wire enable_1;
 wire gated;
 wire \first$_DFF_P_q ;
 wire [1:0] read;

 BUFx2 enable_0_buffer (.A(scan_en),
    .Y(enable_0));
 BUFx2 enable_1_buffer (.A(enable_0),
    .Y(enable_1));
 ICGx1 \unit.gate  (.CLK(clk),
    .ENA(data[0]),
    .SE(scan_mode),
    .GCLK(gated));
 SDFHx1 \first$_DFF_P_  (.CLK(gated),
    .D(data[1]),
    .SE(enable_1),
    .SI(scan_in),
    .QN(\first$_DFF_P_q ));
 SDFHx1 \second$_DFF_P_  (.CLK(clk),
    .D(read[0]),
    .SE(enable_0),
    .SI(\first$_DFF_P_q ),
    .QN(scan_out));
 fakeram memory (.clk(clk),
    .addr_in({data[1], data[0]}),
    .rd_out(read));
endmodule
"""


def run_check(tmp_path, netlist, liberty=LIBERTY):
    liberty_path = tmp_path / "small.lib"
    liberty_path.write_text(liberty)
    netlist_path = tmp_path / "block.v"
    netlist_path.write_text(netlist)
    command = [sys.executable, str(ROOT / "scripts" / "check_scan_enable.py"), str(netlist_path),
               "--liberty", str(liberty_path)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_buffered_tree_passes(tmp_path):
    result = run_check(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout
    assert "PASS scan enable: 2 scan flops with SE on scan_en, through at most 2 buffers" in result.stdout
    assert "PASS test enable: 1 clock gates" in result.stdout
    assert result.stdout.rstrip().endswith("check_scan_enable block: PASS")


@pytest.mark.parametrize("old, new, message", [
    (".SE(enable_1)", ".SE(data[1])", "comes from port data[1]"),
    (".SE(enable_1)", ".SE(scan_mode)", "comes from port scan_mode"),
    (".SE(enable_1)", ".SE(1'b1)", "tied to 1'b1"),
    ("BUFx2 enable_1_buffer (.A(enable_0),", "INVx1 enable_1_buffer (.A(enable_0),", "an inverter, INVx1"),
    ("BUFx2 enable_1_buffer (.A(enable_0),", "NAND2x1 enable_1_buffer (.A(enable_0), .B(scan_mode),",
     "a cell other than a buffer, NAND2x1"),
    (".SE(scan_mode),", ".SE(enable_0),", "clock gate unit.gate: SE does not reach scan_mode"),
    (".SE(enable_0),\n    .SI(\\first", ".SI(\\first", "SE is not connected"),
])
def test_broken_tree_fails(tmp_path, old, new, message):
    assert old in GOOD
    result = run_check(tmp_path, GOOD.replace(old, new, 1))
    assert result.returncode == 1, result.stdout
    assert message in result.stdout, result.stdout
    assert result.stdout.rstrip().endswith("check_scan_enable block: FAIL")


def test_flop_without_scan_fails(tmp_path):
    plain = " DFFHQNx1 plain (.CLK(clk),\n    .D(data[0]),\n    .QN());\n"
    netlist = GOOD.replace(" fakeram memory", plain + " fakeram memory")
    result = run_check(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL other flops: 1 sequential cells" in result.stdout
    assert "sequential cell without scan: DFFHQNx1 plain" in result.stdout


def test_no_scan_flop_fails(tmp_path):
    netlist = """
module block (scan_en, scan_mode, out);
 input scan_en;
 input scan_mode;
 output out;
 BUFx2 enable_buffer (.A(scan_en),
    .Y(out));
endmodule
"""
    result = run_check(tmp_path, netlist)
    assert result.returncode == 1
    assert "no scan flop in the netlist" in result.stdout


def test_unknown_cell_fails(tmp_path):
    result = run_check(tmp_path, GOOD.replace("BUFx2 enable_0_buffer", "BUFx9 enable_0_buffer"))
    assert result.returncode == 1
    assert result.stdout.startswith("ERROR") and "BUFx9 is in no Liberty file" in result.stdout


def test_unparsed_netlist_fails(tmp_path):
    result = run_check(tmp_path, GOOD.replace(" wire enable_0;", " wire enable_0 = scan_en;"))
    assert result.returncode == 1
    assert result.stdout.startswith("ERROR unparsed netlist")


def test_missing_netlist_fails(tmp_path):
    liberty_path = tmp_path / "small.lib"
    liberty_path.write_text(LIBERTY)
    command = [sys.executable, str(ROOT / "scripts" / "check_scan_enable.py"), str(tmp_path / "none.v"),
               "--liberty", str(liberty_path)]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert result.stdout.startswith("ERROR")


def test_missing_port_fails(tmp_path):
    result = run_check(tmp_path, GOOD.replace("input scan_en;", "input scan_enable;"))
    assert result.returncode == 1
    assert result.stdout.startswith("ERROR")
