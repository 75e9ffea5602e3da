module ipe_residency #(
  parameter CONTEXTS = 16
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_en,

  output wire [71:0]              tags_f,
  output wire [15:0]              states_f,
  output wire [71:0]              tags_i,
  output wire [15:0]              states_i,
  input  wire [7:0]               refd_f,
  input  wire [7:0]               refd_i,

  input  wire [CONTEXTS-1:0]      miss_f_req,
  input  wire [CONTEXTS-1:0]      miss_i_req,
  input  wire [CONTEXTS*9-1:0]    miss_tag,
  input  wire [CONTEXTS*CONTEXTS-1:0] age,

  output wire                     miss_f_ans_valid,
  output wire [CONTEXTS-1:0]      miss_f_ans_ctx,
  output wire [1:0]               miss_f_ans_outcome,
  output wire [2:0]               miss_f_ans_slot,
  output wire                     miss_i_ans_valid,
  output wire [CONTEXTS-1:0]      miss_i_ans_ctx,
  output wire [1:0]               miss_i_ans_outcome,
  output wire [2:0]               miss_i_ans_slot,

  output wire                     fetch_start,
  output wire                     fetch_kind,
  output wire [2:0]               fetch_slot,
  output wire [8:0]               fetch_tag,
  input  wire                     fetch_free,

  input  wire                     fill_done_f,
  input  wire [2:0]               fill_done_f_slot,
  input  wire                     fill_done_f_ok,
  input  wire                     fill_done_i,
  input  wire [2:0]               fill_done_i_slot,
  input  wire                     fill_done_i_ok,

  input  wire                     invalidate,
  input  wire [2:0]               invalidate_run
);

  localparam [1:0] INVALID = 2'd0;
  localparam [1:0] PENDING = 2'd1;
  localparam [1:0] VALID   = 2'd2;
  localparam [1:0] FAILED  = 2'd3;

  localparam [1:0] RETRY = 2'd0;
  localparam [1:0] HIT   = 2'd1;
  localparam [1:0] JOIN  = 2'd2;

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

  function [7:0] rotate_right8;
    input [7:0] vector;
    input [2:0] amount;
    integer k;
    reg [2:0] index;
    begin
      for (k = 0; k < 8; k = k + 1) begin
        index = k[2:0] + amount;
        rotate_right8[k] = vector[index];
      end
    end
  endfunction

  function [7:0] rotate_left8;
    input [7:0] vector;
    input [2:0] amount;
    integer k;
    reg [2:0] index;
    begin
      for (k = 0; k < 8; k = k + 1) begin
        index = k[2:0] - amount;
        rotate_left8[k] = vector[index];
      end
    end
  endfunction

  // port 0 serves the filter tags, port 1 the index tags
  wire [CONTEXTS-1:0] port_req [0:1];
  wire [1:0]          port_want_fetch;
  wire [1:0]          port_grant_fetch;
  wire [71:0]         slot_tags [0:1];
  wire [15:0]         slot_states [0:1];
  reg                 prefer_index;

  reg                 start_valid;
  reg                 start_kind;
  reg  [2:0]          start_slot;
  reg  [8:0]          start_tag;

  wire [7:0]          port_refd [0:1];
  wire [1:0]          port_done;
  wire [2:0]          port_done_slot [0:1];
  wire [1:0]          port_done_ok;

  assign port_req[0] = miss_f_req;
  assign port_req[1] = miss_i_req;
  assign port_refd[0] = refd_f;
  assign port_refd[1] = refd_i;
  assign port_done = {fill_done_i, fill_done_f};
  assign port_done_slot[0] = fill_done_f_slot;
  assign port_done_slot[1] = fill_done_i_slot;
  assign port_done_ok = {fill_done_i_ok, fill_done_f_ok};

  // one allocation a cycle, the ports take turns when both want one
  assign port_grant_fetch[0] = port_want_fetch[0] & (~port_want_fetch[1] | ~prefer_index);
  assign port_grant_fetch[1] = port_want_fetch[1] & (~port_want_fetch[0] | prefer_index);

  wire gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (1'b1),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  genvar port;
  genvar i;
  genvar s;
  generate
    for (port = 0; port < 2; port = port + 1) begin : g_port

      reg                answer_valid;
      reg [CONTEXTS-1:0] answer_ctx;
      reg [1:0]          answer_outcome;
      reg [2:0]          answer_slot;
      reg [2:0]          pointer;

      // oldest requester, leaving out the context answered this cycle
      wire [CONTEXTS-1:0] answered = answer_valid ? answer_ctx : {CONTEXTS{1'b0}};
      wire [CONTEXTS-1:0] request = port_req[port] & ~answered;
      wire [CONTEXTS-1:0] select;
      wire [CONTEXTS*9-1:0] tag_terms;

      for (i = 0; i < CONTEXTS; i = i + 1) begin : g_select
        assign select[i] = request[i] & ~|(request & age[i*CONTEXTS +: CONTEXTS]);
        assign tag_terms[i*9 +: 9] = {9{select[i]}} & miss_tag[i*9 +: 9];
      end

      reg [8:0] tag;
      integer k;
      always @* begin
        tag = 9'd0;
        for (k = 0; k < CONTEXTS; k = k + 1) begin
          tag = tag | tag_terms[k*9 +: 9];
        end
      end

      wire decide = |request;

      // tag match and victim candidates
      wire [7:0] match_valid;
      wire [7:0] match_pending;
      wire [7:0] invalid;
      wire [7:0] pending;

      for (s = 0; s < 8; s = s + 1) begin : g_match
        wire [1:0] state = slot_states[port][s*2 +: 2];
        wire       equal = (slot_tags[port][s*9 +: 9] == tag);
        assign match_valid[s] = equal & (state == VALID);
        assign match_pending[s] = equal & (state == PENDING);
        assign invalid[s] = (state == INVALID);
        assign pending[s] = (state == PENDING);
      end

      // a hit or join answered this cycle is not yet held by its context
      wire [7:0] answer_holds = (answer_valid && answer_outcome != RETRY) ? (8'd1 << answer_slot) : 8'd0;
      wire [7:0] candidate = ~pending & ~port_refd[port] & ~answer_holds;
      wire [7:0] candidate_invalid = candidate & invalid;

      wire [7:0] rotated_first = lowest8(rotate_right8(candidate, pointer));
      wire [7:0] victim = (|candidate_invalid) ? lowest8(candidate_invalid) : rotate_left8(rotated_first, pointer);

      wire found_valid = |match_valid;
      wire found_pending = |match_pending;
      assign port_want_fetch[port] = decide & ~found_valid & ~found_pending & (|candidate) & fetch_free;
      wire allocate = port_grant_fetch[port];
      wire [2:0] victim_slot = encode8(victim);

      wire [1:0] outcome = found_valid ? HIT : (found_pending | allocate) ? JOIN : RETRY;
      wire [2:0] outcome_slot = found_valid ? encode8(match_valid) : found_pending ? encode8(match_pending) : victim_slot;

      // answer register
      always @(posedge gclk) begin
        if (!rst_n) begin
          answer_valid <= 1'b0;
          answer_ctx <= {CONTEXTS{1'b0}};
          answer_outcome <= RETRY;
          answer_slot <= 3'd0;
        end else begin
          answer_valid <= decide;
          answer_ctx <= select;
          answer_outcome <= outcome;
          answer_slot <= outcome_slot;
        end
      end

      // slot tags and states
      for (s = 0; s < 8; s = s + 1) begin : g_slot
        reg [1:0] state;
        reg [8:0] slot_tag;
        wire drop = invalidate & (slot_tag[8:6] == invalidate_run);
        wire done = port_done[port] & (port_done_slot[port] == s);
        wire take = allocate & victim[s];

        always @(posedge gclk) begin
          if (!rst_n) begin
            state <= INVALID;
            slot_tag <= 9'd0;
          end else if (drop) begin
            state <= INVALID;
          end else if (done) begin
            state <= port_done_ok[port] ? VALID : FAILED;
          end else if (take) begin
            state <= PENDING;
            slot_tag <= tag;
          end
        end

        assign slot_states[port][s*2 +: 2] = state;
        assign slot_tags[port][s*9 +: 9] = slot_tag;
      end

      always @(posedge gclk) begin
        if (!rst_n) begin
          pointer <= 3'd0;
        end else if (allocate) begin
          pointer <= victim_slot + 3'd1;
        end
      end
    end
  endgenerate

  // fetch start to the refill tracker
  always @(posedge gclk) begin
    if (!rst_n) begin
      prefer_index <= 1'b0;
      start_valid <= 1'b0;
      start_kind <= 1'b0;
      start_slot <= 3'd0;
      start_tag <= 9'd0;
    end else begin
      if (&port_want_fetch) begin
        prefer_index <= ~prefer_index;
      end
      start_valid <= |port_grant_fetch;
      start_kind <= port_grant_fetch[1];
      start_slot <= port_grant_fetch[1] ? g_port[1].victim_slot : g_port[0].victim_slot;
      start_tag <= port_grant_fetch[1] ? g_port[1].tag : g_port[0].tag;
    end
  end

  assign tags_f = slot_tags[0];
  assign states_f = slot_states[0];
  assign tags_i = slot_tags[1];
  assign states_i = slot_states[1];

  assign miss_f_ans_valid = g_port[0].answer_valid;
  assign miss_f_ans_ctx = g_port[0].answer_ctx;
  assign miss_f_ans_outcome = g_port[0].answer_outcome;
  assign miss_f_ans_slot = g_port[0].answer_slot;
  assign miss_i_ans_valid = g_port[1].answer_valid;
  assign miss_i_ans_ctx = g_port[1].answer_ctx;
  assign miss_i_ans_outcome = g_port[1].answer_outcome;
  assign miss_i_ans_slot = g_port[1].answer_slot;

  assign fetch_start = start_valid;
  assign fetch_kind = start_kind;
  assign fetch_slot = start_slot;
  assign fetch_tag = start_tag;

endmodule
