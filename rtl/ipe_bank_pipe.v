module ipe_bank_pipe #(
  parameter CONTEXTS = 16,
  parameter KIND = 0
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_en,

  input  wire [CONTEXTS-1:0]      grant,
  input  wire [CONTEXTS*8-1:0]    ctx_req_addr,
  input  wire [CONTEXTS*128-1:0]  ctx_key,
  input  wire [CONTEXTS*28-1:0]   ctx_bits,
  input  wire [CONTEXTS*9-1:0]    ctx_tag0,
  input  wire [CONTEXTS*9-1:0]    ctx_tag1,
  input  wire [CONTEXTS-1:0]      ctx_lookup,

  input  wire [71:0]              tags,
  input  wire [15:0]              states,

  input  wire                     fill_valid,
  input  wire [7:0]               fill_addr,
  input  wire [127:0]             fill_data,
  input  wire                     fill_ptr,
  input  wire [31:0]              fill_ptr_data,
  output wire                     block,
  output wire                     fill_taken,

  output wire                     u_valid,
  output wire [CONTEXTS-1:0]      u_ctx,
  output wire                     u_less,
  output wire                     u_equal,
  output wire                     u_positive,
  output wire [31:0]              u_ptr,
  output wire                     u_lookup,
  output wire [1:0]               u_outcome,
  output wire [2:0]               u_slot,
  output wire                     u_pick,

  output wire                     mem_ce,
  output wire                     mem_we,
  output wire [7:0]               mem_addr,
  output wire [127:0]             mem_wdata,
  input  wire [127:0]             mem_rdata,
  output wire                     ptr_ce,
  output wire                     ptr_we,
  output wire [31:0]              ptr_wdata,
  input  wire [31:0]              ptr_rdata
);

  localparam KIND_FENCE = 0;
  localparam KIND_FILTER = 1;
  localparam KIND_INDEX = 2;

  localparam [1:0] PENDING = 2'd1;
  localparam [1:0] VALID = 2'd2;

  localparam [1:0] OUTCOME_MISS = 2'd0;
  localparam [1:0] OUTCOME_HIT = 2'd1;
  localparam [1:0] OUTCOME_JOIN = 2'd2;

  wire control_clk;
  wire a_clk;
  wire r_clk;
  wire u_clk;

  // G: one-hot select of the granted context
  reg  [7:0]   grant_addr;
  reg  [127:0] grant_key;
  reg  [27:0]  grant_bits;
  reg  [8:0]   grant_tag0;
  reg  [8:0]   grant_tag1;
  integer i;

  always @* begin
    grant_addr = 8'd0;
    grant_key = 128'd0;
    grant_bits = 28'd0;
    grant_tag0 = 9'd0;
    grant_tag1 = 9'd0;
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      grant_addr = grant_addr | (ctx_req_addr[i*8 +: 8] & {8{grant[i]}});
      grant_key = grant_key | (ctx_key[i*128 +: 128] & {128{grant[i]}});
      grant_bits = grant_bits | (ctx_bits[i*28 +: 28] & {28{grant[i]}});
      grant_tag0 = grant_tag0 | (ctx_tag0[i*9 +: 9] & {9{grant[i]}});
      grant_tag1 = grant_tag1 | (ctx_tag1[i*9 +: 9] & {9{grant[i]}});
    end
  end

  wire granted = |grant;
  wire grant_lookup = |(grant & ctx_lookup);
  wire take_fill = fill_valid & ~granted;

  reg       a_search;
  reg       a_write;
  reg       r_valid;
  reg       u_search;
  reg [2:0] wait_count;
  reg       wait_over;

  clock_gate u_gate_control (
    .clk     (clk),
    .enable  (1'b1),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // a waiting write blocks the grant in its fifth cycle
  always @(posedge control_clk) begin
    if (!rst_n) begin
      a_search <= 1'b0;
      a_write <= 1'b0;
      r_valid <= 1'b0;
      u_search <= 1'b0;
      wait_count <= 3'd0;
      wait_over <= 1'b0;
    end else begin
      a_search <= granted;
      a_write <= take_fill;
      r_valid <= a_search;
      u_search <= r_valid;
      if (fill_valid & ~take_fill) begin
        wait_count <= wait_count + {2'd0, ~wait_over};
        wait_over <= (wait_count >= 3'd3);
      end else begin
        wait_count <= 3'd0;
        wait_over <= 1'b0;
      end
    end
  end

  assign block = fill_valid & wait_over;
  assign fill_taken = take_fill;

  // A: address and write data beside the macro
  reg [CONTEXTS-1:0] a_ctx;
  reg [7:0]          a_addr;
  reg [127:0]        a_data;
  wire               a_pointer;
  reg                a_lookup;

  clock_gate u_gate_a (
    .clk     (clk),
    .enable  (granted | take_fill),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (a_clk)
  );

  // the key register carries the write data of a refill, since a bank cycle is either one or the other
  always @(posedge a_clk) begin
    if (!rst_n) begin
      a_ctx <= {CONTEXTS{1'b0}};
      a_addr <= 8'd0;
      a_data <= 128'd0;
      a_lookup <= 1'b0;
    end else begin
      a_ctx <= grant;
      a_addr <= granted ? grant_addr : fill_addr;
      if (granted & (KIND != KIND_FILTER)) begin
        a_data <= grant_key;
      end else if ((KIND == KIND_INDEX) & fill_ptr) begin
        a_data <= {96'd0, fill_ptr_data};
      end else begin
        a_data <= fill_data;
      end
      a_lookup <= grant_lookup;
    end
  end

  // pointer writes exist only in index pipes
  generate
    if (KIND == KIND_INDEX) begin : g_pointer_write
      reg pointer_write;

      always @(posedge a_clk) begin
        if (!rst_n) begin
          pointer_write <= 1'b0;
        end else begin
          pointer_write <= fill_ptr & ~granted;
        end
      end

      assign a_pointer = pointer_write;
    end else begin : g_no_pointer_write
      assign a_pointer = 1'b0;
    end
  endgenerate

  assign mem_ce = a_search | (a_write & ~a_pointer);
  assign mem_we = a_write & ~a_pointer;
  assign mem_addr = a_addr;
  assign mem_wdata = a_data;
  assign ptr_ce = a_search | (a_write & a_pointer);
  assign ptr_we = a_write & a_pointer;
  assign ptr_wdata = a_data[31:0];

  // R and U registers common to every kind
  reg [CONTEXTS-1:0] r_ctx;
  reg                r_lookup;
  reg [CONTEXTS-1:0] u_ctx_reg;
  reg                u_lookup_reg;

  clock_gate u_gate_r (
    .clk     (clk),
    .enable  (a_search),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (r_clk)
  );

  clock_gate u_gate_u (
    .clk     (clk),
    .enable  (r_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (u_clk)
  );

  always @(posedge r_clk) begin
    if (!rst_n) begin
      r_ctx <= {CONTEXTS{1'b0}};
      r_lookup <= 1'b0;
    end else begin
      r_ctx <= a_ctx;
      r_lookup <= a_lookup;
    end
  end

  // u_ctx is cleared between results and needs no valid qualifier in the table
  always @(posedge control_clk) begin
    if (!rst_n) begin
      u_ctx_reg <= {CONTEXTS{1'b0}};
    end else begin
      u_ctx_reg <= r_ctx & {CONTEXTS{r_valid}};
    end
  end

  always @(posedge u_clk) begin
    if (!rst_n) begin
      u_lookup_reg <= 1'b0;
    end else begin
      u_lookup_reg <= r_lookup;
    end
  end

  assign u_valid = u_search;
  assign u_ctx = u_ctx_reg;
  assign u_lookup = u_lookup_reg;

  // key compare in 16-bit chunks
  generate
    if (KIND != KIND_FILTER) begin : g_compare
      reg [127:0] r_key;
      reg [7:0]   u_chunk_less;
      reg [7:0]   u_chunk_equal;
      wire [7:0]  chunk_less;
      wire [7:0]  chunk_equal;
      reg         less;
      integer     k;

      always @(posedge r_clk) begin
        if (!rst_n) begin
          r_key <= 128'd0;
        end else begin
          r_key <= a_data;
        end
      end

      genvar c;
      for (c = 0; c < 8; c = c + 1) begin : g_chunk
        assign chunk_less[c] = (r_key[c*16 +: 16] < mem_rdata[c*16 +: 16]);
        assign chunk_equal[c] = (r_key[c*16 +: 16] == mem_rdata[c*16 +: 16]);
      end

      always @(posedge u_clk) begin
        if (!rst_n) begin
          u_chunk_less <= 8'd0;
          u_chunk_equal <= 8'd0;
        end else begin
          u_chunk_less <= chunk_less;
          u_chunk_equal <= chunk_equal;
        end
      end

      // the highest unequal chunk decides
      always @* begin
        less = 1'b0;
        for (k = 0; k < 8; k = k + 1) begin
          less = u_chunk_less[k] | (u_chunk_equal[k] & less);
        end
      end

      assign u_less = less;
      assign u_equal = &u_chunk_equal;
    end else begin : g_no_compare
      assign u_less = 1'b0;
      assign u_equal = 1'b0;
    end
  endgenerate

  // filter bit test
  generate
    if (KIND == KIND_FILTER) begin : g_bits
      reg [27:0] a_bits;
      reg [27:0] r_bits;
      reg        u_all_set;

      always @(posedge a_clk) begin
        if (!rst_n) begin
          a_bits <= 28'd0;
        end else begin
          a_bits <= grant_bits;
        end
      end

      always @(posedge r_clk) begin
        if (!rst_n) begin
          r_bits <= 28'd0;
        end else begin
          r_bits <= a_bits;
        end
      end

      wire all_set = mem_rdata[r_bits[6:0]] & mem_rdata[r_bits[13:7]] & mem_rdata[r_bits[20:14]] & mem_rdata[r_bits[27:21]];

      always @(posedge u_clk) begin
        if (!rst_n) begin
          u_all_set <= 1'b0;
        end else begin
          u_all_set <= all_set;
        end
      end

      assign u_positive = u_all_set;
    end else begin : g_no_bits
      assign u_positive = 1'b0;
    end
  endgenerate

  // pointer capture
  generate
    if (KIND == KIND_INDEX) begin : g_pointer
      reg [31:0] u_pointer;

      always @(posedge u_clk) begin
        if (!rst_n) begin
          u_pointer <= 32'd0;
        end else begin
          u_pointer <= ptr_rdata;
        end
      end

      assign u_ptr = u_pointer;
    end else begin : g_no_pointer
      assign u_ptr = 32'd0;
    end
  endgenerate

  // residency lookup: match in A, encode in R, recheck in U
  generate
    if (KIND != KIND_INDEX) begin : g_lookup
      localparam CANDIDATES = (KIND == KIND_FENCE) ? 2 : 1;

      wire [CANDIDATES*2-1:0] outcome;
      wire [CANDIDATES*3-1:0] found_slot;

      genvar n;
      genvar s;
      for (n = 0; n < CANDIDATES; n = n + 1) begin : g_candidate
        wire [8:0] grant_tag = (n == 0) ? grant_tag0 : grant_tag1;
        reg  [8:0] a_tag;
        reg  [8:0] r_tag;
        reg  [7:0] r_match;
        reg  [8:0] u_tag;
        reg  [2:0] u_slot_reg;
        reg        u_found;
        wire [7:0] match;
        reg  [2:0] match_slot;
        integer    m;

        for (s = 0; s < 8; s = s + 1) begin : g_slot
          wire live = (states[s*2 +: 2] == PENDING) | (states[s*2 +: 2] == VALID);
          assign match[s] = live & (tags[s*9 +: 9] == a_tag);
        end

        always @* begin
          match_slot = 3'd0;
          for (m = 0; m < 8; m = m + 1) begin
            if (r_match[m]) begin
              match_slot = match_slot | m[2:0];
            end
          end
        end

        always @(posedge a_clk) begin
          if (!rst_n) begin
            a_tag <= 9'd0;
          end else begin
            a_tag <= grant_tag;
          end
        end

        always @(posedge r_clk) begin
          if (!rst_n) begin
            r_tag <= 9'd0;
            r_match <= 8'd0;
          end else begin
            r_tag <= a_tag;
            r_match <= match & {8{a_lookup}};
          end
        end

        always @(posedge u_clk) begin
          if (!rst_n) begin
            u_tag <= 9'd0;
            u_slot_reg <= 3'd0;
            u_found <= 1'b0;
          end else begin
            u_tag <= r_tag;
            u_slot_reg <= match_slot;
            u_found <= |r_match;
          end
        end

        // the slot may have been refilled since A, so its tag and state are read again
        wire [8:0] now_tag = tags[u_slot_reg*9 +: 9];
        wire [1:0] now_state = states[u_slot_reg*2 +: 2];
        wire       still = u_found & (now_tag == u_tag);

        assign outcome[n*2 +: 2] = ~still ? OUTCOME_MISS :
                                   (now_state == VALID) ? OUTCOME_HIT :
                                   (now_state == PENDING) ? OUTCOME_JOIN : OUTCOME_MISS;
        assign found_slot[n*3 +: 3] = u_slot_reg;
      end

      if (KIND == KIND_FENCE) begin : g_pick
        // the last step takes the upper candidate when the key is not below the fence
        assign u_pick = ~u_less;
        assign u_outcome = u_pick ? outcome[3:2] : outcome[1:0];
        assign u_slot = u_pick ? found_slot[5:3] : found_slot[2:0];
      end else begin : g_single
        assign u_pick = 1'b0;
        assign u_outcome = outcome[1:0];
        assign u_slot = found_slot[2:0];
      end
    end else begin : g_no_lookup
      assign u_pick = 1'b0;
      assign u_outcome = OUTCOME_MISS;
      assign u_slot = 3'd0;
    end
  endgenerate

endmodule
