module ecmp_classifier (clk_core, rst_core_n, scan_en, scan_in, scan_out, data_in, data_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input scan_in;
  output scan_out;
  input data_in;
  output data_out;
  wire sync_first;
  wire sync_out_n;
  wire count_qn;

  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.first_stage_n$_DFF_PN0_  (.CLK(clk_core), .D(1'b1), .QN(sync_first), .RESETN(rst_core_n), .SETN(1'b1));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.reset_out_n$_DFF_PN0_  (.CLK(clk_core), .D(sync_first), .QN(sync_out_n), .RESETN(rst_core_n), .SETN(1'b1));
  SDFHx1_ASAP7_75t_R \u_move_engine.state[0]$_SDFFE_PP0P_  (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(scan_out));
  DFFHQNx1_ASAP7_75t_R \u_move_engine.timeout_count[0]$_SDFFE_PP0P_  (.CLK(clk_core), .D(data_in), .QN(count_qn));
  INVx1_ASAP7_75t_R count_out (.A(count_qn), .Y(data_out));
endmodule
