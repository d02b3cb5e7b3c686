kind = "block"
kit = "asap7"
cells = 36000                         # twice the tile's estimate of 18,000

[limits]
ir_drop_pct = 0.8                     # tile share of the 2.5% static drop budget

[power]
corner = "SS"                         # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram7_64x256 = 1.2
macro_mw.fakeram7_128x64 = 0.5
macro_mw.fakeram_256x128 = 1.6

[routing]
top_layer = "M6"
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# Fixed at RTL freeze: die 139.32 x 150.12 um.

[[goal]]
figure = "die_area_um2"
max = 20915.0
