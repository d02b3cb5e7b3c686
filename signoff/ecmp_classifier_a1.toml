include = ["signoff/ecmp_classifier_1200.limits.toml", "signoff/ecmp_classifier_power.toml"]
design = "designs/ecmp_classifier_a1.json"
patience = 3

# The A0 tile, with its spare cells, is the A1 tile
[vars]
tile_views = "build/a0/flow/bank_tile/views"

[files]
synth = "build/a0/a1/synth/synth.v"
def = "build/a0/a1/flow/6_final.def"
gds = "build/a0/a1/flow/6_final.gds"

# FROZEN
# A1 is the routed A0 top with spare cells joined to its nets: a metal-only change.
[frozen]
start = "build/a0/flow/ecmp_classifier/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "base_layers, ports, pins, pin order and outline are those of the A0 masks, since A1 changes metal and vias alone; V4 and the layers above it are held because the changed nets are routed on M2 and M3, and the only M4 and V3 shapes that change are the tie wire of the used spare flop, which the A0 route took up to M4, and a short M4 piece of one tapped net; netlist, logic and clock_tree are left out because the spare cells are joined to the logic and the used spare flop becomes a functional register on its clock leaf"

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

# ECO BOUNDS
# The edit joins eight spares and moves one buffer input, and adds, removes, resizes and
# moves no cell. It makes 7 nets, cuts the 8 tie nets of the used spares (each keeps its
# tie cell and loses its wire), gives branches to 8 nets of the A0 top (7 taps and the
# spare flop's output) and routes the old read bit again, 24 nets in all.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24
