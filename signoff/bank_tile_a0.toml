include = "signoff/bank_tile_1200.limits.toml"
design = "designs/bank_tile_1200.json"

[files]
synth = "build/a0/synth/bank_tile/synth.v"
def = "build/a0/flow/bank_tile/6_final.def"
gds = "build/a0/flow/bank_tile/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/bank_tile_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_tile_1200_shift.sdc"]

# PORT BUDGETS
# Each chain hop is split between the two tiles and the channel, as derived for the 1.2 GHz
# grade in ECMP classifier constraints, section Tile port budgets.

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["key0_in_*", "key1_in_*", "cmd_in_*", "core_reset"]
modes = ["func"]
input_ns = [0.020, 0.540]

[[timing.port]]
name = ["key0_out_*", "key1_out_*", "cmd_out_*"]
modes = ["func"]
output_ns = [0.0, 0.343]

[[timing.port]]
name = ["res0_in_*", "res1_in_*", "rsp_in_*"]
modes = ["func"]
input_ns = [0.020, 0.343]

[[timing.port]]
name = ["res0_out_*", "res1_out_*", "rsp_out_*"]
modes = ["func"]
output_ns = [0.0, 0.540]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.020, 0.603]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.553]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 2.0]
output_ns = [0.0, 2.0]

# MACROS

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# CROSSINGS

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tied to the tile's number at the top, never changes, and is registered once at the pin"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so the RTL ties the scan outputs low"
