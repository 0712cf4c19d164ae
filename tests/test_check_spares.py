"""The spare cell check passes two good groups, free or partly used, and fails on each way a group can go wrong."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"

# Small library
CELLS = {
    "SDFHx1_ASAP7_75t_L": (1.35, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}),
    "NAND2x1_ASAP7_75t_L": (0.324, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "NOR2x1_ASAP7_75t_L": (0.324, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "INVx1_ASAP7_75t_L": (0.162, {"A": "INPUT", "Y": "OUTPUT"}),
    "AOI22x1_ASAP7_75t_L": (0.54, {"A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "B2": "INPUT", "Y": "OUTPUT"}),
    "OAI22x1_ASAP7_75t_L": (0.54, {"A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "B2": "INPUT", "Y": "OUTPUT"}),
    "BUFx2_ASAP7_75t_L": (0.27, {"A": "INPUT", "Y": "OUTPUT"}),
    "TIEHIx1_ASAP7_75t_L": (0.162, {"H": "OUTPUT"}),
    "TIELOx1_ASAP7_75t_L": (0.162, {"L": "OUTPUT"}),
    "ICGx1_ASAP7_75t_L": (0.972, {"CLK": "INPUT", "ENA": "INPUT", "SE": "INPUT", "GCLK": "OUTPUT"}),
}
MACRO_PINS = {"clk": "INPUT", "addr_in[0]": "INPUT", "rd_out[0]": "OUTPUT"}


def small_lef():
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS",
             "PROPERTYDEFINITIONS", "  MACRO width INTEGER ;", "END PROPERTYDEFINITIONS",
             "SITE asap7sc7p5t", "  CLASS CORE ;", "  SIZE 0.054 BY 0.270 ;", "END asap7sc7p5t"]
    macros = {name: ("CORE", width, 0.27, pins) for name, (width, pins) in CELLS.items()}
    macros["ram_small"] = ("BLOCK", 4.0, 2.0, MACRO_PINS)
    macros["ram_wide"] = ("BLOCK", 26.0, 10.8, MACRO_PINS)
    for name, (kind, width, height, pins) in macros.items():
        lines += [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width} BY {height} ;"]
        if kind == "CORE":
            lines.append("  SITE asap7sc7p5t ;")
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    PORT", "      LAYER M1 ;",
                      "      RECT 0 0 0.018 0.1 ;", "    END", f"  END {pin}"]
        lines += ["  OBS", "    LAYER M1 ;", "    RECT 0 0 0.01 0.01 ;", "  END", f"END {name}"]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


# Small layout: 40 rows of 1112 sites, 60 by 10.8 um, two spare groups
UNITS = 1000
ROW_X = 2000
ROW_Y = 1080
ROWS = 40
SITES = 1112
GROUP_ROW_Y = ROW_Y + 20 * 270
GROUP_X = {"00": 12680, "01": 42680}
KINDS = [("flop", "SDFHx1_ASAP7_75t_L", 2), ("nand2", "NAND2x1_ASAP7_75t_L", 4), ("nor2", "NOR2x1_ASAP7_75t_L", 4),
         ("inv", "INVx1_ASAP7_75t_L", 2), ("aoi22", "AOI22x1_ASAP7_75t_L", 2), ("oai22", "OAI22x1_ASAP7_75t_L", 2),
         ("buf", "BUFx2_ASAP7_75t_L", 2), ("tiehi", "TIEHIx1_ASAP7_75t_L", 1), ("tielo", "TIELOx1_ASAP7_75t_L", 1)]
RAM = "front_end.buffer.macro[0].ram.macro"


class Design:
    def __init__(self):
        self.components = {}
        self.ports = {}
        self.nets = {}

    def add(self, name, master, x, y, status="PLACED", orient="N"):
        self.components[name] = [master, status, x, y, orient]

    def disconnect(self, instance, pin):
        for terms in self.nets.values():
            if (instance, pin) in terms:
                terms.remove((instance, pin))

    def connect(self, net, instance, pin):
        self.disconnect(instance, pin)
        self.nets.setdefault(net, []).append((instance, pin))

    def rename(self, old, new):
        self.components[new] = self.components.pop(old)
        for terms in self.nets.values():
            terms[:] = [(new if instance == old else instance, pin) for instance, pin in terms]

    def remove(self, instance):
        del self.components[instance]
        for terms in self.nets.values():
            terms[:] = [term for term in terms if term[0] != instance]

    def text(self):
        def escape(name):
            return name.replace("[", "\\[").replace("]", "\\]")

        lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN block ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 64000 13000 ) ;"]
        for row in range(ROWS):
            orient = "FS" if row % 2 == 0 else "N"
            lines.append(f"ROW ROW_{row} asap7sc7p5t {ROW_X} {ROW_Y + 270 * row} {orient} "
                         f"DO {SITES} BY 1 STEP 54 0 ;")
        lines += ["TRACKS X 9 DO 1700 STEP 36 LAYER M1 ;", "VIAS 1 ;",
                  "    - via_wide + VIARULE M2_M1 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + ROWCOL 1 3 ;", "END VIAS"]
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, status, x, y, orient) in self.components.items():
            source = "+ SOURCE DIST " if status == "FIXED" else ""
            lines.append(f"    - {escape(name)} {master} {source}+ {status} ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports)} ;")
        for name, direction in self.ports.items():
            lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                      "        + LAYER M4 ( -42 -12 ) ( 42 12 )", "        + FIXED ( 42 6000 ) N ;"]
        lines.append("END PINS")
        lines += ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
                  "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 1080 ) ( 62048 1080 ) ;", "END SPECIALNETS"]
        nets = {name: terms for name, terms in self.nets.items() if terms}
        lines.append(f"NETS {len(nets)} ;")
        for number, (name, terms) in enumerate(nets.items()):
            words = [f"( PIN {pin} )" if instance == "PIN" else f"( {escape(instance)} {pin} )"
                     for instance, pin in terms]
            net = name if name in self.ports else escape(name)
            first, rest = words[:3], words[3:]
            lines.append(f"    - {net} {' '.join(first)}")
            if rest:
                lines.append(f"      {' '.join(rest)}")
            if number % 2:
                lines += ["      + USE SIGNAL", "      + ROUTED M2 ( 2000 3000 ) ( * 3600 )",
                          "      NEW M3 ( 2000 3600 ) ( 2400 * ) VIA23", "      NEW M1 ( 2400 3600 ) VIA12 ;"]
            else:
                lines[-1] += " + USE SIGNAL ;"
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"


def good_design():
    design = Design()
    for port, direction in [("clk_core", "INPUT"), ("scan_en", "INPUT"), ("scan_mode", "INPUT"),
                            ("scan_in[0]", "INPUT"), ("data_in", "INPUT"), ("scan_out[0]", "OUTPUT"),
                            ("data_out", "OUTPUT")]:
        design.ports[port] = direction
        design.connect(port, "PIN", port)

    for group, start in GROUP_X.items():
        x = start
        for kind, master, count in KINDS:
            for index in range(count):
                name = f"spare_g{group}_{kind}_{index}"
                design.add(name, master, x, GROUP_ROW_Y, status="FIXED")
                x += round(CELLS[master][0] * UNITS)
                for pin, direction in CELLS[master][1].items():
                    if direction == "INPUT" and kind != "flop":
                        design.connect(f"spare_g{group}_low", name, pin)
        design.connect(f"spare_g{group}_low", f"spare_g{group}_tielo_0", "L")
        for index in range(2):
            flop = f"spare_g{group}_flop_{index}"
            design.connect(f"spare_g{group}_low", flop, "D")
            design.connect("scan_enable", flop, "SE")
            design.connect("clk_core" if group == "00" else "clock_leaf", flop, "CLK")

    # Clock, scan enable and a gated leaf
    design.add("clock_buffer", "BUFx2_ASAP7_75t_L", 30000, 3240)
    design.connect("clk_core", "clock_buffer", "A")
    design.connect("clock_leaf", "clock_buffer", "Y")
    design.add("core.gate", "ICGx1_ASAP7_75t_L", 20000, 3240)
    design.connect("clk_core", "core.gate", "CLK")
    design.connect("data_in", "core.gate", "ENA")
    design.connect("scan_mode", "core.gate", "SE")
    design.connect("gated_clock", "core.gate", "GCLK")
    design.add("scan_enable_buffer", "BUFx2_ASAP7_75t_L", 8000, 3240)
    design.connect("scan_en", "scan_enable_buffer", "A")
    design.connect("scan_enable", "scan_enable_buffer", "Y")

    # Functional flop and macro
    value = "core.value[3]$_DFF_P_"
    design.add(value, "SDFHx1_ASAP7_75t_L", 24000, 4050)
    design.connect("gated_clock", value, "CLK")
    design.connect("data_in", value, "D")
    design.connect("scan_enable", value, "SE")
    design.add("out_buffer", "BUFx2_ASAP7_75t_L", 61000, 6000)
    design.connect("data_out", "out_buffer", "Y")
    design.add(RAM, "ram_small", 26000, 8100, status="FIXED", orient="FN")
    design.connect("clk_core", RAM, "clk")
    design.connect("data_in", RAM, "addr_in[0]")
    design.connect("front_end.buffer.read[0]", RAM, "rd_out[0]")
    design.connect("front_end.buffer.read[0]", "out_buffer", "A")

    # Scan chain: scan_in[0], value, both flops of group 00, an inverter, both flops of group 01, scan_out[0]
    design.add("chain_inverter", "INVx1_ASAP7_75t_L", 32000, 6480)
    design.add("chain_buffer", "BUFx2_ASAP7_75t_L", 61000, 5940)
    chain = [("PIN", "scan_in[0]"), (value, None), ("spare_g00_flop_0", None), ("spare_g00_flop_1", None),
             ("chain_inverter", "A"), ("spare_g01_flop_0", None), ("spare_g01_flop_1", None), ("chain_buffer", "A")]
    design.connect("scan_in[0]", value, "SI")
    for number, ((source, _), (target, pin)) in enumerate(zip(chain[1:], chain[2:])):
        net = f"chain_{number}" if source != value else "core.value[3]"
        output = "Y" if source == "chain_inverter" else "QN"
        design.connect(net, source, output)
        design.connect(net, target, pin or "SI")
    design.connect("scan_out[0]", "chain_buffer", "Y")
    return design


# Later revision: a metal change uses a NAND2, an inverter, a flop and a TIELO
def used_design():
    design = good_design()
    design.connect("data_in", "spare_g00_nand2_0", "A")
    design.connect("core.value[3]", "spare_g00_nand2_0", "B")
    design.connect("eco_nand", "spare_g00_nand2_0", "Y")
    design.connect("eco_nand", "spare_g00_inv_0", "A")
    design.connect("eco_value", "spare_g00_inv_0", "Y")
    design.connect("eco_value", "core.value[3]$_DFF_P_", "D")
    design.connect("eco_value", "spare_g01_flop_0", "D")
    design.connect("spare_g01_low", "core.gate", "ENA")
    design.connect("spare_g00_high", "spare_g00_tiehi_0", "H")
    design.connect("spare_g00_high", "spare_g00_nor2_1", "A")
    return design


def run_check(tmp_path, design, *options, lef=None, edit=None):
    def_path = tmp_path / "block.def"
    text = design.text()
    def_path.write_text(edit(text) if edit else text)
    if lef is None:
        lef_path = tmp_path / "small.lef"
        lef_path.write_text(small_lef())
        lef = [lef_path]
    command = [sys.executable, str(ROOT / "scripts" / "check_spares.py"), str(def_path), "--lef", *map(str, lef),
               *map(str, options)]
    return subprocess.run(command, capture_output=True, text=True, check=False, timeout=120)


def passes(result):
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.rstrip().endswith("spare cells: PASS")


def fails(result, message):
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout, result.stdout
    assert result.stdout.rstrip().endswith("spare cells: FAIL")


def test_free_groups_pass(tmp_path):
    result = run_check(tmp_path, good_design(), "--min-groups", 2, "--report", tmp_path / "spares.rpt")
    passes(result)
    assert "PASS groups: 2 groups, 40 spare cells, 20 in a full group, at least 2 groups required" in result.stdout
    assert "PASS placement: 40 of 40 spare cells FIXED" in result.stdout
    assert "PASS tied inputs: gates 32 free and 0 used, flops 4 free and 0 used" in result.stdout
    assert "PASS spare flops: 4 flops (0 on clk_ring, 0 used), 0 off a scan chain, scan_en or an ungated leaf " \
           "of their clock" in result.stdout
    assert "placement sites, 2 of 2 groups with a free flop" in result.stdout
    assert "is 15.96 um from group 01, 0 beyond 20 um" in result.stdout
    assert (tmp_path / "spares.rpt").read_text() == result.stdout


def test_used_spares_pass(tmp_path):
    result = run_check(tmp_path, used_design())
    passes(result)
    assert "gates 30 free and 2 used, flops 3 free and 1 used, tie cells 3 free and 1 used" in result.stdout


def test_kit_lef_passes(tmp_path):
    design = good_design()
    design.components[RAM][0] = "fakeram7_64x28"
    lef = [KIT_LEF / "asap7sc7p5t_28_L_1x_220121a.lef", KIT_LEF / "fakeram7_64x28.lef"]
    passes(run_check(tmp_path, design, lef=lef))


def test_distance_counts_every_site(tmp_path):
    result = run_check(tmp_path, good_design())
    sites = ROWS * SITES
    under_ram = 0
    for row in range(ROWS):
        bottom = ROW_Y + 270 * row
        if bottom < 8100 + 2000 + 2000 and bottom + 270 > 8100 - 2000:
            under_ram += sum(1 for site in range(SITES) if 24000 < ROW_X + 54 * site + 54
                             and ROW_X + 54 * site < 32000)
    assert f"PASS distance: {sites - under_ram} placement sites" in result.stdout, result.stdout


def remove_cell(design):
    design.remove("spare_g01_nor2_3")


def wrong_master(design):
    design.components["spare_g00_inv_1"][0] = "BUFx2_ASAP7_75t_L"


def bad_name(design):
    design.rename("spare_g00_nand2_0", "spare_g0_nand20")


def leading_zero(design):
    design.rename("spare_g00_nand2_0", "spare_g00_nand2_00")


def gap_in_numbers(design):
    for name in [name for name in design.components if name.startswith("spare_g01_")]:
        design.rename(name, name.replace("spare_g01_", "spare_g02_"))


def tie_scan_input(design):
    design.connect("spare_g01_low", "spare_g01_flop_0", "SI")


def open_scan_input(design):
    design.disconnect("spare_g01_flop_0", "SI")


def open_scan_output(design):
    design.disconnect("spare_g01_flop_1", "QN")


def scan_enable_off(design):
    design.connect("data_in", "spare_g01_flop_1", "SE")


def gated_leaf(design):
    design.connect("gated_clock", "spare_g00_flop_1", "CLK")


def floating_input(design):
    design.disconnect("spare_g00_nand2_1", "B")


def input_on_logic(design):
    design.connect("data_in", "spare_g01_aoi22_0", "B2")


def floating_flop_input(design):
    design.disconnect("spare_g00_flop_0", "D")


def used_input_open(design):
    design.disconnect("spare_g00_nand2_0", "A")


def both_flops_used(design):
    design.connect("data_in", "spare_g01_flop_0", "D")
    design.connect("data_in", "spare_g01_flop_1", "D")


def placed_not_fixed(design):
    design.components["spare_g00_aoi22_1"][1] = "PLACED"


@pytest.mark.parametrize("change, message", [
    (remove_cell, "group 01 lacks nor23"),
    (wrong_master, "spare_g00_inv_1 is BUFx2_ASAP7_75t_L, not INVx1_ASAP7_75t_L"),
    (bad_name, "spare_g0_nand20 does not read as spare_g<NN>_<kind><index>"),
    (leading_zero, "spare_g00_nand2_00 does not read as spare_g<NN>_<kind><index>"),
    (gap_in_numbers, "groups are not numbered from 00 without gaps: no 01"),
    (placed_not_fixed, "FAIL placement: 39 of 40 spare cells FIXED"),
    (placed_not_fixed, "spare_g00_aoi22_1 is PLACED"),
    (tie_scan_input, "spare_g01_flop_0: SI off the chain, driven by TIELOx1_ASAP7_75t_L spare_g01_tielo_0/L"),
    (open_scan_input, "spare_g01_flop_0: SI off the chain, not connected"),
    (open_scan_output, "spare_g01_flop_1: QN reaches no scan flop SI and no scan_out port"),
    (scan_enable_off, "spare_g01_flop_1: SE does not reach scan_en through buffers, driven by port data_in"),
    (gated_leaf, "spare_g00_flop_1: CLK is not an ungated clk_core leaf, on a gated leaf behind "
                 "ICGx1_ASAP7_75t_L core.gate/GCLK"),
    (floating_input, "free spare_g00_nand2_1: input B is open, not tied"),
    (input_on_logic, "free spare_g01_aoi22_0: input B2 is on net data_in driven by port data_in, not tied"),
    (floating_flop_input, "free flop spare_g00_flop_0: D is open, not tied"),
    (both_flops_used, "placement sites are farther than 20 um from a group with a free flop"),
])
def test_bad_spares_fail(tmp_path, change, message):
    design = good_design()
    change(design)
    fails(run_check(tmp_path, design), message)


def test_used_gate_with_open_input_fails(tmp_path):
    design = used_design()
    used_input_open(design)
    fails(run_check(tmp_path, design), "used spare_g00_nand2_0: input A is open")


def test_distance_bound_fails(tmp_path):
    result = run_check(tmp_path, good_design(), "--max-distance-um", 12)
    fails(result, "FAIL distance:")
    assert "placement sites are farther than 12 um" in result.stdout


def test_sites_under_a_macro_halo_are_not_counted(tmp_path):
    design = good_design()
    both_flops_used(design)
    design.components[RAM][0] = "ram_wide"
    design.components[RAM][2:4] = [38000, ROW_Y]
    passes(run_check(tmp_path, design))
    fails(run_check(tmp_path, design, "--macro-halo-um", 0), "farther than 20 um")


def test_too_few_groups_fail(tmp_path):
    fails(run_check(tmp_path, good_design(), "--min-groups", 3), "2 groups, at least 3 are required")


def test_design_without_spares_fails(tmp_path):
    design = good_design()
    for name in [name for name in design.components if name.startswith("spare_")]:
        design.remove(name)
    fails(run_check(tmp_path, design), "FAIL groups: no spare cells in")


def inserted(before, line):
    return lambda text: text.replace(before, line + "\n" + before, 1)


@pytest.mark.parametrize("edit, message", [
    (inserted("END COMPONENTS", "    spare_g00_extra BUFx2_ASAP7_75t_L + FIXED ( 0 0 ) N ;"), "unparsed line"),
    (inserted("END COMPONENTS", "    - spare_g00_extra BUFx2_ASAP7_75t_L + FIXED ( 0 0 N ;"), "unparsed line"),
    (inserted("END COMPONENTS", "    - spare_g00_extra BUFx2_ASAP7_75t_L + FIXD ( 0 0 ) N ;"), "unparsed line"),
    (inserted("END COMPONENTS", "    - spare_g00_extra BUFx2_ASAP7_75t_L + FIXED ( 0 0 ) N"), "has no ';'"),
    (inserted("END PINS", "    - scan_mode_copy + DIRECTION INPUT ;"), "unparsed line"),
    (inserted("END NETS", "    - spare_net ( spare_g00_flop_0 SE ) ( spare_g00_flop_1 ) ;"), "unparsed line"),
    (inserted("END NETS", "    - spare_net ( spare_g00_flop_0 SE ) + USE SIGNAL\n      GARBAGE ;"), "unparsed line"),
    (inserted("END NETS", "    - spare_net ( spare_g00_flop_0 SE ) + USED SIGNAL ;"), "unparsed line"),
    (inserted("COMPONENTS", "REGION 1 ;"), "unparsed line"),
    (inserted("TRACKS", "ROW ROW_X asap7sc7p5t 0 0 N DO 10 BY 1 ;"), "unparsed line"),
    (lambda text: text.replace("UNITS DISTANCE MICRONS 1000 ;\n", ""), "no UNITS"),
    (lambda text: text[:text.index("END NETS")], "section NETS has no END"),
    (lambda text: text[:text.index("END DESIGN")], "no END DESIGN"),
])
def test_unparsed_def_fails(tmp_path, edit, message):
    result = run_check(tmp_path, good_design(), edit=edit)
    fails(result, message)
    assert result.stdout.startswith("ERROR")


def test_missing_files_fail(tmp_path):
    fails(run_check(tmp_path, good_design(), lef=[tmp_path / "none.lef"]), "ERROR")
    lef_path = tmp_path / "small.lef"
    lef_path.write_text(small_lef())
    command = [sys.executable, str(ROOT / "scripts" / "check_spares.py"), str(tmp_path / "none.def"),
               "--lef", str(lef_path)]
    fails(subprocess.run(command, capture_output=True, text=True, check=False), "ERROR missing DEF")


def test_master_without_lef_fails(tmp_path):
    design = good_design()
    design.components["clock_buffer"][0] = "BUFx24_ASAP7_75t_L"
    fails(run_check(tmp_path, design), "no LEF for BUFx24_ASAP7_75t_L of clock_buffer")


# A group near the ring node adds a flop on clk_ring, at the end of the chain
def ring_design(clock):
    design = good_design()
    for port, direction in [("clk_ring", "INPUT"), ("scan_out[1]", "OUTPUT")]:
        design.ports[port] = direction
        design.connect(port, "PIN", port)
    flop = "spare_g01_ring_flop_0"
    design.add(flop, "SDFHx1_ASAP7_75t_L", GROUP_X["01"] + 12000, GROUP_ROW_Y, status="FIXED")
    design.connect("spare_g01_low", flop, "D")
    design.connect("scan_enable", flop, "SE")
    design.connect(clock, flop, "CLK")
    design.connect("chain_5", flop, "SI")
    design.connect("scan_out[1]", flop, "QN")
    return design


def test_ring_flop_passes(tmp_path):
    result = run_check(tmp_path, ring_design("clk_ring"), "--min-groups", 2)
    passes(result)
    assert "5 flops (1 on clk_ring, 0 used)" in result.stdout


def test_ring_flop_on_core_clock_fails(tmp_path):
    fails(run_check(tmp_path, ring_design("clk_core"), "--min-groups", 2),
          "spare_g01_ring_flop_0: CLK is not an ungated clk_ring leaf")
