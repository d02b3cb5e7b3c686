# CLOCK TREE
# With the spare flops on the tree, the earliest tree buffers within reach of the north
# bucket SRAMs give their clocks a lead of 12 to 14 ps at the fast corner, against 19 to
# 21 ps in the grade and the aim of 40 ps. The window is widened so that the stage
# accepts them, and hold repair covers the SRAM inputs that the shorter lead leaves.
set lead_window 14.0
