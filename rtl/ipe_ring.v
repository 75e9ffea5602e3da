module ipe_ring #(
  parameter [7:0] RING_NODE = 8'h01
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output reg          ring_out_valid,
  output reg  [7:0]   ring_out_data,

  output wire [23:0]  stage_order,
  output reg  [3:0]   stage_count,
  output reg          stage_desc_valid,
  output reg  [2:0]   stage_desc_slot,
  output reg  [6:0]   stage_fence_count,
  output wire [27:0]  stage_fence_base,
  output wire [27:0]  stage_filter_base,
  output wire [27:0]  stage_index_base,

  output reg          apply_request,
  input  wire         apply_acknowledge,
  input  wire         core_in_reset,
  input  wire         fence_fail_toggle,
  input  wire         stray_beat_toggle
);

  localparam [6:0] ADDR_ORDER_COUNT  = 7'h08;
  localparam [6:0] ADDR_DESC_SLOT    = 7'h09;
  localparam [6:0] ADDR_FENCE_COUNT  = 7'h0A;
  localparam [6:0] ADDR_FENCE_BASE   = 7'h10;
  localparam [6:0] ADDR_FILTER_BASE  = 7'h14;
  localparam [6:0] ADDR_INDEX_BASE   = 7'h18;
  localparam [6:0] ADDR_APPLY        = 7'h20;
  localparam [6:0] ADDR_STATUS       = 7'h21;
  localparam [6:0] ADDR_STATUS_CLEAR = 7'h22;

  localparam [7:0] RESPONSE_ACCEPTED = 8'h01;
  localparam [7:0] RESPONSE_REFUSED  = 8'h03;
  localparam [7:0] RESPONSE_UNKNOWN  = 8'h05;

  reg  [1:0] position;
  reg        frame_hit;
  reg        frame_write;
  reg  [6:0] frame_address;
  reg        refused_sticky;
  reg        fence_fail_sticky;
  reg        stray_beat_sticky;
  reg        fence_fail_seen;
  reg        stray_beat_seen;
  reg  [7:0] read_value;

  wire node_clk;

  clock_gate u_gate_node (
    .clk     (clk),
    .enable  (1'b1),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (node_clk)
  );

  // frame decode
  wire at_byte0 = ring_in_valid && (position == 2'd0);
  wire at_byte1 = ring_in_valid && (position == 2'd1);
  wire at_byte2 = ring_in_valid && (position == 2'd2);
  wire at_byte3 = ring_in_valid && (position == 2'd3);

  wire order_address   = (frame_address[6:3] == 4'h0);
  wire base_address    = (frame_address >= ADDR_FENCE_BASE) && (frame_address <= ADDR_INDEX_BASE + 7'd3);
  wire staging_address = order_address || base_address || (frame_address == ADDR_ORDER_COUNT) || (frame_address == ADDR_DESC_SLOT) || (frame_address == ADDR_FENCE_COUNT);
  wire apply_address   = (frame_address == ADDR_APPLY);
  wire status_address  = (frame_address == ADDR_STATUS);
  wire clear_address   = (frame_address == ADDR_STATUS_CLEAR);
  wire known_address   = staging_address || apply_address || status_address || clear_address;

  wire apply_busy = apply_request ^ apply_acknowledge;

  // a write to STATUS is answered as refused and sets REFUSED like any other refused write
  wire refused = frame_write && ((staging_address && apply_busy) || (apply_address && (apply_busy || core_in_reset)) || status_address);

  wire answer_read     = at_byte2 && frame_hit && !frame_write;
  wire answer_response = at_byte3 && frame_hit;
  wire commit          = answer_response && frame_write && known_address && !refused;

  // a write frame forwards its data byte unchanged, so the output register holds it at byte 3
  wire [7:0] write_data = ring_out_data;

  wire [7:0] status = {3'd0, stray_beat_sticky, fence_fail_sticky, refused_sticky, core_in_reset, apply_busy};

  // register read
  always @* begin
    case (frame_address)
      ADDR_ORDER_COUNT:      read_value = {4'd0, stage_count};
      ADDR_DESC_SLOT:        read_value = {stage_desc_valid, 4'd0, stage_desc_slot};
      ADDR_FENCE_COUNT:      read_value = {1'b0, stage_fence_count};
      ADDR_FENCE_BASE:       read_value = stage_fence_base[7:0];
      ADDR_FENCE_BASE + 1:   read_value = stage_fence_base[15:8];
      ADDR_FENCE_BASE + 2:   read_value = stage_fence_base[23:16];
      ADDR_FENCE_BASE + 3:   read_value = {4'd0, stage_fence_base[27:24]};
      ADDR_FILTER_BASE:      read_value = stage_filter_base[7:0];
      ADDR_FILTER_BASE + 1:  read_value = stage_filter_base[15:8];
      ADDR_FILTER_BASE + 2:  read_value = stage_filter_base[23:16];
      ADDR_FILTER_BASE + 3:  read_value = {4'd0, stage_filter_base[27:24]};
      ADDR_INDEX_BASE:       read_value = stage_index_base[7:0];
      ADDR_INDEX_BASE + 1:   read_value = stage_index_base[15:8];
      ADDR_INDEX_BASE + 2:   read_value = stage_index_base[23:16];
      ADDR_INDEX_BASE + 3:   read_value = {4'd0, stage_index_base[27:24]};
      ADDR_STATUS:           read_value = status;
      default:               read_value = order_address ? {5'd0, stage_order[frame_address[2:0]*3 +: 3]} : 8'h00;
    endcase
  end

  // forwarding
  always @(posedge node_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (answer_read)
        ring_out_data <= read_value;
      else if (answer_response && !known_address)
        ring_out_data <= RESPONSE_UNKNOWN;
      else if (answer_response && refused)
        ring_out_data <= RESPONSE_REFUSED;
      else if (answer_response)
        ring_out_data <= RESPONSE_ACCEPTED;
      else
        ring_out_data <= ring_in_data;
    end
  end

  // frame state
  always @(posedge node_clk) begin
    if (!rst_n) begin
      position <= 2'd0;
      frame_hit <= 1'b0;
      frame_write <= 1'b0;
      frame_address <= 7'd0;
    end else begin
      position <= ring_in_valid ? position + 2'd1 : 2'd0;
      if (at_byte0)
        frame_hit <= (ring_in_data == RING_NODE);
      if (at_byte1) begin
        frame_write <= ring_in_data[7];
        frame_address <= ring_in_data[6:0];
      end
    end
  end

  // apply request and status
  // event toggles are ignored while the core is in reset, because its reset returns them to 0
  wire set_refused    = answer_response && frame_write && known_address && refused;
  wire set_fence_fail = (fence_fail_toggle != fence_fail_seen) && !core_in_reset;
  wire set_stray_beat = (stray_beat_toggle != stray_beat_seen) && !core_in_reset;
  wire clear_status   = commit && clear_address;

  always @(posedge node_clk) begin
    if (!rst_n) begin
      apply_request <= 1'b0;
      refused_sticky <= 1'b0;
      fence_fail_sticky <= 1'b0;
      stray_beat_sticky <= 1'b0;
      fence_fail_seen <= 1'b0;
      stray_beat_seen <= 1'b0;
    end else begin
      if (core_in_reset)
        apply_request <= 1'b0;
      else if (commit && apply_address)
        apply_request <= ~apply_request;
      refused_sticky <= set_refused || (refused_sticky && !(clear_status && write_data[2]));
      fence_fail_sticky <= set_fence_fail || (fence_fail_sticky && !(clear_status && write_data[3]));
      stray_beat_sticky <= set_stray_beat || (stray_beat_sticky && !(clear_status && write_data[4]));
      fence_fail_seen <= fence_fail_toggle;
      stray_beat_seen <= stray_beat_toggle;
    end
  end

  // staging registers
  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_order
      wire       order_clk;
      reg  [2:0] slot;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (commit && (frame_address == n)),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (order_clk)
      );

      always @(posedge order_clk) begin
        if (!rst_n)
          slot <= 3'd0;
        else
          slot <= write_data[2:0];
      end

      assign stage_order[n*3 +: 3] = slot;
    end

    for (n = 0; n < 4; n = n + 1) begin : g_base
      localparam WIDTH = (n == 3) ? 4 : 8;
      wire             fence_clk;
      wire             filter_clk;
      wire             index_clk;
      reg  [WIDTH-1:0] fence_byte;
      reg  [WIDTH-1:0] filter_byte;
      reg  [WIDTH-1:0] index_byte;

      clock_gate u_gate_fence (
        .clk     (clk),
        .enable  (commit && (frame_address == ADDR_FENCE_BASE + n)),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (fence_clk)
      );

      clock_gate u_gate_filter (
        .clk     (clk),
        .enable  (commit && (frame_address == ADDR_FILTER_BASE + n)),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (filter_clk)
      );

      clock_gate u_gate_index (
        .clk     (clk),
        .enable  (commit && (frame_address == ADDR_INDEX_BASE + n)),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (index_clk)
      );

      always @(posedge fence_clk) begin
        if (!rst_n)
          fence_byte <= {WIDTH{1'b0}};
        else
          fence_byte <= write_data[WIDTH-1:0];
      end

      always @(posedge filter_clk) begin
        if (!rst_n)
          filter_byte <= {WIDTH{1'b0}};
        else
          filter_byte <= write_data[WIDTH-1:0];
      end

      always @(posedge index_clk) begin
        if (!rst_n)
          index_byte <= {WIDTH{1'b0}};
        else
          index_byte <= write_data[WIDTH-1:0];
      end

      assign stage_fence_base[n*8 +: WIDTH] = fence_byte;
      assign stage_filter_base[n*8 +: WIDTH] = filter_byte;
      assign stage_index_base[n*8 +: WIDTH] = index_byte;
    end
  endgenerate

  wire count_clk;
  wire desc_clk;
  wire fence_count_clk;

  clock_gate u_gate_count (
    .clk     (clk),
    .enable  (commit && (frame_address == ADDR_ORDER_COUNT)),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  clock_gate u_gate_desc (
    .clk     (clk),
    .enable  (commit && (frame_address == ADDR_DESC_SLOT)),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (desc_clk)
  );

  clock_gate u_gate_fence_count (
    .clk     (clk),
    .enable  (commit && (frame_address == ADDR_FENCE_COUNT)),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (fence_count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n)
      stage_count <= 4'd0;
    else
      stage_count <= write_data[3:0];
  end

  always @(posedge desc_clk) begin
    if (!rst_n) begin
      stage_desc_valid <= 1'b0;
      stage_desc_slot <= 3'd0;
    end else begin
      stage_desc_valid <= write_data[7];
      stage_desc_slot <= write_data[2:0];
    end
  end

  always @(posedge fence_count_clk) begin
    if (!rst_n)
      stage_fence_count <= 7'd0;
    else
      stage_fence_count <= write_data[6:0];
  end

endmodule
