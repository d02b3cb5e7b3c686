include = ["signoff/ecmp_classifier.limits.toml", "signoff/ecmp_classifier_power.toml"]
design = "designs/ecmp_classifier_eco.json"
patience = 3

# The routed tile's views by default. CI's early check points this at the views of the
# placed tile after its clock tree (-D tile_views=build/flow/bank_tile/placed_views).
[vars]
tile_views = "build/flow/bank_tile/views"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# FROZEN
# The ECO edits the routed 1.0 top. Ports, pins, their order and the outline stay, and so
# does every cell that the edit keeps. Cells of the changed cones in the move engine and
# the register file are swept, with the buffers that the 1.0 repairs put into them.
[frozen]
start = "build/flow/ecmp_classifier/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_move_engine.*", "u_reg_file.*", "hold*", "rebuffer*", "load_slew*"]
reason = "placement excepts the cells that the sweep removes from the changed cones, with the hold, repair and slew buffers of the 1.0 flow among them; base_layers is left out because new cells and fill change the base layers; netlist, logic and clock_tree are left out because the function changes and new registers join the clock tree"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ecmp_classifier.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecmp_classifier_shift.sdc"]

# MACROS

[[macro]]
name = "bank_tile"
lef = "$tile_views/bank_tile.lef"
gds = "build/flow/bank_tile/6_final.gds"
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
# Set from the edit that the netlist difference writes before the layout runs, whose
# cell count E is in build/eco/diff.txt ("cells to add"). These bounds take E = 1872 and
# are set again for each patch. Repair on placement may add up to 15% of E, so
# cells_added is at most 1.15 E, rounded up to 2200. The sweep removes about as many cells as the edit adds, so cells_removed has
# the same bound. No kept cell may move. A new cell brings about 2.4 new or rewired nets,
# and the router moves some neighbouring nets too, so nets_rerouted is at most 4 E,
# rounded up to 7500.

[[goal]]
figure = "cells_added"
max = 2200

[[goal]]
figure = "cells_removed"
max = 2200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7500
