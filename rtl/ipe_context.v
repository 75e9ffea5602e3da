module ipe_context #(
  parameter CONTEXTS = 16
) (
  input  wire                          clk,
  input  wire                          rst_n,
  input  wire                          scan_en,

  input  wire                          alloc_valid,
  input  wire [$clog2(CONTEXTS)-1:0]   alloc_ctx,
  input  wire [127:0]                  alloc_key,
  input  wire [15:0]                   alloc_tag,
  input  wire [33:0]                   alloc_hash,

  output wire [8*CONTEXTS-1:0]         bank_request,
  output wire [CONTEXTS*8-1:0]         ctx_req_addr,
  output wire [CONTEXTS*128-1:0]       ctx_key,
  output wire [CONTEXTS*28-1:0]        ctx_bits,
  output wire [CONTEXTS*9-1:0]         ctx_tag0,
  output wire [CONTEXTS*9-1:0]         ctx_tag1,
  output wire [CONTEXTS-1:0]           ctx_lookup,
  input  wire [8*CONTEXTS-1:0]         grant,
  output wire [CONTEXTS*CONTEXTS-1:0]  age,

  input  wire [7:0]                    u_valid,
  input  wire [8*CONTEXTS-1:0]         u_ctx,
  input  wire [7:0]                    u_less,
  input  wire [7:0]                    u_equal,
  input  wire [7:0]                    u_positive,
  input  wire [8*32-1:0]               u_ptr,
  input  wire [7:0]                    u_lookup,
  input  wire [8*2-1:0]                u_outcome,
  input  wire [8*3-1:0]                u_slot,
  input  wire [7:0]                    u_pick,

  input  wire [15:0]                   slot_state_f,
  input  wire [15:0]                   slot_state_i,
  output wire [7:0]                    refd_f,
  output wire [7:0]                    refd_i,

  output wire [CONTEXTS-1:0]           miss_f_req,
  output wire [CONTEXTS-1:0]           miss_i_req,
  output wire [CONTEXTS*9-1:0]         miss_tag,
  input  wire                          miss_f_ans_valid,
  input  wire [CONTEXTS-1:0]           miss_f_ans_ctx,
  input  wire [1:0]                    miss_f_ans_outcome,
  input  wire [2:0]                    miss_f_ans_slot,
  input  wire                          miss_i_ans_valid,
  input  wire [CONTEXTS-1:0]           miss_i_ans_ctx,
  input  wire [1:0]                    miss_i_ans_outcome,
  input  wire [2:0]                    miss_i_ans_slot,

  input  wire [23:0]                   order,
  input  wire [3:0]                    order_count,
  input  wire [55:0]                   fence_count,
  input  wire [7:0]                    run_failed,

  output wire [CONTEXTS-1:0]           ctx_free,
  output wire                          busy,
  output wire [CONTEXTS-1:0]           ctx_done,
  output wire [CONTEXTS-1:0]           ctx_found,
  output wire [CONTEXTS-1:0]           ctx_error,
  output wire [CONTEXTS*32-1:0]        ctx_ptr,
  output wire [CONTEXTS*16-1:0]        ctx_rtag,
  input  wire [CONTEXTS-1:0]           taken
);

  localparam [3:0] FREE   = 4'd0;
  localparam [3:0] FENCE  = 4'd1;
  localparam [3:0] MISS_F = 4'd2;
  localparam [3:0] WAIT_F = 4'd3;
  localparam [3:0] FILTER = 4'd4;
  localparam [3:0] MISS_I = 4'd5;
  localparam [3:0] WAIT_I = 4'd6;
  localparam [3:0] INDEX  = 4'd7;
  localparam [3:0] DONE   = 4'd8;

  localparam [1:0] VALID   = 2'd2;
  localparam [1:0] FAILED  = 2'd3;

  localparam [1:0] OUTCOME_MISS = 2'd0;
  localparam [1:0] OUTCOME_HIT  = 2'd1;
  localparam [1:0] OUTCOME_JOIN = 2'd2;

  function [5:0] clamp;
    input [6:0] partition;
    input [5:0] last;
    begin
      clamp = (partition > {1'b0, last}) ? last : partition[5:0];
    end
  endfunction

  // the first two runs of a new lookup are the same for every context
  wire [2:0] first_run = order[2:0];
  wire       first_end = (order_count == 4'd0);
  wire       first_failed = run_failed[first_run];
  wire [5:0] first_last_fence = fence_count[first_run*7 +: 6];
  wire [2:0] second_run = order[5:3];
  wire       second_end = (order_count <= 4'd1);
  wire       second_failed = run_failed[second_run];

  wire [5:0] first_mid = 6'd32;
  wire       first_fence_bank;
  wire [4:0] first_fence_index;

  ipe_fence_map u_first_map (
    .fence (first_mid),
    .bank  (first_fence_bank),
    .index (first_fence_index)
  );

  // age matrix, lower triangle stored
  localparam PAIRS = CONTEXTS * (CONTEXTS - 1) / 2;

  wire age_clk;
  reg  [PAIRS-1:0] older;
  integer row;
  integer column;

  clock_gate u_gate_age (
    .clk     (clk),
    .enable  (alloc_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (age_clk)
  );

  // reset ranks lower numbers older to order every pair from the start
  always @(posedge age_clk) begin
    for (row = 1; row < CONTEXTS; row = row + 1) begin
      for (column = 0; column < row; column = column + 1) begin
        if (!rst_n) begin
          older[row*(row-1)/2 + column] <= 1'b1;
        end else if (alloc_ctx == row[$clog2(CONTEXTS)-1:0]) begin
          older[row*(row-1)/2 + column] <= 1'b1;
        end else if (alloc_ctx == column[$clog2(CONTEXTS)-1:0]) begin
          older[row*(row-1)/2 + column] <= 1'b0;
        end
      end
    end
  end

  genvar i;
  genvar j;
  generate
    for (i = 0; i < CONTEXTS; i = i + 1) begin : g_age_row
      for (j = 0; j < CONTEXTS; j = j + 1) begin : g_age_column
        if (j < i) begin : g_stored
          assign age[i*CONTEXTS + j] = older[i*(i-1)/2 + j];
        end else if (j > i) begin : g_mirrored
          assign age[i*CONTEXTS + j] = ~older[j*(j-1)/2 + i];
        end else begin : g_diagonal
          assign age[i*CONTEXTS + j] = 1'b0;
        end
      end
    end
  endgenerate

  wire [CONTEXTS-1:0]   filter_ref;
  wire [CONTEXTS*3-1:0] filter_ref_slot;
  wire [CONTEXTS-1:0]   index_ref;
  wire [CONTEXTS*3-1:0] index_ref_slot;

  // slots referenced now, by a held reference, a U-stage hit or join, or a miss answer
  reg [7:0] refd_f_any;
  reg [7:0] refd_i_any;
  integer b;
  integer c;

  always @* begin
    refd_f_any = 8'd0;
    refd_i_any = 8'd0;
    for (c = 0; c < CONTEXTS; c = c + 1) begin
      if (filter_ref[c]) begin
        refd_f_any[filter_ref_slot[c*3 +: 3]] = 1'b1;
      end
      if (index_ref[c]) begin
        refd_i_any[index_ref_slot[c*3 +: 3]] = 1'b1;
      end
    end
    for (b = 0; b < 2; b = b + 1) begin
      if (u_valid[b] & u_lookup[b] & (u_outcome[b*2 +: 2] != OUTCOME_MISS)) begin
        refd_f_any[u_slot[b*3 +: 3]] = 1'b1;
      end
    end
    for (b = 2; b < 4; b = b + 1) begin
      if (u_valid[b] & u_lookup[b] & (u_outcome[b*2 +: 2] != OUTCOME_MISS)) begin
        refd_i_any[u_slot[b*3 +: 3]] = 1'b1;
      end
    end
    if (miss_f_ans_valid & (miss_f_ans_outcome != OUTCOME_MISS)) begin
      refd_f_any[miss_f_ans_slot] = 1'b1;
    end
    if (miss_i_ans_valid & (miss_i_ans_outcome != OUTCOME_MISS)) begin
      refd_i_any[miss_i_ans_slot] = 1'b1;
    end
  end

  assign refd_f = refd_f_any;
  assign refd_i = refd_i_any;

  // context entries
  generate
    for (i = 0; i < CONTEXTS; i = i + 1) begin : g_context
      wire static_clk;
      wire state_clk;

      reg [127:0] key;
      reg [15:0]  result_tag;
      reg [33:0]  hash;

      reg [3:0]   phase;
      reg         free;
      reg         done;
      reg [7:0]   req_bank;
      reg [7:0]   req_addr;
      reg [8:0]   tag0;
      reg [8:0]   tag1;
      reg         lookup;
      reg [3:0]   position;
      // the following run is kept ready in flip-flops, since the order list only changes while every context is free
      reg [2:0]   next_run;
      reg         next_end;
      reg         next_failed;
      reg [2:0]   run;
      reg [5:0]   last_fence;
      reg [6:0]   lo;
      reg [6:0]   half;
      reg         f_ref;
      reg [2:0]   f_slot;
      reg         i_ref;
      reg [2:0]   i_slot;
      reg         found;
      reg         error;
      reg [31:0]  pointer;

      wire allocate = alloc_valid & (alloc_ctx == i);

      clock_gate u_gate_static (
        .clk     (clk),
        .enable  (allocate),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (static_clk)
      );

      clock_gate u_gate_state (
        .clk     (clk),
        .enable  (allocate | ~free),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (state_clk)
      );

      always @(posedge static_clk) begin
        if (!rst_n) begin
          key <= 128'd0;
          result_tag <= 16'd0;
          hash <= 34'd0;
        end else begin
          key <= alloc_key;
          result_tag <= alloc_tag;
          hash <= alloc_hash;
        end
      end

      // U-stage result from whichever pipe holds this context
      reg        result;
      reg        less;
      reg        equal;
      reg        positive;
      reg        pick;
      reg [1:0]  outcome;
      reg [2:0]  slot;
      reg [31:0] read_pointer;
      integer    p;

      always @* begin
        result = 1'b0;
        less = 1'b0;
        equal = 1'b0;
        positive = 1'b0;
        pick = 1'b0;
        outcome = 2'd0;
        slot = 3'd0;
        read_pointer = 32'd0;
        for (p = 0; p < 8; p = p + 1) begin
          if (u_ctx[p*CONTEXTS + i]) begin
            result = 1'b1;
            less = less | u_less[p];
            equal = equal | u_equal[p];
            positive = positive | u_positive[p];
            pick = pick | u_pick[p];
            outcome = outcome | u_outcome[p*2 +: 2];
            slot = slot | u_slot[p*3 +: 3];
            read_pointer = read_pointer | u_ptr[p*32 +: 32];
          end
        end
      end

      wire granted = |{grant[7*CONTEXTS + i], grant[6*CONTEXTS + i], grant[5*CONTEXTS + i], grant[4*CONTEXTS + i],
                       grant[3*CONTEXTS + i], grant[2*CONTEXTS + i], grant[CONTEXTS + i], grant[i]};

      wire answer_f = miss_f_ans_valid & miss_f_ans_ctx[i];
      wire answer_i = miss_i_ans_valid & miss_i_ans_ctx[i];
      wire [1:0] parked_f = slot_state_f[f_slot*2 +: 2];
      wire [1:0] parked_i = slot_state_i[i_slot*2 +: 2];

      // the run after the next one, looked up while the context moves on
      wire [3:0] next_position = position + 4'd1;
      wire [3:0] later_position = position + 4'd2;
      wire [2:0] later_run = order[later_position[2:0]*3 +: 3];
      wire       later_end = (later_position >= order_count);
      wire       later_failed = run_failed[later_run];

      // lo is a multiple of twice half, which makes every midpoint an OR instead of an adder
      wire [6:0] quarter = {1'b0, half[6:1]};
      wire [6:0] mid = lo | half;
      wire [6:0] mid_lower = lo | quarter;
      wire [6:0] mid_upper = mid | quarter;

      wire       lower_bank;
      wire [4:0] lower_index;
      wire       upper_bank;
      wire [4:0] upper_index;

      ipe_fence_map u_lower_map (
        .fence (mid_lower[5:0]),
        .bank  (lower_bank),
        .index (lower_index)
      );

      ipe_fence_map u_upper_map (
        .fence (mid_upper[5:0]),
        .bank  (upper_bank),
        .index (upper_index)
      );

      // partition candidates of the last fence step, clamped to the run's fence count
      wire [5:0] below0 = clamp(lo, last_fence);
      wire [5:0] below1 = clamp(lo | 7'd1, last_fence);
      wire [5:0] above0 = clamp(lo | 7'd2, last_fence);
      wire [5:0] above1 = clamp(lo | 7'd3, last_fence);

      reg [3:0]  phase_next;
      reg [7:0]  req_bank_next;
      reg [7:0]  req_addr_next;
      reg [8:0]  tag0_next;
      reg [8:0]  tag1_next;
      reg        lookup_next;
      reg [3:0]  position_next;
      reg [2:0]  next_run_next;
      reg        next_end_next;
      reg        next_failed_next;
      reg [2:0]  run_next;
      reg [5:0]  last_fence_next;
      reg [6:0]  lo_next;
      reg [6:0]  half_next;
      reg        f_ref_next;
      reg [2:0]  f_slot_next;
      reg        i_ref_next;
      reg [2:0]  i_slot_next;
      reg        found_next;
      reg        error_next;
      reg [31:0] pointer_next;

      reg        start_lookup;
      reg        advance;
      reg        start_filter;
      reg [2:0]  filter_slot;
      reg        start_index;
      reg [2:0]  index_slot;

      always @* begin
        phase_next = phase;
        req_bank_next = granted ? 8'd0 : req_bank;
        req_addr_next = req_addr;
        tag0_next = tag0;
        tag1_next = tag1;
        lookup_next = lookup;
        position_next = position;
        next_run_next = next_run;
        next_end_next = next_end;
        next_failed_next = next_failed;
        run_next = run;
        last_fence_next = last_fence;
        lo_next = lo;
        half_next = half;
        f_ref_next = f_ref;
        f_slot_next = f_slot;
        i_ref_next = i_ref;
        i_slot_next = i_slot;
        found_next = found;
        error_next = error;
        pointer_next = pointer;

        start_lookup = 1'b0;
        advance = 1'b0;
        start_filter = 1'b0;
        filter_slot = f_slot;
        start_index = 1'b0;
        index_slot = i_slot;

        case (phase)
          FREE: begin
            if (allocate) begin
              start_lookup = 1'b1;
            end
          end

          FENCE: begin
            if (result) begin
              if (half != 7'd1) begin
                lo_next = less ? lo : mid;
                half_next = quarter;
                req_bank_next = less ? {6'd0, lower_bank, ~lower_bank} : {6'd0, upper_bank, ~upper_bank};
                req_addr_next = less ? {run, lower_index} : {run, upper_index};
                lookup_next = (half == 7'd2);
                tag0_next = {run, less ? below0 : above0};
                tag1_next = {run, less ? below1 : above1};
              end else begin
                tag0_next = pick ? tag1 : tag0;
                lookup_next = 1'b0;
                if (outcome == OUTCOME_HIT) begin
                  f_ref_next = 1'b1;
                  f_slot_next = slot;
                  start_filter = 1'b1;
                  filter_slot = slot;
                end else if (outcome == OUTCOME_JOIN) begin
                  f_ref_next = 1'b1;
                  f_slot_next = slot;
                  phase_next = WAIT_F;
                end else begin
                  phase_next = MISS_F;
                end
              end
            end
          end

          MISS_F: begin
            if (answer_f) begin
              if (miss_f_ans_outcome == OUTCOME_HIT) begin
                f_ref_next = 1'b1;
                f_slot_next = miss_f_ans_slot;
                start_filter = 1'b1;
                filter_slot = miss_f_ans_slot;
              end else if (miss_f_ans_outcome == OUTCOME_JOIN) begin
                f_ref_next = 1'b1;
                f_slot_next = miss_f_ans_slot;
                phase_next = WAIT_F;
              end
            end
          end

          WAIT_F: begin
            if (parked_f == VALID) begin
              start_filter = 1'b1;
            end else if (parked_f == FAILED) begin
              f_ref_next = 1'b0;
              error_next = 1'b1;
              phase_next = DONE;
            end
          end

          FILTER: begin
            if (result) begin
              f_ref_next = 1'b0;
              lookup_next = 1'b0;
              if (!positive) begin
                advance = 1'b1;
              end else if (outcome == OUTCOME_HIT) begin
                i_ref_next = 1'b1;
                i_slot_next = slot;
                start_index = 1'b1;
                index_slot = slot;
              end else if (outcome == OUTCOME_JOIN) begin
                i_ref_next = 1'b1;
                i_slot_next = slot;
                phase_next = WAIT_I;
              end else begin
                phase_next = MISS_I;
              end
            end
          end

          MISS_I: begin
            if (answer_i) begin
              if (miss_i_ans_outcome == OUTCOME_HIT) begin
                i_ref_next = 1'b1;
                i_slot_next = miss_i_ans_slot;
                start_index = 1'b1;
                index_slot = miss_i_ans_slot;
              end else if (miss_i_ans_outcome == OUTCOME_JOIN) begin
                i_ref_next = 1'b1;
                i_slot_next = miss_i_ans_slot;
                phase_next = WAIT_I;
              end
            end
          end

          WAIT_I: begin
            if (parked_i == VALID) begin
              start_index = 1'b1;
            end else if (parked_i == FAILED) begin
              i_ref_next = 1'b0;
              error_next = 1'b1;
              phase_next = DONE;
            end
          end

          INDEX: begin
            if (result) begin
              if (equal) begin
                i_ref_next = 1'b0;
                found_next = 1'b1;
                pointer_next = read_pointer;
                phase_next = DONE;
              end else if (half[6:1] != 6'd0) begin
                lo_next = less ? lo : mid;
                half_next = quarter;
                req_bank_next = 8'd1 << (4 + i_slot[2:1]);
                req_addr_next = {i_slot[0], less ? mid_lower : mid_upper};
              end else if (half[0] && less && lo == 7'd0) begin
                // seven halvings never compare entry 0, so read it once more
                half_next = 7'd0;
                req_bank_next = 8'd1 << (4 + i_slot[2:1]);
                req_addr_next = {i_slot[0], 7'd0};
              end else begin
                i_ref_next = 1'b0;
                advance = 1'b1;
              end
            end
          end

          DONE: begin
            if (taken[i]) begin
              phase_next = FREE;
            end
          end

          default: begin
            phase_next = FREE;
          end
        endcase

        // enter the first or the next run
        if (start_lookup) begin
          position_next = 4'd0;
          next_run_next = second_run;
          next_end_next = second_end;
          next_failed_next = second_failed;
          f_ref_next = 1'b0;
          i_ref_next = 1'b0;
          found_next = 1'b0;
          error_next = 1'b0;
          pointer_next = 32'd0;
          lookup_next = 1'b0;
          run_next = first_run;
          last_fence_next = first_last_fence;
          lo_next = 7'd0;
          half_next = 7'd32;
          if (first_end) begin
            phase_next = DONE;
          end else if (first_failed) begin
            error_next = 1'b1;
            phase_next = DONE;
          end else begin
            phase_next = FENCE;
            req_bank_next = {6'd0, first_fence_bank, ~first_fence_bank};
            req_addr_next = {first_run, first_fence_index};
          end
        end

        if (advance) begin
          position_next = next_position;
          next_run_next = later_run;
          next_end_next = later_end;
          next_failed_next = later_failed;
          run_next = next_run;
          last_fence_next = fence_count[next_run*7 +: 6];
          lo_next = 7'd0;
          half_next = 7'd32;
          if (next_end) begin
            phase_next = DONE;
          end else if (next_failed) begin
            error_next = 1'b1;
            phase_next = DONE;
          end else begin
            phase_next = FENCE;
            req_bank_next = {6'd0, first_fence_bank, ~first_fence_bank};
            req_addr_next = {next_run, first_fence_index};
          end
        end

        // filter probe of hash word h[5:0], carrying the index tag of the same partition
        if (start_filter) begin
          phase_next = FILTER;
          lookup_next = 1'b1;
          req_bank_next = filter_slot[2] ? 8'b0000_1000 : 8'b0000_0100;
          req_addr_next = {filter_slot[1:0], hash[5:0]};
        end

        if (start_index) begin
          phase_next = INDEX;
          lo_next = 7'd0;
          half_next = 7'd64;
          req_bank_next = 8'd1 << (4 + index_slot[2:1]);
          req_addr_next = {index_slot[0], 7'd64};
        end
      end

      always @(posedge state_clk) begin
        if (!rst_n) begin
          phase <= FREE;
          free <= 1'b1;
          done <= 1'b0;
          req_bank <= 8'd0;
          req_addr <= 8'd0;
          tag0 <= 9'd0;
          tag1 <= 9'd0;
          lookup <= 1'b0;
          position <= 4'd0;
          next_run <= 3'd0;
          next_end <= 1'b0;
          next_failed <= 1'b0;
          run <= 3'd0;
          last_fence <= 6'd0;
          lo <= 7'd0;
          half <= 7'd0;
          f_ref <= 1'b0;
          f_slot <= 3'd0;
          i_ref <= 1'b0;
          i_slot <= 3'd0;
          found <= 1'b0;
          error <= 1'b0;
          pointer <= 32'd0;
        end else begin
          phase <= phase_next;
          // free and done repeat the phase in flip-flops to shorten the allocation and result selection paths
          free <= (phase_next == FREE);
          done <= (phase_next == DONE);
          req_bank <= req_bank_next;
          req_addr <= req_addr_next;
          tag0 <= tag0_next;
          tag1 <= tag1_next;
          lookup <= lookup_next;
          position <= position_next;
          next_run <= next_run_next;
          next_end <= next_end_next;
          next_failed <= next_failed_next;
          run <= run_next;
          last_fence <= last_fence_next;
          lo <= lo_next;
          half <= half_next;
          f_ref <= f_ref_next;
          f_slot <= f_slot_next;
          i_ref <= i_ref_next;
          i_slot <= i_slot_next;
          found <= found_next;
          error <= error_next;
          pointer <= pointer_next;
        end
      end

      for (j = 0; j < 8; j = j + 1) begin : g_bank
        assign bank_request[j*CONTEXTS + i] = req_bank[j];
      end

      assign ctx_req_addr[i*8 +: 8] = req_addr;
      assign ctx_key[i*128 +: 128] = key;
      assign ctx_bits[i*28 +: 28] = hash[33:6];
      assign ctx_tag0[i*9 +: 9] = tag0;
      assign ctx_tag1[i*9 +: 9] = tag1;
      assign ctx_lookup[i] = lookup;
      assign ctx_free[i] = free;
      assign ctx_done[i] = done;
      assign ctx_found[i] = found;
      assign ctx_error[i] = error;
      assign ctx_ptr[i*32 +: 32] = pointer;
      assign ctx_rtag[i*16 +: 16] = result_tag;
      assign filter_ref[i] = f_ref;
      assign filter_ref_slot[i*3 +: 3] = f_slot;
      assign index_ref[i] = i_ref;
      assign index_ref_slot[i*3 +: 3] = i_slot;
      assign miss_f_req[i] = (phase == MISS_F);
      assign miss_i_req[i] = (phase == MISS_I);
      assign miss_tag[i*9 +: 9] = tag0;
    end
  endgenerate

  assign busy = ~(&ctx_free);

endmodule
