kind = "block"
kit = "asap7"
cells = 36000                         # twice the tile's estimate of 18,000, as at 1.1 GHz

[limits]
ir_drop_pct = 0.8                     # tile share of the 2.5% static drop budget

[power]
corner = "SS"                         # targets hold at SS, 0.63 V, 100 C
# The specification's SRAM powers are for the 1.1 GHz clock. At 1.2 GHz each grows with
# the clock (x 1.2 / 1.1), rounded up.
macro_mw.fakeram7_64x256 = 1.31
macro_mw.fakeram7_128x64 = 0.55
macro_mw.fakeram_256x128 = 1.75

[routing]
top_layer = "M6"
top_supply_layer = "M9"

# CLOCKS
# The 1.2 GHz grade: 833 ps, two lookups a cycle at line rate for 64-byte packets.
# Uncertainty as at 1.1 GHz.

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

# OUTLINE
# The grade takes the place of the 1.1 GHz tile: the same die, 139.32 x 150.12 um.

[[goal]]
figure = "die_area_um2"
max = 20915.0
