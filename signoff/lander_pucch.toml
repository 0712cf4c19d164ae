include = "signoff/lander_pucch.limits.toml"
design = "design.json"

# The layout's last stage; -D layout=... names an earlier one for a partial run
[vars]
layout = "build/layout/final"

[files]
synth = "build/synth/lander_pucch.v"
def = "$layout.def"
gds = "$layout.gds"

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
# Shift mode needs no entry of its own. Its scan flops take only their scan
# inputs there, so the reset bypass of scan mode forms no crossing.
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
reason = "read data and status are held with the acknowledge, and the ring node takes them only once the synchronized acknowledge has arrived"
