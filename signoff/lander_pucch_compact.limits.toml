# Sign-off limits of lander_pucch_compact, the compact derivative of
# lander_pucch, from the specification
# Same block, clocks, ports and ring as lander_pucch, on an outline of the
# same height and less width

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_64x28 = 0.5 }

[timing]
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets
[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and latency
[[goal]]
figure = "bench_sweep_cycles"
max = 896

[[goal]]
figure = "bench_latency_cycles"
max = 960

# Outline of the compact derivative: the released height and 10% less die
# area, which the netlist with its spare cells fills to 60.4% at the start
[[goal]]
figure = "die_area_um2"
max = 27860
