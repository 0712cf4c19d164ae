include = "signoff/lander_pucch.limits.toml"
design = "design.json"

# The layout's last stage; -D layout=... names an earlier one for a partial run
[vars]
layout = "build/layout/final"

[files]
synth = "build/synth/lander_pucch.v"
def = "$layout.def"
gds = "$layout.gds"

# The bridge's mend on the routed database
[frozen]
start = "build/layout/8_route.def"
keep = ["ports", "clock_tree", "base_layers", "placement", "pins", "outline"]
reason = "the mend moves the bridge acknowledge's D pin in metal and changes no cell"

[[goal]]
figure = "mend_cells"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

# Supply feed points
# The chip's M9 straps cross the block's M8 straps with a 25 um pitch on
# each rail, VSS midway between VDD. These are the crossings, as
# scripts/power_sources.py lists them from the final DEF.
[power]
sources.VDD = [
    ["M8", 6.25, 6.960], ["M8", 31.25, 6.960], ["M8", 56.25, 6.960], ["M8", 81.25, 6.960],
    ["M8", 106.25, 6.960], ["M8", 131.25, 6.960], ["M8", 156.25, 6.960], ["M8", 181.25, 6.960],
    ["M8", 206.25, 6.960], ["M8", 231.25, 6.960], ["M8", 6.25, 17.760], ["M8", 31.25, 17.760],
    ["M8", 56.25, 17.760], ["M8", 81.25, 17.760], ["M8", 106.25, 17.760], ["M8", 131.25, 17.760],
    ["M8", 156.25, 17.760], ["M8", 181.25, 17.760], ["M8", 206.25, 17.760], ["M8", 231.25, 17.760],
    ["M8", 6.25, 28.560], ["M8", 31.25, 28.560], ["M8", 56.25, 28.560], ["M8", 81.25, 28.560],
    ["M8", 106.25, 28.560], ["M8", 131.25, 28.560], ["M8", 156.25, 28.560], ["M8", 181.25, 28.560],
    ["M8", 206.25, 28.560], ["M8", 231.25, 28.560], ["M8", 6.25, 39.360], ["M8", 31.25, 39.360],
    ["M8", 56.25, 39.360], ["M8", 81.25, 39.360], ["M8", 106.25, 39.360], ["M8", 131.25, 39.360],
    ["M8", 156.25, 39.360], ["M8", 181.25, 39.360], ["M8", 206.25, 39.360], ["M8", 231.25, 39.360],
    ["M8", 6.25, 50.160], ["M8", 31.25, 50.160], ["M8", 56.25, 50.160], ["M8", 81.25, 50.160],
    ["M8", 106.25, 50.160], ["M8", 131.25, 50.160], ["M8", 156.25, 50.160], ["M8", 181.25, 50.160],
    ["M8", 206.25, 50.160], ["M8", 231.25, 50.160], ["M8", 6.25, 60.960], ["M8", 31.25, 60.960],
    ["M8", 56.25, 60.960], ["M8", 81.25, 60.960], ["M8", 106.25, 60.960], ["M8", 131.25, 60.960],
    ["M8", 156.25, 60.960], ["M8", 181.25, 60.960], ["M8", 206.25, 60.960], ["M8", 231.25, 60.960],
    ["M8", 6.25, 71.760], ["M8", 31.25, 71.760], ["M8", 56.25, 71.760], ["M8", 81.25, 71.760],
    ["M8", 106.25, 71.760], ["M8", 131.25, 71.760], ["M8", 156.25, 71.760], ["M8", 181.25, 71.760],
    ["M8", 206.25, 71.760], ["M8", 231.25, 71.760], ["M8", 6.25, 82.560], ["M8", 31.25, 82.560],
    ["M8", 56.25, 82.560], ["M8", 81.25, 82.560], ["M8", 106.25, 82.560], ["M8", 131.25, 82.560],
    ["M8", 156.25, 82.560], ["M8", 181.25, 82.560], ["M8", 206.25, 82.560], ["M8", 231.25, 82.560],
    ["M8", 6.25, 93.360], ["M8", 31.25, 93.360], ["M8", 56.25, 93.360], ["M8", 81.25, 93.360],
    ["M8", 106.25, 93.360], ["M8", 131.25, 93.360], ["M8", 156.25, 93.360], ["M8", 181.25, 93.360],
    ["M8", 206.25, 93.360], ["M8", 231.25, 93.360], ["M8", 6.25, 104.160], ["M8", 31.25, 104.160],
    ["M8", 56.25, 104.160], ["M8", 81.25, 104.160], ["M8", 106.25, 104.160], ["M8", 131.25, 104.160],
    ["M8", 156.25, 104.160], ["M8", 181.25, 104.160], ["M8", 206.25, 104.160], ["M8", 231.25, 104.160],
    ["M8", 6.25, 114.960], ["M8", 31.25, 114.960], ["M8", 56.25, 114.960], ["M8", 81.25, 114.960],
    ["M8", 106.25, 114.960], ["M8", 131.25, 114.960], ["M8", 156.25, 114.960], ["M8", 181.25, 114.960],
    ["M8", 206.25, 114.960], ["M8", 231.25, 114.960],
]
sources.VSS = [
    ["M8", 18.75, 4.160], ["M8", 43.75, 4.160], ["M8", 68.75, 4.160], ["M8", 93.75, 4.160],
    ["M8", 118.75, 4.160], ["M8", 143.75, 4.160], ["M8", 168.75, 4.160], ["M8", 193.75, 4.160],
    ["M8", 218.75, 4.160], ["M8", 243.75, 4.160], ["M8", 18.75, 14.960], ["M8", 43.75, 14.960],
    ["M8", 68.75, 14.960], ["M8", 93.75, 14.960], ["M8", 118.75, 14.960], ["M8", 143.75, 14.960],
    ["M8", 168.75, 14.960], ["M8", 193.75, 14.960], ["M8", 218.75, 14.960], ["M8", 243.75, 14.960],
    ["M8", 18.75, 25.760], ["M8", 43.75, 25.760], ["M8", 68.75, 25.760], ["M8", 93.75, 25.760],
    ["M8", 118.75, 25.760], ["M8", 143.75, 25.760], ["M8", 168.75, 25.760], ["M8", 193.75, 25.760],
    ["M8", 218.75, 25.760], ["M8", 243.75, 25.760], ["M8", 18.75, 36.560], ["M8", 43.75, 36.560],
    ["M8", 68.75, 36.560], ["M8", 93.75, 36.560], ["M8", 118.75, 36.560], ["M8", 143.75, 36.560],
    ["M8", 168.75, 36.560], ["M8", 193.75, 36.560], ["M8", 218.75, 36.560], ["M8", 243.75, 36.560],
    ["M8", 18.75, 47.360], ["M8", 43.75, 47.360], ["M8", 68.75, 47.360], ["M8", 93.75, 47.360],
    ["M8", 118.75, 47.360], ["M8", 143.75, 47.360], ["M8", 168.75, 47.360], ["M8", 193.75, 47.360],
    ["M8", 218.75, 47.360], ["M8", 243.75, 47.360], ["M8", 18.75, 58.160], ["M8", 43.75, 58.160],
    ["M8", 68.75, 58.160], ["M8", 93.75, 58.160], ["M8", 118.75, 58.160], ["M8", 143.75, 58.160],
    ["M8", 168.75, 58.160], ["M8", 193.75, 58.160], ["M8", 218.75, 58.160], ["M8", 243.75, 58.160],
    ["M8", 18.75, 68.960], ["M8", 43.75, 68.960], ["M8", 68.75, 68.960], ["M8", 93.75, 68.960],
    ["M8", 118.75, 68.960], ["M8", 143.75, 68.960], ["M8", 168.75, 68.960], ["M8", 193.75, 68.960],
    ["M8", 218.75, 68.960], ["M8", 243.75, 68.960], ["M8", 18.75, 79.760], ["M8", 43.75, 79.760],
    ["M8", 68.75, 79.760], ["M8", 93.75, 79.760], ["M8", 118.75, 79.760], ["M8", 143.75, 79.760],
    ["M8", 168.75, 79.760], ["M8", 193.75, 79.760], ["M8", 218.75, 79.760], ["M8", 243.75, 79.760],
    ["M8", 18.75, 90.560], ["M8", 43.75, 90.560], ["M8", 68.75, 90.560], ["M8", 93.75, 90.560],
    ["M8", 118.75, 90.560], ["M8", 143.75, 90.560], ["M8", 168.75, 90.560], ["M8", 193.75, 90.560],
    ["M8", 218.75, 90.560], ["M8", 243.75, 90.560], ["M8", 18.75, 101.360], ["M8", 43.75, 101.360],
    ["M8", 68.75, 101.360], ["M8", 93.75, 101.360], ["M8", 118.75, 101.360], ["M8", 143.75, 101.360],
    ["M8", 168.75, 101.360], ["M8", 193.75, 101.360], ["M8", 218.75, 101.360], ["M8", 243.75, 101.360],
    ["M8", 18.75, 112.160], ["M8", 43.75, 112.160], ["M8", 68.75, 112.160], ["M8", 93.75, 112.160],
    ["M8", 118.75, 112.160], ["M8", 143.75, 112.160], ["M8", 168.75, 112.160], ["M8", 193.75, 112.160],
    ["M8", 218.75, 112.160], ["M8", 243.75, 112.160], ["M8", 18.75, 122.960], ["M8", 43.75, 122.960],
    ["M8", 68.75, 122.960], ["M8", 93.75, 122.960], ["M8", 118.75, 122.960], ["M8", 143.75, 122.960],
    ["M8", 168.75, 122.960], ["M8", 193.75, 122.960], ["M8", 218.75, 122.960], ["M8", 243.75, 122.960],
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lander_pucch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lander_pucch_shift.sdc"]

# Scan ports in functional mode
# The chains are stitched on the south edge, so their pins get the budget of
# the west streams.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Port budgets in scan shift
# The tester drives and strobes every port within a fifth of the shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# SRAM macros, with our own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

# Structure
[[allow]]
what = "constant_output"
names = ["rpt_tdata[23]"]
reason = "bit 23 of the report word is zero in user reports and markers alike"

# Crossings
# Shift mode has no entry of its own. Sign-off searches crossings in the
# functional mode only, because shift mode only shifts the chains, and an
# entry for it matches nothing (run 008).
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["bridge_ring.request", "bridge_core.acknowledge", "core_reset.second_stage"]
reason = "the bridge's four-phase request and acknowledge, and the core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring_node.address*", "ring_node.write*", "ring_node.data*"]
reason = "address, direction and write data are held while the request is up, and the core reads them only once the synchronized request has arrived"

[[crossing]]
scheme = "qualified"
from = ["bridge_core.read_data*", "bridge_core.error*"]
reason = "read data and status are loaded once a request and held from the acknowledge until the request falls, across a core reset too, and the ring node takes them only once the synchronized acknowledge has arrived"

# Hold promised to the chip
# Sign-off passes any hold slack above zero, while the chip is promised at
# least +9.0 ps at the fast corner (release 1.1's figure, which the chip's
# flat timing relies on), so the worst hold slack of the run is bounded here.
[[goal]]
figure = "hold_slack_ns"
min = 0.009
