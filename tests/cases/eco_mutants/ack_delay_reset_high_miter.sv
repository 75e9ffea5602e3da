// The ring node with acknowledge_delay reset to 0 (original) and to 3 (mutant), on the same inputs.
// Every output must agree once both have been through one reset edge.
module ack_delay_reset_high_miter (
  input wire       clk,
  input wire       rst_n,
  input wire       ring_in_valid,
  input wire [7:0] ring_in_data,
  input wire       apply_acknowledge,
  input wire       install_acknowledge,
  input wire       core_in_reset,
  input wire       fence_fail_toggle,
  input wire       stray_beat_toggle
);

  wire         out_valid [2];
  wire [7:0]   out_data [2];
  wire [23:0]  order [2];
  wire [3:0]   count [2];
  wire         desc_valid [2];
  wire [2:0]   desc_slot [2];
  wire [6:0]   fence_count [2];
  wire [27:0]  fence_base [2];
  wire [27:0]  filter_base [2];
  wire [27:0]  index_base [2];
  wire         request [2];

  ipe_ring_original original (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (out_valid[0]), .ring_out_data (out_data[0]),
    .stage_order (order[0]), .stage_count (count[0]), .stage_desc_valid (desc_valid[0]),
    .stage_desc_slot (desc_slot[0]), .stage_fence_count (fence_count[0]), .stage_fence_base (fence_base[0]),
    .stage_filter_base (filter_base[0]), .stage_index_base (index_base[0]),
    .apply_request (request[0]), .apply_acknowledge (apply_acknowledge),
    .install_acknowledge (install_acknowledge), .core_in_reset (core_in_reset),
    .fence_fail_toggle (fence_fail_toggle), .stray_beat_toggle (stray_beat_toggle)
  );

  ipe_ring_mutant mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (out_valid[1]), .ring_out_data (out_data[1]),
    .stage_order (order[1]), .stage_count (count[1]), .stage_desc_valid (desc_valid[1]),
    .stage_desc_slot (desc_slot[1]), .stage_fence_count (fence_count[1]), .stage_fence_base (fence_base[1]),
    .stage_filter_base (filter_base[1]), .stage_index_base (index_base[1]),
    .apply_request (request[1]), .apply_acknowledge (apply_acknowledge),
    .install_acknowledge (install_acknowledge), .core_in_reset (core_in_reset),
    .fence_fail_toggle (fence_fail_toggle), .stray_beat_toggle (stray_beat_toggle)
  );

  reg reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @*
    if (reset_seen)
      assert ({out_valid[0], out_data[0], order[0], count[0], desc_valid[0], desc_slot[0], fence_count[0],
               fence_base[0], filter_base[0], index_base[0], request[0]} ==
              {out_valid[1], out_data[1], order[1], count[1], desc_valid[1], desc_slot[1], fence_count[1],
               fence_base[1], filter_base[1], index_base[1], request[1]});

endmodule
