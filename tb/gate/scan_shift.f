tb/gate/scan_shift_tb.sv
