kind = "block"
kit = "asap7"
cells = 30000                         # twice the top's own estimate of 15,000, as at 1.1 GHz

[limits]
ir_drop_pct = 1.7                     # top share of the 2.5% static drop budget

[power]
corner = "SS"                         # targets hold at SS, 0.63 V, 100 C

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
# The 1.2 GHz grade: 833 ps, two lookups a cycle at line rate for 64-byte packets.
# Uncertainty, the register clock and scan shift as at 1.1 GHz.

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.100, 0.100]

[[timing.clock]]
name = ["clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.100, 0.100]

# PORTS
# The parser and the member selector keep the budgets that they have at 1.1 GHz, so the
# whole cut of the cycle falls inside the classifier.

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["key*"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["res*"]
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# GOALS

[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

[[goal]]
figure = "bench_max_insert_cycles"
max = 512

# OUTLINE
# The grade takes the place of the 1.1 GHz part: the same die, 648 x 324 um.

[[goal]]
figure = "die_area_um2"
max = 209953.0
