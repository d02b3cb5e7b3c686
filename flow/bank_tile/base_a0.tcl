# CLOCK TREE
# With the spare flops on the tree, the earliest tap within reach of the north-east bucket
# SRAM gives its clock a lead of 15.6 ps at the fast corner, 24.4 ps short of the aim.
# Hold repair covers the SRAM inputs that the shorter lead leaves.
set lead_window 13.0
