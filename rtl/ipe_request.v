module ipe_request #(
  parameter CONTEXTS = 16
) (
  input  wire                          clk,
  input  wire                          rst_n,
  input  wire                          scan_en,

  input  wire                          req_valid,
  output wire                          req_ready,
  input  wire [127:0]                  req_key,
  input  wire [15:0]                   req_tag,

  input  wire                          accept_en,
  input  wire [CONTEXTS-1:0]           ctx_free,
  output wire                          alloc_valid,
  output wire [$clog2(CONTEXTS)-1:0]   alloc_ctx,
  output wire [127:0]                  alloc_key,
  output wire [15:0]                   alloc_tag,
  output wire [33:0]                   alloc_hash,
  output wire                          idle
);

  // rows printed by scripts/h3_constants.py --verilog
  localparam [127:0] H3_ROW_0 = 128'h2c2e4ae4e05d39754a2faa4bbb7cff72;
  localparam [127:0] H3_ROW_1 = 128'h996282583d97797377a5ab01b2b20544;
  localparam [127:0] H3_ROW_2 = 128'h4572f97d3043d484add75bbfaa049d46;
  localparam [127:0] H3_ROW_3 = 128'h0a70417dfefff3911397556508b8fc45;
  localparam [127:0] H3_ROW_4 = 128'h65250c0406a806002a090c8fb07bb801;
  localparam [127:0] H3_ROW_5 = 128'hf64ec0c0b1f305b31a43bcd56bd1e931;
  localparam [127:0] H3_ROW_6 = 128'h525fe4ecf42ef2e4d14b78ea41207ade;
  localparam [127:0] H3_ROW_7 = 128'h38dd40f94f0dfc5ff4c32ffb60032d79;
  localparam [127:0] H3_ROW_8 = 128'h231149099fec5a32d5878d9ff0610ac6;
  localparam [127:0] H3_ROW_9 = 128'hb6d09650e8660d55009300decf10108a;
  localparam [127:0] H3_ROW_10 = 128'h4808ced8695bf352fb863742502f484d;
  localparam [127:0] H3_ROW_11 = 128'hcac3928b89c2dfc6350ad013608c7831;
  localparam [127:0] H3_ROW_12 = 128'hde6ba75d740d74b307816a19fae8afc9;
  localparam [127:0] H3_ROW_13 = 128'h2e24d0bd6813db9f56d947262cb2a34a;
  localparam [127:0] H3_ROW_14 = 128'hc5cd4be1e5b90c21935a7b98246deefa;
  localparam [127:0] H3_ROW_15 = 128'hc9ce54ce6bc67ce29b6031128c62d019;
  localparam [127:0] H3_ROW_16 = 128'h5e7768db3c775fa15c63e370af38373d;
  localparam [127:0] H3_ROW_17 = 128'h3f1c48fd726ee7b83459f1156cb9e54e;
  localparam [127:0] H3_ROW_18 = 128'hee2371eaa17d342448355b860795e6d1;
  localparam [127:0] H3_ROW_19 = 128'h86a9925d76fe641bf4f140943e5ae11e;
  localparam [127:0] H3_ROW_20 = 128'h8ff923e932f434d0a0d5465c299b5816;
  localparam [127:0] H3_ROW_21 = 128'h56f51f192bba5b5160780442d194da4d;
  localparam [127:0] H3_ROW_22 = 128'h29e728a28c03e2676ec3abab40d96254;
  localparam [127:0] H3_ROW_23 = 128'h3a10ccf8f0cb3ef9a76bd73ac7f83140;
  localparam [127:0] H3_ROW_24 = 128'hcac72f63b0fa38db5b434fd936afac78;
  localparam [127:0] H3_ROW_25 = 128'hac2540b3f538d3a9100a967abfdbbb8a;
  localparam [127:0] H3_ROW_26 = 128'hb68ead37f036d6689668ffc25cad31f0;
  localparam [127:0] H3_ROW_27 = 128'h38b9dad084a236494c5722eb397e1c85;
  localparam [127:0] H3_ROW_28 = 128'hec2d19a720b1481cd3a719ea328d9f57;
  localparam [127:0] H3_ROW_29 = 128'h573d46aae181285f8d4529b1ba71907b;
  localparam [127:0] H3_ROW_30 = 128'h411d706333b0f6026290cfe73ede60cf;
  localparam [127:0] H3_ROW_31 = 128'h1778de8985b7f6b9565e8553c6acb969;
  localparam [127:0] H3_ROW_32 = 128'h7a61ee3f26040e4add436af23a9935e7;
  localparam [127:0] H3_ROW_33 = 128'hdd03fc03481dd17283f7551f151dbe7f;

  localparam [34*128-1:0] H3_ROWS = {
    H3_ROW_33, H3_ROW_32, H3_ROW_31, H3_ROW_30, H3_ROW_29, H3_ROW_28, H3_ROW_27, H3_ROW_26,
    H3_ROW_25, H3_ROW_24, H3_ROW_23, H3_ROW_22, H3_ROW_21, H3_ROW_20, H3_ROW_19, H3_ROW_18,
    H3_ROW_17, H3_ROW_16, H3_ROW_15, H3_ROW_14, H3_ROW_13, H3_ROW_12, H3_ROW_11, H3_ROW_10,
    H3_ROW_9, H3_ROW_8, H3_ROW_7, H3_ROW_6, H3_ROW_5, H3_ROW_4, H3_ROW_3, H3_ROW_2,
    H3_ROW_1, H3_ROW_0
  };

  localparam CW = $clog2(CONTEXTS);

  wire control_clk;
  wire entry0_clk;
  wire entry1_clk;
  wire stage1_clk;
  wire stage2_clk;

  reg         ready;
  reg  [1:0]  count;
  reg         write_ptr;
  reg         read_ptr;
  reg  [143:0] entry0;
  reg  [143:0] entry1;

  reg          stage1_valid;
  reg  [143:0] stage1_request;
  reg  [135:0] stage1_parity;
  reg          stage2_valid;
  reg  [143:0] stage2_request;
  reg  [33:0]  stage2_hash;

  // handshakes
  wire push = req_valid & ready;
  wire buffered = (count != 2'd0);
  wire stage2_load = stage1_valid & (~stage2_valid | alloc_valid);
  wire stage1_load = buffered & (~stage1_valid | stage2_load);
  wire pop = stage1_load;
  wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

  clock_gate u_gate_control (
    .clk     (clk),
    .enable  (1'b1),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // registered ready falls while one more request still fits
  always @(posedge control_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      ready <= accept_en & (count_next != 2'd2);
      count <= count_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      stage1_valid <= stage1_load | (stage1_valid & ~stage2_load);
      stage2_valid <= stage2_load | (stage2_valid & ~alloc_valid);
    end
  end

  // skid buffer
  clock_gate u_gate_entry0 (
    .clk     (clk),
    .enable  (push & ~write_ptr),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (entry0_clk)
  );

  clock_gate u_gate_entry1 (
    .clk     (clk),
    .enable  (push & write_ptr),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    if (!rst_n) begin
      entry0 <= 144'd0;
    end else begin
      entry0 <= {req_tag, req_key};
    end
  end

  always @(posedge entry1_clk) begin
    if (!rst_n) begin
      entry1 <= 144'd0;
    end else begin
      entry1 <= {req_tag, req_key};
    end
  end

  wire [143:0] head = read_ptr ? entry1 : entry0;

  // hash stage 1, parity of each 32-bit quarter
  wire [135:0] quarter_parity;

  genvar r;
  genvar q;
  generate
    for (r = 0; r < 34; r = r + 1) begin : g_row
      for (q = 0; q < 4; q = q + 1) begin : g_quarter
        assign quarter_parity[r*4 + q] = ^(head[q*32 +: 32] & H3_ROWS[r*128 + q*32 +: 32]);
      end
    end
  endgenerate

  clock_gate u_gate_stage1 (
    .clk     (clk),
    .enable  (stage1_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always @(posedge stage1_clk) begin
    if (!rst_n) begin
      stage1_request <= 144'd0;
      stage1_parity <= 136'd0;
    end else begin
      stage1_request <= head;
      stage1_parity <= quarter_parity;
    end
  end

  // hash stage 2, fold the quarters
  wire [33:0] hash;

  generate
    for (r = 0; r < 34; r = r + 1) begin : g_fold
      assign hash[r] = ^stage1_parity[r*4 +: 4];
    end
  endgenerate

  clock_gate u_gate_stage2 (
    .clk     (clk),
    .enable  (stage2_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always @(posedge stage2_clk) begin
    if (!rst_n) begin
      stage2_request <= 144'd0;
      stage2_hash <= 34'd0;
    end else begin
      stage2_request <= stage1_request;
      stage2_hash <= hash;
    end
  end

  // lowest free context
  wire [CONTEXTS-1:0] lowest_free = ctx_free & ~(ctx_free - {{(CONTEXTS-1){1'b0}}, 1'b1});
  reg  [CW-1:0] lowest_index;
  integer n;

  always @* begin
    lowest_index = {CW{1'b0}};
    for (n = 0; n < CONTEXTS; n = n + 1) begin
      if (lowest_free[n]) begin
        lowest_index = lowest_index | n[CW-1:0];
      end
    end
  end

  assign req_ready = ready;
  assign alloc_valid = stage2_valid & (|ctx_free);
  assign alloc_ctx = lowest_index;
  assign alloc_key = stage2_request[127:0];
  assign alloc_tag = stage2_request[143:128];
  assign alloc_hash = stage2_hash;
  assign idle = ~buffered & ~stage1_valid & ~stage2_valid;

endmodule
