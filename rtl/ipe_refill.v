module ipe_refill (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  output wire          axi_arvalid,
  input  wire          axi_arready,
  output wire [2:0]    axi_arid,
  output wire [39:0]   axi_araddr,
  output wire [7:0]    axi_arlen,
  output wire [2:0]    axi_arsize,
  output wire [1:0]    axi_arburst,
  input  wire          axi_rvalid,
  output wire          axi_rready,
  input  wire [2:0]    axi_rid,
  input  wire [255:0]  axi_rdata,
  input  wire [1:0]    axi_rresp,
  // bursts are counted per entry, so rlast carries nothing new
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire          axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire          fetch_start,
  input  wire          fetch_kind,
  input  wire [2:0]    fetch_slot,
  input  wire [8:0]    fetch_tag,
  output wire          fetch_free,
  output wire          fill_done_f,
  output wire [2:0]    fill_done_f_slot,
  output wire          fill_done_f_ok,
  output wire          fill_done_i,
  output wire [2:0]    fill_done_i_slot,
  output wire          fill_done_i_ok,

  input  wire [223:0]  fence_bases,
  input  wire [223:0]  filter_bases,
  input  wire [223:0]  index_bases,
  input  wire          fence_start,
  input  wire [2:0]    fence_run,
  output wire          fence_done,
  output wire          fence_failed,
  output wire          idle,

  output wire [7:0]    fill_valid,
  output wire [63:0]   fill_addr,
  output wire [1023:0] fill_data,
  output wire [7:0]    fill_ptr,
  output wire [255:0]  fill_ptr_data,
  input  wire [7:0]    fill_taken,

  output wire          stray_beat
);

  localparam [1:0] KIND_FILTER = 2'd0;
  localparam [1:0] KIND_INDEX  = 2'd1;
  localparam [1:0] KIND_FENCE  = 2'd2;

  function [2:0] encode8;
    input [7:0] onehot;
    integer k;
    begin
      encode8 = 3'd0;
      for (k = 0; k < 8; k = k + 1) begin
        if (onehot[k]) begin
          encode8 = encode8 | k[2:0];
        end
      end
    end
  endfunction

  function [7:0] lowest8;
    input [7:0] vector;
    begin
      lowest8 = vector & (~vector + 8'd1);
    end
  endfunction

  wire free_clk;

  clock_gate u_gate_free (
    .clk     (clk),
    .enable  (1'b1),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (free_clk)
  );

  // fetch entry table
  reg [7:0] busy;
  reg [7:0] main_sent;
  reg [7:0] pointer_sent;
  reg [7:0] failed;
  reg [7:0] main_accepted;
  reg [7:0] pointer_accepted;
  reg [1:0] kind [0:7];
  reg [2:0] slot [0:7];
  reg [8:0] tag [0:7];
  reg [6:0] count [0:7];
  reg [6:0] received [0:7];

  reg       done_valid;
  reg [2:0] done_entry;
  reg       done_ok;

  wire       start = fence_start | fetch_start;
  wire [7:0] free_entries = ~busy;
  wire [7:0] new_entry = lowest8(free_entries);
  wire [7:0] free_after_new = free_entries & ~new_entry;

  // a start arriving now takes the lowest free entry, so another must be left
  assign fetch_free = start ? (|free_after_new) : (|free_entries);

  // AR issue, pointer burst of an index fetch after its key burst
  wire [7:0] want_main;
  wire [7:0] want_pointer;
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_want
      assign want_main[e] = busy[e] & ~main_sent[e];
      assign want_pointer[e] = busy[e] & main_sent[e] & ~pointer_sent[e] & (kind[e] == KIND_INDEX);
    end
  endgenerate

  wire [7:0] issue_onehot = lowest8(want_main | want_pointer);
  wire [2:0] issue_entry = encode8(issue_onehot);
  wire       issue = |issue_onehot;
  wire       issue_pointer = ~want_main[issue_entry];
  wire [1:0] issue_kind = kind[issue_entry];
  wire [8:0] issue_tag = tag[issue_entry];
  wire [2:0] issue_run = issue_tag[8:6];
  wire [5:0] issue_partition = issue_tag[5:0];
  wire [27:0] fence_base = fence_bases[issue_run*28 +: 28];
  wire [27:0] filter_base = filter_bases[issue_run*28 +: 28];
  wire [27:0] index_base = index_bases[issue_run*28 +: 28];

  reg [39:0] issue_addr;
  reg [7:0]  issue_len;
  always @* begin
    case (issue_kind)
      KIND_FILTER: begin
        issue_addr = {filter_base + {24'd0, issue_partition[5:2]}, issue_partition[1:0], 10'd0};
        issue_len = 8'd31;
      end
      KIND_INDEX: begin
        if (issue_pointer) begin
          issue_addr = {index_base + 28'd32 + {25'd0, issue_partition[5:3]}, issue_partition[2:0], 9'd0};
          issue_len = 8'd15;
        end else begin
          issue_addr = {index_base + {23'd0, issue_partition[5:1]}, issue_partition[0], 11'd0};
          issue_len = 8'd63;
        end
      end
      default: begin
        issue_addr = {fence_base, 12'd0};
        issue_len = 8'd31;
      end
    endcase
  end

  // AR output register, loaded in the cycle arready is seen
  wire ar_load = ~axi_arvalid | axi_arready;
  wire ar_clk;
  reg        ar_valid;
  reg [2:0]  ar_id;
  reg [39:0] ar_addr;
  reg [7:0]  ar_len;
  reg        ar_pointer;

  clock_gate u_gate_ar (
    .clk     (clk),
    .enable  (ar_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (ar_clk)
  );

  always @(posedge ar_clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_id <= 3'd0;
      ar_addr <= 40'd0;
      ar_len <= 8'd0;
      ar_pointer <= 1'b0;
    end else begin
      ar_valid <= issue;
      ar_id <= issue_entry;
      ar_addr <= issue_addr;
      ar_len <= issue_len;
      ar_pointer <= issue_pointer;
    end
  end

  wire issue_taken = issue & ar_load;

  // R channel input register
  reg         rready;
  reg         in_valid;
  wire        in_load = axi_rvalid & rready;
  wire        in_clk;
  reg [2:0]   in_id;
  reg [255:0] in_data;
  reg         in_error;

  clock_gate u_gate_in (
    .clk     (clk),
    .enable  (in_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always @(posedge in_clk) begin
    if (!rst_n) begin
      in_id <= 3'd0;
      in_data <= 256'd0;
      in_error <= 1'b0;
    end else begin
      in_id <= axi_rid;
      in_data <= axi_rdata;
      in_error <= |axi_rresp;
    end
  end

  // classify each beat as it enters the buffer, against the bursts whose AR
  // was accepted before it, because a stray can wait in the buffer while its
  // entry is released and reused
  wire [7:0] beat_wanted;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_wanted
      reg [6:0] accepted_beats;
      always @* begin
        if (!main_accepted[e]) begin
          accepted_beats = 7'd0;
        end else if (kind[e] != KIND_INDEX) begin
          accepted_beats = 7'd32;
        end else if (!pointer_accepted[e]) begin
          accepted_beats = 7'd64;
        end else begin
          accepted_beats = 7'd80;
        end
      end
      assign beat_wanted[e] = busy[e] & (received[e] < accepted_beats);
    end
  endgenerate

  wire in_expected = beat_wanted[in_id];

  // four-entry beat buffer
  reg  [1:0]   write_pointer;
  reg  [1:0]   read_pointer;
  reg  [2:0]   buffered;
  wire [255:0] buffer_data [0:3];
  wire [2:0]   buffer_id [0:3];
  wire [3:0]   buffer_error;
  wire [3:0]   buffer_expected;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_buffer
      wire entry_clk;
      reg [255:0] data;
      reg [2:0]   id;
      reg         error;
      reg         expected;

      clock_gate u_gate_entry (
        .clk     (clk),
        .enable  (in_valid & (write_pointer == b)),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (!rst_n) begin
          data <= 256'd0;
          id <= 3'd0;
          error <= 1'b0;
          expected <= 1'b0;
        end else begin
          data <= in_data;
          id <= in_id;
          error <= in_error;
          expected <= in_expected;
        end
      end

      assign buffer_data[b] = data;
      assign buffer_id[b] = id;
      assign buffer_error[b] = error;
      assign buffer_expected[b] = expected;
    end
  endgenerate

  // head beat classification
  wire         head_valid = (buffered != 3'd0);
  wire [255:0] head_data = buffer_data[read_pointer];
  wire [2:0]   head_entry = buffer_id[read_pointer];
  wire         head_error = buffer_error[read_pointer];
  wire [1:0]   head_kind = kind[head_entry];
  wire [6:0]   head_count = count[head_entry];
  wire [2:0]   head_slot = slot[head_entry];
  wire [2:0]   head_run = tag[head_entry][8:6];
  wire         head_is_index = (head_kind == KIND_INDEX);
  wire         head_is_pointer = head_is_index & head_count[6];

  wire head_expected = buffer_expected[read_pointer];
  wire head_final = head_count == (head_is_index ? 7'd79 : 7'd31);
  wire head_stray = head_valid & ~head_expected;
  wire head_drop = head_valid & head_expected & (head_error | failed[head_entry]);
  wire head_write = head_valid & head_expected & ~head_error & ~failed[head_entry];

  // write engine, one bank write a cycle
  reg  [7:0]   out_valid;
  reg          out_last;
  reg  [2:0]   out_entry;
  reg  [2:0]   word;
  wire         out_busy = |out_valid;
  wire         out_taken = |(out_valid & fill_taken);
  wire         out_free = ~out_busy | out_taken;
  wire         beat_words_done = head_is_pointer ? (word == 3'd7) : word[0];
  wire         out_load = head_write & out_free;
  wire         write_pop = out_load & beat_words_done;

  // a failed fetch ends only when no completing write is in flight, so one done report a cycle
  wire         drop_end = head_drop & head_final;
  wire         drop_pop = head_drop & ~(drop_end & out_busy & out_last);
  wire         pop = write_pop | drop_pop | head_stray;

  wire [5:0]   fence_number = {head_count[4:0], word[0]};
  wire         fence_bank;
  wire [4:0]   fence_index;

  ipe_fence_map u_fence_map (
    .fence (fence_number),
    .bank  (fence_bank),
    .index (fence_index)
  );

  reg [2:0]   next_bank;
  reg [7:0]   next_addr;
  always @* begin
    case (head_kind)
      KIND_FILTER: begin
        next_bank = {2'b01, head_slot[2]};
        next_addr = {head_slot[1:0], head_count[4:0], word[0]};
      end
      KIND_INDEX: begin
        next_bank = {1'b1, head_slot[2:1]};
        if (head_is_pointer) begin
          next_addr = {head_slot[0], head_count[3:0], word};
        end else begin
          next_addr = {head_slot[0], head_count[5:0], word[0]};
        end
      end
      default: begin
        next_bank = {2'b00, fence_bank};
        next_addr = {head_run, fence_index};
      end
    endcase
  end

  wire [127:0] next_data = word[0] ? head_data[255:128] : head_data[127:0];
  wire [31:0]  next_pointer = head_data[word*32 +: 32];

  wire         fill_clk;
  reg  [7:0]   out_addr;
  reg  [127:0] out_data;
  reg          out_pointer;
  reg  [31:0]  out_pointer_data;

  clock_gate u_gate_fill (
    .clk     (clk),
    .enable  (out_free),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  always @(posedge fill_clk) begin
    if (!rst_n) begin
      out_valid <= 8'd0;
      out_last <= 1'b0;
      out_entry <= 3'd0;
      out_addr <= 8'd0;
      out_data <= 128'd0;
      out_pointer <= 1'b0;
      out_pointer_data <= 32'd0;
    end else begin
      out_valid <= out_load ? (8'd1 << next_bank) : 8'd0;
      out_last <= head_final & beat_words_done;
      out_entry <= head_entry;
      out_addr <= next_addr;
      out_data <= next_data;
      out_pointer <= head_is_pointer;
      out_pointer_data <= next_pointer;
    end
  end

  // control registers
  wire [2:0] stored = buffered + {2'd0, in_valid} - {2'd0, pop};
  wire       next_in_valid = in_load;
  reg        stray;

  // AR acceptance is applied a cycle late to keep a beat taken on the edge of
  // its own ID's AR handshake a stray
  reg        ar_accepted;
  reg  [2:0] ar_accepted_entry;
  reg        ar_accepted_pointer;

  always @(posedge free_clk) begin
    if (!rst_n) begin
      rready <= 1'b0;
      in_valid <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffered <= 3'd0;
      word <= 3'd0;
      stray <= 1'b0;
      ar_accepted <= 1'b0;
      ar_accepted_entry <= 3'd0;
      ar_accepted_pointer <= 1'b0;
      done_valid <= 1'b0;
      done_entry <= 3'd0;
      done_ok <= 1'b0;
    end else begin
      rready <= ({1'b0, stored} + {3'd0, next_in_valid}) <= 4'd2;
      in_valid <= next_in_valid;
      write_pointer <= write_pointer + {1'b0, in_valid};
      read_pointer <= read_pointer + {1'b0, pop};
      buffered <= stored;
      stray <= head_stray;
      ar_accepted <= axi_arvalid & axi_arready;
      ar_accepted_entry <= ar_id;
      ar_accepted_pointer <= ar_pointer;
      if (write_pop) begin
        word <= 3'd0;
      end else if (out_load) begin
        word <= word + 3'd1;
      end
      done_valid <= (out_taken & out_last) | (drop_end & drop_pop);
      done_entry <= (out_taken & out_last) ? out_entry : head_entry;
      done_ok <= out_taken & out_last;
    end
  end

  // entry updates
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      wire allocate = start & new_entry[e];
      wire release_entry = done_valid & (done_entry == e);
      wire at_head = pop & ~head_stray & (head_entry == e);
      wire at_input = in_valid & in_expected & (in_id == e);
      wire main_accept = ar_accepted & (ar_accepted_entry == e) & ~ar_accepted_pointer;
      wire pointer_accept = ar_accepted & (ar_accepted_entry == e) & ar_accepted_pointer;

      always @(posedge free_clk) begin
        if (!rst_n) begin
          busy[e] <= 1'b0;
          main_sent[e] <= 1'b0;
          pointer_sent[e] <= 1'b0;
          failed[e] <= 1'b0;
          main_accepted[e] <= 1'b0;
          pointer_accepted[e] <= 1'b0;
          kind[e] <= KIND_FILTER;
          slot[e] <= 3'd0;
          tag[e] <= 9'd0;
          count[e] <= 7'd0;
          received[e] <= 7'd0;
        end else if (allocate) begin
          busy[e] <= 1'b1;
          main_sent[e] <= 1'b0;
          pointer_sent[e] <= 1'b0;
          failed[e] <= 1'b0;
          main_accepted[e] <= 1'b0;
          pointer_accepted[e] <= 1'b0;
          kind[e] <= fence_start ? KIND_FENCE : {1'b0, fetch_kind};
          slot[e] <= fetch_slot;
          tag[e] <= fence_start ? {fence_run, 6'd0} : fetch_tag;
          count[e] <= 7'd0;
          received[e] <= 7'd0;
        end else begin
          if (release_entry) begin
            busy[e] <= 1'b0;
          end
          if (issue_taken & issue_onehot[e] & ~issue_pointer) begin
            main_sent[e] <= 1'b1;
          end
          if (issue_taken & issue_onehot[e] & issue_pointer) begin
            pointer_sent[e] <= 1'b1;
          end
          if (main_accept) begin
            main_accepted[e] <= 1'b1;
          end
          if (pointer_accept) begin
            pointer_accepted[e] <= 1'b1;
          end
          if (at_input) begin
            received[e] <= received[e] + 7'd1;
          end
          if (at_head) begin
            count[e] <= count[e] + 7'd1;
            failed[e] <= failed[e] | head_error;
          end
        end
      end
    end
  endgenerate

  // done reports, valid for one cycle while the entry still holds its kind and slot
  wire [1:0] done_kind = kind[done_entry];
  assign fill_done_f = done_valid & (done_kind == KIND_FILTER);
  assign fill_done_i = done_valid & (done_kind == KIND_INDEX);
  assign fill_done_f_slot = slot[done_entry];
  assign fill_done_i_slot = slot[done_entry];
  assign fill_done_f_ok = done_ok;
  assign fill_done_i_ok = done_ok;
  assign fence_done = done_valid & (done_kind == KIND_FENCE);
  assign fence_failed = fence_done & ~done_ok;

  assign idle = ~|busy & ~in_valid & (buffered == 3'd0) & ~out_busy & ~done_valid & ~axi_arvalid;
  assign stray_beat = stray;

  assign axi_arvalid = ar_valid;
  assign axi_arid = ar_id;
  assign axi_araddr = ar_addr;
  assign axi_arlen = ar_len;
  assign axi_arsize = 3'b101;
  assign axi_arburst = 2'b01;
  assign axi_rready = rready;

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_fill
      assign fill_valid[e] = out_valid[e];
      assign fill_addr[e*8 +: 8] = out_addr;
      assign fill_data[e*128 +: 128] = out_data;
      assign fill_ptr[e] = out_pointer;
      assign fill_ptr_data[e*32 +: 32] = out_pointer_data;
    end
  endgenerate

endmodule
