kind = "block"
kit = "asap7"
cells = 100000                 # sign-off bars synthesized cells at 1.5 times this; the requirements estimate about 50,000 placed cells
related_clocks = [["clk", "axi_clk"]]   # axi_clk is a synchronous divide-by-two of clk

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
corner = "SS"                  # targets hold at SS, 0.63 V, 100 C

[power.macro_mw]
fakeram_256x64 = 5.0           # each of the eight weight banks
fakeram7_64x256 = 8.0          # the problem queue

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS

[[timing.port]]
name = "prob_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ovf_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "corr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_problem_interval_cycles"   # FIGURE problem_interval_cycles, sustained ten-node workload
max = 12

[[goal]]
figure = "bench_max_latency_cycles"        # FIGURE latency_cycles, longest over conflict-free problems
max = 50

# OUTLINE
# Fixed at RTL freeze: a 237.6 um square die with its north-east quarter
# notched out. The frozen netlist's cells and the nine macros fill 46% of the
# L-shaped core at this side, the 4.32 um grid step nearest 46%.

[[goal]]
figure = "die_area_um2"
min = 56450
max = 56460
