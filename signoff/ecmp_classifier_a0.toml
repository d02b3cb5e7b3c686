include = ["signoff/ecmp_classifier_1200.limits.toml", "signoff/ecmp_classifier_power.toml"]
design = "designs/ecmp_classifier_1200.json"
patience = 3

# The A0 tile, with its spare cells
[vars]
tile_views = "build/a0/flow/bank_tile/views"

[files]
synth = "build/a0/synth/ecmp_classifier/synth.v"
def = "build/a0/flow/ecmp_classifier/6_final.def"
gds = "build/a0/flow/ecmp_classifier/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ecmp_classifier_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecmp_classifier_1200_shift.sdc"]

# MACROS

[[macro]]
name = "bank_tile"
lef = "$tile_views/bank_tile.lef"
gds = "build/a0/flow/bank_tile/6_final.gds"
report = "build/a0/signoff/bank_tile_a0/report.json"
lib = { slow = "$tile_views/bank_tile_slow.lib", typical = "$tile_views/bank_tile_typical.lib", fast = "$tile_views/bank_tile_fast.lib" }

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
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset pins, each reaching only reset synchronizers with asynchronous assertion and synchronous release"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_req*"]
reason = "register port request, a level held until the acknowledgement returns, into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_write*", "u_reg_port.core_addr*", "u_reg_port.core_wdata*"]
reason = "write flag, address and data, held from before the request rises until it falls, captured by a clock gate that the synchronized request opens"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge*"]
reason = "register port acknowledgement, a level held until the request falls, into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data*"]
reason = "read data, held while the acknowledgement is high, captured by a clock gate that the synchronized acknowledgement opens"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "scan_en is set before shifting starts and held through the shift, and functional mode holds it low"

# SCAN

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clk_core and clk_reg flops of each top scan chain, open while clk_core is low, added by the layout's stitch stage"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so the RTL ties the scan outputs low"
