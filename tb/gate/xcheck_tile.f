tb/gate/xcheck_pkg.sv
tb/gate/xcheck_port.sv
tb/gate/xcheck_tile_tb.sv
