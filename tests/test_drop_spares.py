"""Free spare flops are left out of the proof's candidate, and nothing else."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "scripts" / "drop_spares.py"

NETLIST = """module lander_pucch (clk_core, scan_in, d, q);
  input clk_core;
  input scan_in;
  input d;
  output q;
  wire low;
  wire spare_q;
  wire chain;
  wire used_q;

  TIELOx1_ASAP7_75t_L spare_g00_tielo_0 (.L(low));
  SDFHx1_ASAP7_75t_L spare_g00_flop_0 (.CLK(clk_core),
    .D(low),
    .QN(spare_q),
    .SE(scan_in),
    .SI(spare_q));
  BUFx2_ASAP7_75t_L chain_buffer (.A(spare_q),
    .Y(chain));
  SDFHx1_ASAP7_75t_L core_value (.CLK(clk_core),
    .D(d),
    .QN(q),
    .SE(scan_in),
    .SI(chain));
  SDFHx1_ASAP7_75t_L spare_g00_flop_1 (.CLK(clk_core),
    .D(d),
    .QN(used_q),
    .SE(scan_in),
    .SI(q));
endmodule
"""


def run(tmp_path, text):
    source = tmp_path / "in.v"
    source.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(tmp_path / "out.v")],
                            capture_output=True, text=True)
    return result, tmp_path / "out.v"


def test_free_spare_flop_is_dropped(tmp_path):
    result, output = run(tmp_path, NETLIST)
    assert result.returncode == 0, result.stderr
    assert "1 free spare flops left out" in result.stdout
    text = output.read_text()
    assert "spare_g00_flop_0" not in text
    assert "assign spare_q = 1'b0;" in text
    assert "spare_g00_flop_1" in text and "core_value" in text and "chain_buffer" in text


def test_spare_flop_on_logic_fails(tmp_path):
    text = NETLIST.replace(".Y(chain));", ".Y(chain));\n  NAND2x1_ASAP7_75t_L logic (.A(spare_q),\n    .B(d),\n    .Y(gate));")
    result, _ = run(tmp_path, text)
    assert result.returncode == 1
    assert "reaches logic/A, not only scan inputs" in result.stderr


def test_spare_flop_of_another_cell_fails(tmp_path):
    text = NETLIST.replace("SDFHx1_ASAP7_75t_L spare_g00_flop_0", "DFFHQNx1_ASAP7_75t_L spare_g00_flop_0")
    result, _ = run(tmp_path, text)
    assert result.returncode == 1
    assert "is a DFFHQNx1_ASAP7_75t_L" in result.stderr
