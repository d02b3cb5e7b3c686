# CLOCK TREE
# The grade's tree taps lie further from the arrival that the SRAM clocks aim at.
set lead_window 12.0

# TIMING REPAIR
# Setup repair at 833 ps took the buffer off an input port, which must keep one.
set setup_repair_options {-skip_buffer_removal}
