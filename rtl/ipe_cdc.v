module ipe_cdc (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         scan_en,

  input  wire         apply_request,
  input  wire [23:0]  stage_order,
  input  wire [3:0]   stage_count,
  input  wire         stage_desc_valid,
  input  wire [2:0]   stage_desc_slot,
  input  wire [6:0]   stage_fence_count,
  input  wire [27:0]  stage_fence_base,
  input  wire [27:0]  stage_filter_base,
  input  wire [27:0]  stage_index_base,
  output wire         apply_acknowledge,
  output wire         core_in_reset,
  output wire         fence_fail_toggle,
  output wire         stray_beat_toggle,

  input  wire         apply_idle,
  output wire         apply_start,
  output reg  [23:0]  apply_order,
  output reg  [3:0]   apply_count,
  output reg          apply_desc_valid,
  output reg  [2:0]   apply_desc_slot,
  output reg  [6:0]   apply_fence_count,
  output reg  [27:0]  apply_fence_base,
  output reg  [27:0]  apply_filter_base,
  output reg  [27:0]  apply_index_base,
  input  wire         fence_fail_event,
  input  wire         stray_beat_event
);

  // hold each event toggle for 32 core cycles, over three ring periods, so that two events
  // close together cannot cancel out in the ring synchronizer
  localparam [4:0] EVENT_HOLD = 5'd31;

  wire core_free_clk;
  wire copy_clk;
  wire ring_free_clk;

  wire request_sync;
  wire ring_alive;
  wire core_alive;

  reg       apply_seen;
  reg       fence_fail_core;
  reg       stray_beat_core;
  reg       fence_fail_pending;
  reg       stray_beat_pending;
  reg [4:0] event_hold;

  clock_gate u_gate_core (
    .clk     (core_clk),
    .enable  (1'b1),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .gclk    (core_free_clk)
  );

  clock_gate u_gate_copy (
    .clk     (core_clk),
    .enable  (apply_start),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  clock_gate u_gate_ring (
    .clk     (ring_clk),
    .enable  (1'b1),
    .rst_n   (ring_rst_n),
    .scan_en (scan_en),
    .gclk    (ring_free_clk)
  );

  // ring to core
  sync_2ff #(
    .WIDTH (2)
  ) u_sync_to_core (
    .clk (core_free_clk),
    .d   ({ring_rst_n, apply_request}),
    .q   ({ring_alive, request_sync})
  );

  // core to ring
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_to_ring (
    .clk (ring_free_clk),
    .d   ({stray_beat_core, fence_fail_core, core_rst_n, apply_seen}),
    .q   ({stray_beat_toggle, fence_fail_toggle, core_alive, apply_acknowledge})
  );

  assign core_in_reset = ~core_alive;

  // apply handshake
  // ring_alive falls within three core cycles of the ring's synchronized reset, a full ring period
  // before the staging registers clear, so no copy can take half-reset fields
  assign apply_start = core_rst_n && ring_alive && apply_idle && (request_sync != apply_seen);

  always @(posedge core_free_clk) begin
    if (!core_rst_n)
      apply_seen <= 1'b0;
    else if (!ring_alive)
      apply_seen <= 1'b0;
    else if (apply_start)
      apply_seen <= request_sync;
  end

  // the ring refuses staging writes until the acknowledge returns, so the staged fields are stable here
  always @(posedge copy_clk) begin
    if (!core_rst_n) begin
      apply_order <= 24'd0;
      apply_count <= 4'd0;
      apply_desc_valid <= 1'b0;
      apply_desc_slot <= 3'd0;
      apply_fence_count <= 7'd0;
      apply_fence_base <= 28'd0;
      apply_filter_base <= 28'd0;
      apply_index_base <= 28'd0;
    end else begin
      apply_order <= stage_order;
      apply_count <= stage_count;
      apply_desc_valid <= stage_desc_valid;
      apply_desc_slot <= stage_desc_slot;
      apply_fence_count <= stage_fence_count;
      apply_fence_base <= stage_fence_base;
      apply_filter_base <= stage_filter_base;
      apply_index_base <= stage_index_base;
    end
  end

  // core events
  wire fence_fail_raise = fence_fail_event || fence_fail_pending;
  wire stray_beat_raise = stray_beat_event || stray_beat_pending;
  wire event_flip = (event_hold == 5'd0) && (fence_fail_raise || stray_beat_raise);

  always @(posedge core_free_clk) begin
    if (!core_rst_n || !ring_alive) begin
      fence_fail_core <= 1'b0;
      stray_beat_core <= 1'b0;
      fence_fail_pending <= 1'b0;
      stray_beat_pending <= 1'b0;
      event_hold <= 5'd0;
    end else begin
      fence_fail_core <= fence_fail_core ^ (event_flip && fence_fail_raise);
      stray_beat_core <= stray_beat_core ^ (event_flip && stray_beat_raise);
      fence_fail_pending <= fence_fail_raise && !event_flip;
      stray_beat_pending <= stray_beat_raise && !event_flip;
      if (event_flip)
        event_hold <= EVENT_HOLD;
      else if (event_hold != 5'd0)
        event_hold <= event_hold - 5'd1;
    end
  end

endmodule
