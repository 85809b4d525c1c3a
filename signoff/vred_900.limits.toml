# vred_900: the top level of the 900 MHz grade, with 18 SRAMs and the eight tiles of that grade, in the outline of the 800 MHz top
kind = "block"
kit = "asap7"
cells = 179000                      # twice the top's own 89,500 planned cells, as at 800 MHz

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"                    # top signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_128x64 = 4.5 }   # the 4 mW per SRAM at 800 MHz, scaled to 900 MHz

# clk_core at 900 MHz, SS 0.63 V 100 C; hold is also met at FF
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to clk_core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the port budgets stand in ps at 900 MHz, because the neighbours' wires do not get faster

# operand intake, west edge
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# seed in and result out, east edge
[[timing.port]]
name = ["seed_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# load-return pass-through, south in and north out
[[timing.port]]
name = ["ld_in_*", "ld_out_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# APB, east edge, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_min_ordered_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_tree_beats_per_cycle"
min = 0.5

[[goal]]
figure = "bench_max_lone_cycles_per_beat"
max = 72.0

[[goal]]
figure = "bench_max_lone_latency_excess_cycles"
max = 8.0

# the outline of the 800 MHz top, fixed at its RTL freeze from the 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 69373.0
