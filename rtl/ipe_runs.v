module ipe_runs (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          apply_start,
  input  wire [23:0]   apply_order,
  input  wire [3:0]    apply_count,
  input  wire          apply_desc_valid,
  input  wire [2:0]    apply_desc_slot,
  input  wire [6:0]    apply_fence_count,
  input  wire [27:0]   apply_fence_base,
  input  wire [27:0]   apply_filter_base,
  input  wire [27:0]   apply_index_base,
  output wire          apply_idle,
  output wire          fence_fail_event,

  output wire          accept_en,
  input  wire          intake_idle,
  input  wire          ctx_busy,
  input  wire          refill_idle,

  output wire          invalidate,
  output wire [2:0]    invalidate_run,
  output wire          fence_start,
  output wire [2:0]    fence_run,
  input  wire          fence_done,
  input  wire          fence_failed,

  output reg  [23:0]   order,
  output reg  [3:0]    order_count,
  output wire [55:0]   fence_count,
  output reg  [7:0]    run_failed,
  output wire [223:0]  fence_bases,
  output wire [223:0]  filter_bases,
  output wire [223:0]  index_bases
);

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] STOP  = 3'd1;
  localparam [2:0] DRAIN = 3'd2;
  localparam [2:0] STORE = 3'd3;
  localparam [2:0] FETCH = 3'd4;
  localparam [2:0] WAIT  = 3'd5;

  reg [2:0] state;

  wire state_clk;
  wire table_clk;

  clock_gate u_gate_state (
    .clk     (clk),
    .enable  (1'b1),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  // apply sequence
  wire drained = intake_idle && !ctx_busy && refill_idle;
  wire install = ((state == DRAIN) && drained && !apply_desc_valid) || ((state == WAIT) && fence_done);

  assign apply_idle = (state == IDLE);
  assign accept_en = (state == IDLE);
  assign invalidate = (state == STORE);
  assign invalidate_run = apply_desc_slot;
  assign fence_start = (state == FETCH);
  assign fence_run = apply_desc_slot;
  assign fence_fail_event = (state == WAIT) && fence_done && fence_failed;

  // STOP holds one cycle because req_ready is registered and a request can still be taken in the cycle after accept_en falls
  always @(posedge state_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= apply_start ? STOP : IDLE;
        STOP:    state <= DRAIN;
        DRAIN:   state <= !drained ? DRAIN : apply_desc_valid ? STORE : IDLE;
        STORE:   state <= FETCH;
        FETCH:   state <= WAIT;
        WAIT:    state <= fence_done ? IDLE : WAIT;
        default: state <= IDLE;
      endcase
    end
  end

  // order list and failed marks
  // an ORDER_COUNT above 8 is installed as 8 so that no context reads past the list
  wire [3:0] count_limited = (apply_count > 4'd8) ? 4'd8 : apply_count;

  clock_gate u_gate_table (
    .clk     (clk),
    .enable  (install),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always @(posedge table_clk) begin
    if (!rst_n) begin
      order <= 24'd0;
      order_count <= 4'd0;
      run_failed <= 8'd0;
    end else begin
      order <= apply_order;
      order_count <= count_limited;
      if (apply_desc_valid)
        run_failed[apply_desc_slot] <= fence_failed;
    end
  end

  // run descriptors, stored before the fence fetch because the refill tracker takes the fence base from here
  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_run
      wire        run_clk;
      reg  [27:0] fence_base;
      reg  [27:0] filter_base;
      reg  [27:0] index_base;
      reg  [6:0]  fence_last;

      clock_gate u_gate (
        .clk     (clk),
        .enable  ((state == STORE) && (apply_desc_slot == n)),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (run_clk)
      );

      always @(posedge run_clk) begin
        if (!rst_n) begin
          fence_base <= 28'd0;
          filter_base <= 28'd0;
          index_base <= 28'd0;
          fence_last <= 7'd0;
        end else begin
          fence_base <= apply_fence_base;
          filter_base <= apply_filter_base;
          index_base <= apply_index_base;
          fence_last <= apply_fence_count - 7'd1;
        end
      end

      assign fence_bases[n*28 +: 28] = fence_base;
      assign filter_bases[n*28 +: 28] = filter_base;
      assign index_bases[n*28 +: 28] = index_base;
      assign fence_count[n*7 +: 7] = fence_last;
    end
  endgenerate

endmodule
