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
# does every cell that the edit keeps. The sweep removes old cells of the changed cones
# in the move engine and the register file, and with them 52 buffers of the 1.0 repairs
# that sat in those cones under top-level names (14 hold, 27 load_slew and 11 rebuffer
# cells). They are listed by name, so that no other repair buffer may move or go. The
# list is written again from build/eco/flow/eco_swept.txt for each patch.
[frozen]
start = "build/flow/ecmp_classifier/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_move_engine.*", "u_reg_file.*",
  "hold7519", "hold7521", "hold7522", "hold7525", "hold7526", "hold7614", "hold7615",
  "hold7618", "hold7821", "hold7822", "hold7826", "hold7829", "hold7835", "hold7838",
  "load_slew5489", "load_slew5490", "load_slew5491", "load_slew5629", "load_slew5630",
  "load_slew5631", "load_slew5632", "load_slew5633", "load_slew5635", "load_slew5636",
  "load_slew6394", "load_slew6398", "load_slew6483", "load_slew6484", "load_slew6529",
  "load_slew6530", "load_slew6531", "load_slew6532", "load_slew6533", "load_slew6534",
  "load_slew6535", "load_slew6547", "load_slew6548", "load_slew6556", "load_slew6561",
  "load_slew6566", "load_slew6578", "rebuffer1666", "rebuffer1673", "rebuffer1764",
  "rebuffer1776", "rebuffer1777", "rebuffer1786", "rebuffer1807", "rebuffer1938",
  "rebuffer1939", "rebuffer1940", "rebuffer1989"
]
reason = "placement excepts the cells that the sweep removes from the changed cones of the move engine and the register file, with the 52 buffers of the 1.0 repairs that sat in those cones; base_layers is left out because new cells and fill change the base layers; netlist, logic and clock_tree are left out because the function changes and new registers and a clock gate join the clock tree"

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
# Set from the edit that the netlist difference writes before the layout runs
# (build/eco/diff.txt), and set again for each patch. For the time-out patch the
# synthesis of the top grows by 367 cells, 24 of them registers, and the edit adds
# E = 864 cells, with 25 registers and 67 inverters among them. Repair on placement added 7%
# of a larger edit of the same patch, with 69 hold buffers, most of them on the new scan
# hops. So cells_added is at most E plus 15% for repair plus 100 for hold buffers, 1094,
# rounded up to 1100. The difference finds S = 537 old cells that the edit leaves without
# a load, which the sweep removes, so cells_removed is at most S plus 10%, rounded up to
# 600. No kept cell may move. That larger edit rerouted 2.15 nets for each cell that it
# added, and the router moves some neighbouring nets too, so nets_rerouted is at most
# 4 x 1.15 E, rounded up to 4000.

[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_removed"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000
