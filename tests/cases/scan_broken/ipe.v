module ipe (core_clk, ring_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input ring_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire ring_gated_clk;
  wire enable;
  wire stage_0;
  wire stage_1;
  wire stage_2;
  wire ring_0;
  wire ring_1;
  wire broken;

  TIELOx1_ASAP7_75t_R tie_enable (.L(enable));
  ICGx4_ASAP7_75t_L core_gate (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  ICGx4_ASAP7_75t_L ring_gate (.CLK(ring_clk), .ENA(enable), .SE(scan_en), .GCLK(ring_gated_clk));

  SDFHx1_ASAP7_75t_R core_0 (.CLK(gated_clk), .D(enable), .SE(scan_en), .SI(scan_in[0]), .QN(stage_0));
  SDFHx1_ASAP7_75t_R core_1 (.CLK(gated_clk), .D(enable), .SE(scan_en), .SI(stage_0), .QN(stage_1));
  HB4xp67_ASAP7_75t_R hold_0 (.A(stage_1), .Y(stage_2));
  SDFHx1_ASAP7_75t_R core_2 (.CLK(gated_clk), .D(enable), .SE(scan_en), .SI(stage_2), .QN(scan_out[0]));

  // the second ring flop takes its scan input from a tie cell, so the chain is cut
  SDFHx1_ASAP7_75t_R ring_0_flop (.CLK(ring_gated_clk), .D(enable), .SE(scan_en), .SI(scan_in[1]), .QN(ring_0));
  TIELOx1_ASAP7_75t_R tie_broken (.L(broken));
  SDFHx1_ASAP7_75t_R ring_1_flop (.CLK(ring_gated_clk), .D(ring_0), .SE(scan_en), .SI(broken), .QN(scan_out[1]));
endmodule
