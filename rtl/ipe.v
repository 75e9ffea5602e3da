module ipe #(
  parameter CONTEXTS = 13,
  parameter [7:0] RING_NODE = 8'h01
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire         req_valid,
  output wire         req_ready,
  input  wire [127:0] req_key,
  input  wire [15:0]  req_tag,

  output wire         res_valid,
  input  wire         res_ready,
  output wire [15:0]  res_tag,
  output wire         res_found,
  output wire         res_error,
  output wire [31:0]  res_ptr,

  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [2:0]   axi_arid,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [2:0]   axi_rid,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,

  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  wire core_reset_clk;
  wire ring_reset_clk;
  wire rst_n;
  wire ring_rst_sync_n;

  // reset synchronizers
  clock_gate u_core_reset_gate (
    .clk     (core_clk),
    .enable  (1'b1),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (core_reset_clk)
  );

  reset_sync u_core_reset (
    .clk       (core_reset_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (rst_n)
  );

  clock_gate u_ring_reset_gate (
    .clk     (ring_clk),
    .enable  (1'b1),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (ring_reset_clk)
  );

  reset_sync u_ring_reset (
    .clk       (ring_reset_clk),
    .rst_pin_n (ring_rst_n),
    .rst_n     (ring_rst_sync_n)
  );

  // request intake
  localparam CW = $clog2(CONTEXTS);

  wire                         accept_en;
  wire [CONTEXTS-1:0]          ctx_free;
  wire                         alloc_valid;
  wire [CW-1:0]                alloc_ctx;
  wire [127:0]                 alloc_key;
  wire [15:0]                  alloc_tag;
  wire [33:0]                  alloc_hash;
  wire                         intake_idle;

  ipe_request #(
    .CONTEXTS (CONTEXTS)
  ) u_request (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_key     (req_key),
    .req_tag     (req_tag),
    .accept_en   (accept_en),
    .ctx_free    (ctx_free),
    .alloc_valid (alloc_valid),
    .alloc_ctx   (alloc_ctx),
    .alloc_key   (alloc_key),
    .alloc_tag   (alloc_tag),
    .alloc_hash  (alloc_hash),
    .idle        (intake_idle)
  );

  // context table
  wire [8*CONTEXTS-1:0]        bank_request;
  wire [CONTEXTS*8-1:0]        ctx_req_addr;
  wire [CONTEXTS*128-1:0]      ctx_key;
  wire [CONTEXTS*28-1:0]       ctx_bits;
  wire [CONTEXTS*9-1:0]        ctx_tag0;
  wire [CONTEXTS*9-1:0]        ctx_tag1;
  wire [CONTEXTS-1:0]          ctx_lookup;
  wire [8*CONTEXTS-1:0]        grant;
  wire [CONTEXTS*CONTEXTS-1:0] age;
  wire [7:0]                   block;

  wire [7:0]                   u_valid;
  wire [8*CONTEXTS-1:0]        u_ctx;
  wire [7:0]                   u_less;
  wire [7:0]                   u_equal;
  wire [7:0]                   u_positive;
  wire [8*32-1:0]              u_ptr;
  wire [7:0]                   u_lookup;
  wire [8*2-1:0]               u_outcome;
  wire [8*3-1:0]               u_slot;
  wire [7:0]                   u_pick;

  wire [71:0]                  tags_f;
  wire [15:0]                  states_f;
  wire [71:0]                  tags_i;
  wire [15:0]                  states_i;
  wire [7:0]                   refd_f;
  wire [7:0]                   refd_i;

  wire [CONTEXTS-1:0]          miss_f_req;
  wire [CONTEXTS-1:0]          miss_i_req;
  wire [CONTEXTS*9-1:0]        miss_tag;
  wire                         miss_f_ans_valid;
  wire [CONTEXTS-1:0]          miss_f_ans_ctx;
  wire [1:0]                   miss_f_ans_outcome;
  wire [2:0]                   miss_f_ans_slot;
  wire                         miss_i_ans_valid;
  wire [CONTEXTS-1:0]          miss_i_ans_ctx;
  wire [1:0]                   miss_i_ans_outcome;
  wire [2:0]                   miss_i_ans_slot;

  wire [23:0]                  order;
  wire [3:0]                   order_count;
  wire [55:0]                  fence_count;
  wire [7:0]                   run_failed;

  wire                         ctx_busy;
  wire [CONTEXTS-1:0]          ctx_done;
  wire [CONTEXTS-1:0]          ctx_found;
  wire [CONTEXTS-1:0]          ctx_error;
  wire [CONTEXTS*32-1:0]       ctx_ptr;
  wire [CONTEXTS*16-1:0]       ctx_rtag;
  wire [CONTEXTS-1:0]          taken;

  ipe_context #(
    .CONTEXTS (CONTEXTS)
  ) u_context (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_ctx          (alloc_ctx),
    .alloc_key          (alloc_key),
    .alloc_tag          (alloc_tag),
    .alloc_hash         (alloc_hash),
    .bank_request       (bank_request),
    .ctx_req_addr       (ctx_req_addr),
    .ctx_key            (ctx_key),
    .ctx_bits           (ctx_bits),
    .ctx_tag0           (ctx_tag0),
    .ctx_tag1           (ctx_tag1),
    .ctx_lookup         (ctx_lookup),
    .grant              (grant),
    .age                (age),
    .u_valid            (u_valid),
    .u_ctx              (u_ctx),
    .u_less             (u_less),
    .u_equal            (u_equal),
    .u_positive         (u_positive),
    .u_ptr              (u_ptr),
    .u_lookup           (u_lookup),
    .u_outcome          (u_outcome),
    .u_slot             (u_slot),
    .u_pick             (u_pick),
    .slot_state_f       (states_f),
    .slot_state_i       (states_i),
    .refd_f             (refd_f),
    .refd_i             (refd_i),
    .miss_f_req         (miss_f_req),
    .miss_i_req         (miss_i_req),
    .miss_tag           (miss_tag),
    .miss_f_ans_valid   (miss_f_ans_valid),
    .miss_f_ans_ctx     (miss_f_ans_ctx),
    .miss_f_ans_outcome (miss_f_ans_outcome),
    .miss_f_ans_slot    (miss_f_ans_slot),
    .miss_i_ans_valid   (miss_i_ans_valid),
    .miss_i_ans_ctx     (miss_i_ans_ctx),
    .miss_i_ans_outcome (miss_i_ans_outcome),
    .miss_i_ans_slot    (miss_i_ans_slot),
    .order              (order),
    .order_count        (order_count),
    .fence_count        (fence_count),
    .run_failed         (run_failed),
    .ctx_free           (ctx_free),
    .busy               (ctx_busy),
    .ctx_done           (ctx_done),
    .ctx_found          (ctx_found),
    .ctx_error          (ctx_error),
    .ctx_ptr            (ctx_ptr),
    .ctx_rtag           (ctx_rtag),
    .taken              (taken)
  );

  // refill write ports of the eight banks
  wire [7:0]    fill_valid;
  wire [63:0]   fill_addr;
  wire [1023:0] fill_data;
  wire [7:0]    fill_ptr;
  wire [255:0]  fill_ptr_data;
  wire [7:0]    fill_taken;

  // bank arbiters and pipelines
  wire         fence0_ce;
  wire         fence0_we;
  wire [7:0]   fence0_addr;
  wire [127:0] fence0_wdata;
  wire [127:0] fence0_rdata;

  ipe_arbiter #(
    .CONTEXTS (CONTEXTS)
  ) u_arbiter_fence0 (
    .request (bank_request[0 +: CONTEXTS]),
    .age     (age),
    .block   (block[0]),
    .grant   (grant[0 +: CONTEXTS])
  );

  ipe_bank_pipe #(
    .CONTEXTS (CONTEXTS),
    .KIND     (0)
  ) u_pipe_fence0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grant         (grant[0 +: CONTEXTS]),
    .ctx_req_addr  (ctx_req_addr),
    .ctx_key       (ctx_key),
    .ctx_bits      (ctx_bits),
    .ctx_tag0      (ctx_tag0),
    .ctx_tag1      (ctx_tag1),
    .ctx_lookup    (ctx_lookup),
    .tags          (tags_f),
    .states        (states_f),
    .fill_valid    (fill_valid[0]),
    .fill_addr     (fill_addr[0 +: 8]),
    .fill_data     (fill_data[0 +: 128]),
    .fill_ptr      (fill_ptr[0]),
    .fill_ptr_data (fill_ptr_data[0 +: 32]),
    .block         (block[0]),
    .fill_taken    (fill_taken[0]),
    .u_valid       (u_valid[0]),
    .u_ctx         (u_ctx[0 +: CONTEXTS]),
    .u_less        (u_less[0]),
    .u_equal       (u_equal[0]),
    .u_positive    (u_positive[0]),
    .u_ptr         (u_ptr[0 +: 32]),
    .u_lookup      (u_lookup[0]),
    .u_outcome     (u_outcome[0 +: 2]),
    .u_slot        (u_slot[0 +: 3]),
    .u_pick        (u_pick[0]),
    .mem_ce        (fence0_ce),
    .mem_we        (fence0_we),
    .mem_addr      (fence0_addr),
    .mem_wdata     (fence0_wdata),
    .mem_rdata     (fence0_rdata),
    .ptr_ce        (),
    .ptr_we        (),
    .ptr_wdata     (),
    .ptr_rdata     (32'd0)
  );

  wire         fence1_ce;
  wire         fence1_we;
  wire [7:0]   fence1_addr;
  wire [127:0] fence1_wdata;
  wire [127:0] fence1_rdata;

  ipe_arbiter #(
    .CONTEXTS (CONTEXTS)
  ) u_arbiter_fence1 (
    .request (bank_request[1*CONTEXTS +: CONTEXTS]),
    .age     (age),
    .block   (block[1]),
    .grant   (grant[1*CONTEXTS +: CONTEXTS])
  );

  ipe_bank_pipe #(
    .CONTEXTS (CONTEXTS),
    .KIND     (0)
  ) u_pipe_fence1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grant         (grant[1*CONTEXTS +: CONTEXTS]),
    .ctx_req_addr  (ctx_req_addr),
    .ctx_key       (ctx_key),
    .ctx_bits      (ctx_bits),
    .ctx_tag0      (ctx_tag0),
    .ctx_tag1      (ctx_tag1),
    .ctx_lookup    (ctx_lookup),
    .tags          (tags_f),
    .states        (states_f),
    .fill_valid    (fill_valid[1]),
    .fill_addr     (fill_addr[1*8 +: 8]),
    .fill_data     (fill_data[1*128 +: 128]),
    .fill_ptr      (fill_ptr[1]),
    .fill_ptr_data (fill_ptr_data[1*32 +: 32]),
    .block         (block[1]),
    .fill_taken    (fill_taken[1]),
    .u_valid       (u_valid[1]),
    .u_ctx         (u_ctx[1*CONTEXTS +: CONTEXTS]),
    .u_less        (u_less[1]),
    .u_equal       (u_equal[1]),
    .u_positive    (u_positive[1]),
    .u_ptr         (u_ptr[1*32 +: 32]),
    .u_lookup      (u_lookup[1]),
    .u_outcome     (u_outcome[1*2 +: 2]),
    .u_slot        (u_slot[1*3 +: 3]),
    .u_pick        (u_pick[1]),
    .mem_ce        (fence1_ce),
    .mem_we        (fence1_we),
    .mem_addr      (fence1_addr),
    .mem_wdata     (fence1_wdata),
    .mem_rdata     (fence1_rdata),
    .ptr_ce        (),
    .ptr_we        (),
    .ptr_wdata     (),
    .ptr_rdata     (32'd0)
  );

  wire         filter0_ce;
  wire         filter0_we;
  wire [7:0]   filter0_addr;
  wire [127:0] filter0_wdata;
  wire [127:0] filter0_rdata;

  ipe_arbiter #(
    .CONTEXTS (CONTEXTS)
  ) u_arbiter_filter0 (
    .request (bank_request[2*CONTEXTS +: CONTEXTS]),
    .age     (age),
    .block   (block[2]),
    .grant   (grant[2*CONTEXTS +: CONTEXTS])
  );

  ipe_bank_pipe #(
    .CONTEXTS (CONTEXTS),
    .KIND     (1)
  ) u_pipe_filter0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grant         (grant[2*CONTEXTS +: CONTEXTS]),
    .ctx_req_addr  (ctx_req_addr),
    .ctx_key       (ctx_key),
    .ctx_bits      (ctx_bits),
    .ctx_tag0      (ctx_tag0),
    .ctx_tag1      (ctx_tag1),
    .ctx_lookup    (ctx_lookup),
    .tags          (tags_i),
    .states        (states_i),
    .fill_valid    (fill_valid[2]),
    .fill_addr     (fill_addr[2*8 +: 8]),
    .fill_data     (fill_data[2*128 +: 128]),
    .fill_ptr      (fill_ptr[2]),
    .fill_ptr_data (fill_ptr_data[2*32 +: 32]),
    .block         (block[2]),
    .fill_taken    (fill_taken[2]),
    .u_valid       (u_valid[2]),
    .u_ctx         (u_ctx[2*CONTEXTS +: CONTEXTS]),
    .u_less        (u_less[2]),
    .u_equal       (u_equal[2]),
    .u_positive    (u_positive[2]),
    .u_ptr         (u_ptr[2*32 +: 32]),
    .u_lookup      (u_lookup[2]),
    .u_outcome     (u_outcome[2*2 +: 2]),
    .u_slot        (u_slot[2*3 +: 3]),
    .u_pick        (u_pick[2]),
    .mem_ce        (filter0_ce),
    .mem_we        (filter0_we),
    .mem_addr      (filter0_addr),
    .mem_wdata     (filter0_wdata),
    .mem_rdata     (filter0_rdata),
    .ptr_ce        (),
    .ptr_we        (),
    .ptr_wdata     (),
    .ptr_rdata     (32'd0)
  );

  wire         filter1_ce;
  wire         filter1_we;
  wire [7:0]   filter1_addr;
  wire [127:0] filter1_wdata;
  wire [127:0] filter1_rdata;

  ipe_arbiter #(
    .CONTEXTS (CONTEXTS)
  ) u_arbiter_filter1 (
    .request (bank_request[3*CONTEXTS +: CONTEXTS]),
    .age     (age),
    .block   (block[3]),
    .grant   (grant[3*CONTEXTS +: CONTEXTS])
  );

  ipe_bank_pipe #(
    .CONTEXTS (CONTEXTS),
    .KIND     (1)
  ) u_pipe_filter1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grant         (grant[3*CONTEXTS +: CONTEXTS]),
    .ctx_req_addr  (ctx_req_addr),
    .ctx_key       (ctx_key),
    .ctx_bits      (ctx_bits),
    .ctx_tag0      (ctx_tag0),
    .ctx_tag1      (ctx_tag1),
    .ctx_lookup    (ctx_lookup),
    .tags          (tags_i),
    .states        (states_i),
    .fill_valid    (fill_valid[3]),
    .fill_addr     (fill_addr[3*8 +: 8]),
    .fill_data     (fill_data[3*128 +: 128]),
    .fill_ptr      (fill_ptr[3]),
    .fill_ptr_data (fill_ptr_data[3*32 +: 32]),
    .block         (block[3]),
    .fill_taken    (fill_taken[3]),
    .u_valid       (u_valid[3]),
    .u_ctx         (u_ctx[3*CONTEXTS +: CONTEXTS]),
    .u_less        (u_less[3]),
    .u_equal       (u_equal[3]),
    .u_positive    (u_positive[3]),
    .u_ptr         (u_ptr[3*32 +: 32]),
    .u_lookup      (u_lookup[3]),
    .u_outcome     (u_outcome[3*2 +: 2]),
    .u_slot        (u_slot[3*3 +: 3]),
    .u_pick        (u_pick[3]),
    .mem_ce        (filter1_ce),
    .mem_we        (filter1_we),
    .mem_addr      (filter1_addr),
    .mem_wdata     (filter1_wdata),
    .mem_rdata     (filter1_rdata),
    .ptr_ce        (),
    .ptr_we        (),
    .ptr_wdata     (),
    .ptr_rdata     (32'd0)
  );

  wire         ikey0_ce;
  wire         ikey0_we;
  wire [7:0]   ikey0_addr;
  wire [127:0] ikey0_wdata;
  wire [127:0] ikey0_rdata;
  wire         iptr0_ce;
  wire         iptr0_we;
  wire [31:0]  iptr0_wdata;
  wire [31:0]  iptr0_rdata;

  ipe_arbiter #(
    .CONTEXTS (CONTEXTS)
  ) u_arbiter_ikey0 (
    .request (bank_request[4*CONTEXTS +: CONTEXTS]),
    .age     (age),
    .block   (block[4]),
    .grant   (grant[4*CONTEXTS +: CONTEXTS])
  );

  ipe_bank_pipe #(
    .CONTEXTS (CONTEXTS),
    .KIND     (2)
  ) u_pipe_ikey0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grant         (grant[4*CONTEXTS +: CONTEXTS]),
    .ctx_req_addr  (ctx_req_addr),
    .ctx_key       (ctx_key),
    .ctx_bits      (ctx_bits),
    .ctx_tag0      (ctx_tag0),
    .ctx_tag1      (ctx_tag1),
    .ctx_lookup    (ctx_lookup),
    .tags          (72'd0),
    .states        (16'd0),
    .fill_valid    (fill_valid[4]),
    .fill_addr     (fill_addr[4*8 +: 8]),
    .fill_data     (fill_data[4*128 +: 128]),
    .fill_ptr      (fill_ptr[4]),
    .fill_ptr_data (fill_ptr_data[4*32 +: 32]),
    .block         (block[4]),
    .fill_taken    (fill_taken[4]),
    .u_valid       (u_valid[4]),
    .u_ctx         (u_ctx[4*CONTEXTS +: CONTEXTS]),
    .u_less        (u_less[4]),
    .u_equal       (u_equal[4]),
    .u_positive    (u_positive[4]),
    .u_ptr         (u_ptr[4*32 +: 32]),
    .u_lookup      (u_lookup[4]),
    .u_outcome     (u_outcome[4*2 +: 2]),
    .u_slot        (u_slot[4*3 +: 3]),
    .u_pick        (u_pick[4]),
    .mem_ce        (ikey0_ce),
    .mem_we        (ikey0_we),
    .mem_addr      (ikey0_addr),
    .mem_wdata     (ikey0_wdata),
    .mem_rdata     (ikey0_rdata),
    .ptr_ce        (iptr0_ce),
    .ptr_we        (iptr0_we),
    .ptr_wdata     (iptr0_wdata),
    .ptr_rdata     (iptr0_rdata)
  );

  wire         ikey1_ce;
  wire         ikey1_we;
  wire [7:0]   ikey1_addr;
  wire [127:0] ikey1_wdata;
  wire [127:0] ikey1_rdata;
  wire         iptr1_ce;
  wire         iptr1_we;
  wire [31:0]  iptr1_wdata;
  wire [31:0]  iptr1_rdata;

  ipe_arbiter #(
    .CONTEXTS (CONTEXTS)
  ) u_arbiter_ikey1 (
    .request (bank_request[5*CONTEXTS +: CONTEXTS]),
    .age     (age),
    .block   (block[5]),
    .grant   (grant[5*CONTEXTS +: CONTEXTS])
  );

  ipe_bank_pipe #(
    .CONTEXTS (CONTEXTS),
    .KIND     (2)
  ) u_pipe_ikey1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grant         (grant[5*CONTEXTS +: CONTEXTS]),
    .ctx_req_addr  (ctx_req_addr),
    .ctx_key       (ctx_key),
    .ctx_bits      (ctx_bits),
    .ctx_tag0      (ctx_tag0),
    .ctx_tag1      (ctx_tag1),
    .ctx_lookup    (ctx_lookup),
    .tags          (72'd0),
    .states        (16'd0),
    .fill_valid    (fill_valid[5]),
    .fill_addr     (fill_addr[5*8 +: 8]),
    .fill_data     (fill_data[5*128 +: 128]),
    .fill_ptr      (fill_ptr[5]),
    .fill_ptr_data (fill_ptr_data[5*32 +: 32]),
    .block         (block[5]),
    .fill_taken    (fill_taken[5]),
    .u_valid       (u_valid[5]),
    .u_ctx         (u_ctx[5*CONTEXTS +: CONTEXTS]),
    .u_less        (u_less[5]),
    .u_equal       (u_equal[5]),
    .u_positive    (u_positive[5]),
    .u_ptr         (u_ptr[5*32 +: 32]),
    .u_lookup      (u_lookup[5]),
    .u_outcome     (u_outcome[5*2 +: 2]),
    .u_slot        (u_slot[5*3 +: 3]),
    .u_pick        (u_pick[5]),
    .mem_ce        (ikey1_ce),
    .mem_we        (ikey1_we),
    .mem_addr      (ikey1_addr),
    .mem_wdata     (ikey1_wdata),
    .mem_rdata     (ikey1_rdata),
    .ptr_ce        (iptr1_ce),
    .ptr_we        (iptr1_we),
    .ptr_wdata     (iptr1_wdata),
    .ptr_rdata     (iptr1_rdata)
  );

  wire         ikey2_ce;
  wire         ikey2_we;
  wire [7:0]   ikey2_addr;
  wire [127:0] ikey2_wdata;
  wire [127:0] ikey2_rdata;
  wire         iptr2_ce;
  wire         iptr2_we;
  wire [31:0]  iptr2_wdata;
  wire [31:0]  iptr2_rdata;

  ipe_arbiter #(
    .CONTEXTS (CONTEXTS)
  ) u_arbiter_ikey2 (
    .request (bank_request[6*CONTEXTS +: CONTEXTS]),
    .age     (age),
    .block   (block[6]),
    .grant   (grant[6*CONTEXTS +: CONTEXTS])
  );

  ipe_bank_pipe #(
    .CONTEXTS (CONTEXTS),
    .KIND     (2)
  ) u_pipe_ikey2 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grant         (grant[6*CONTEXTS +: CONTEXTS]),
    .ctx_req_addr  (ctx_req_addr),
    .ctx_key       (ctx_key),
    .ctx_bits      (ctx_bits),
    .ctx_tag0      (ctx_tag0),
    .ctx_tag1      (ctx_tag1),
    .ctx_lookup    (ctx_lookup),
    .tags          (72'd0),
    .states        (16'd0),
    .fill_valid    (fill_valid[6]),
    .fill_addr     (fill_addr[6*8 +: 8]),
    .fill_data     (fill_data[6*128 +: 128]),
    .fill_ptr      (fill_ptr[6]),
    .fill_ptr_data (fill_ptr_data[6*32 +: 32]),
    .block         (block[6]),
    .fill_taken    (fill_taken[6]),
    .u_valid       (u_valid[6]),
    .u_ctx         (u_ctx[6*CONTEXTS +: CONTEXTS]),
    .u_less        (u_less[6]),
    .u_equal       (u_equal[6]),
    .u_positive    (u_positive[6]),
    .u_ptr         (u_ptr[6*32 +: 32]),
    .u_lookup      (u_lookup[6]),
    .u_outcome     (u_outcome[6*2 +: 2]),
    .u_slot        (u_slot[6*3 +: 3]),
    .u_pick        (u_pick[6]),
    .mem_ce        (ikey2_ce),
    .mem_we        (ikey2_we),
    .mem_addr      (ikey2_addr),
    .mem_wdata     (ikey2_wdata),
    .mem_rdata     (ikey2_rdata),
    .ptr_ce        (iptr2_ce),
    .ptr_we        (iptr2_we),
    .ptr_wdata     (iptr2_wdata),
    .ptr_rdata     (iptr2_rdata)
  );

  wire         ikey3_ce;
  wire         ikey3_we;
  wire [7:0]   ikey3_addr;
  wire [127:0] ikey3_wdata;
  wire [127:0] ikey3_rdata;
  wire         iptr3_ce;
  wire         iptr3_we;
  wire [31:0]  iptr3_wdata;
  wire [31:0]  iptr3_rdata;

  ipe_arbiter #(
    .CONTEXTS (CONTEXTS)
  ) u_arbiter_ikey3 (
    .request (bank_request[7*CONTEXTS +: CONTEXTS]),
    .age     (age),
    .block   (block[7]),
    .grant   (grant[7*CONTEXTS +: CONTEXTS])
  );

  ipe_bank_pipe #(
    .CONTEXTS (CONTEXTS),
    .KIND     (2)
  ) u_pipe_ikey3 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .grant         (grant[7*CONTEXTS +: CONTEXTS]),
    .ctx_req_addr  (ctx_req_addr),
    .ctx_key       (ctx_key),
    .ctx_bits      (ctx_bits),
    .ctx_tag0      (ctx_tag0),
    .ctx_tag1      (ctx_tag1),
    .ctx_lookup    (ctx_lookup),
    .tags          (72'd0),
    .states        (16'd0),
    .fill_valid    (fill_valid[7]),
    .fill_addr     (fill_addr[7*8 +: 8]),
    .fill_data     (fill_data[7*128 +: 128]),
    .fill_ptr      (fill_ptr[7]),
    .fill_ptr_data (fill_ptr_data[7*32 +: 32]),
    .block         (block[7]),
    .fill_taken    (fill_taken[7]),
    .u_valid       (u_valid[7]),
    .u_ctx         (u_ctx[7*CONTEXTS +: CONTEXTS]),
    .u_less        (u_less[7]),
    .u_equal       (u_equal[7]),
    .u_positive    (u_positive[7]),
    .u_ptr         (u_ptr[7*32 +: 32]),
    .u_lookup      (u_lookup[7]),
    .u_outcome     (u_outcome[7*2 +: 2]),
    .u_slot        (u_slot[7*3 +: 3]),
    .u_pick        (u_pick[7]),
    .mem_ce        (ikey3_ce),
    .mem_we        (ikey3_we),
    .mem_addr      (ikey3_addr),
    .mem_wdata     (ikey3_wdata),
    .mem_rdata     (ikey3_rdata),
    .ptr_ce        (iptr3_ce),
    .ptr_we        (iptr3_we),
    .ptr_wdata     (iptr3_wdata),
    .ptr_rdata     (iptr3_rdata)
  );

  // macros
  sram_256x128 u_fence0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (fence0_ce),
    .we      (fence0_we),
    .addr    (fence0_addr),
    .wdata   (fence0_wdata),
    .rdata   (fence0_rdata)
  );

  sram_256x128 u_fence1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (fence1_ce),
    .we      (fence1_we),
    .addr    (fence1_addr),
    .wdata   (fence1_wdata),
    .rdata   (fence1_rdata)
  );

  sram_256x128 u_filter0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (filter0_ce),
    .we      (filter0_we),
    .addr    (filter0_addr),
    .wdata   (filter0_wdata),
    .rdata   (filter0_rdata)
  );

  sram_256x128 u_filter1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (filter1_ce),
    .we      (filter1_we),
    .addr    (filter1_addr),
    .wdata   (filter1_wdata),
    .rdata   (filter1_rdata)
  );

  sram_256x128 u_ikey0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (ikey0_ce),
    .we      (ikey0_we),
    .addr    (ikey0_addr),
    .wdata   (ikey0_wdata),
    .rdata   (ikey0_rdata)
  );

  sram_256x128 u_ikey1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (ikey1_ce),
    .we      (ikey1_we),
    .addr    (ikey1_addr),
    .wdata   (ikey1_wdata),
    .rdata   (ikey1_rdata)
  );

  sram_256x128 u_ikey2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (ikey2_ce),
    .we      (ikey2_we),
    .addr    (ikey2_addr),
    .wdata   (ikey2_wdata),
    .rdata   (ikey2_rdata)
  );

  sram_256x128 u_ikey3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (ikey3_ce),
    .we      (ikey3_we),
    .addr    (ikey3_addr),
    .wdata   (ikey3_wdata),
    .rdata   (ikey3_rdata)
  );

  sram_256x32 u_iptr0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (iptr0_ce),
    .we      (iptr0_we),
    .addr    (ikey0_addr),
    .wdata   (iptr0_wdata),
    .rdata   (iptr0_rdata)
  );

  sram_256x32 u_iptr1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (iptr1_ce),
    .we      (iptr1_we),
    .addr    (ikey1_addr),
    .wdata   (iptr1_wdata),
    .rdata   (iptr1_rdata)
  );

  sram_256x32 u_iptr2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (iptr2_ce),
    .we      (iptr2_we),
    .addr    (ikey2_addr),
    .wdata   (iptr2_wdata),
    .rdata   (iptr2_rdata)
  );

  sram_256x32 u_iptr3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (iptr3_ce),
    .we      (iptr3_we),
    .addr    (ikey3_addr),
    .wdata   (iptr3_wdata),
    .rdata   (iptr3_rdata)
  );

  // residency and refill
  wire         fetch_start;
  wire         fetch_kind;
  wire [2:0]   fetch_slot;
  wire [8:0]   fetch_tag;
  wire         fetch_free;
  wire         fill_done_f;
  wire [2:0]   fill_done_f_slot;
  wire         fill_done_f_ok;
  wire         fill_done_i;
  wire [2:0]   fill_done_i_slot;
  wire         fill_done_i_ok;
  wire         invalidate;
  wire [2:0]   invalidate_run;
  wire [223:0] fence_bases;
  wire [223:0] filter_bases;
  wire [223:0] index_bases;
  wire         fence_start;
  wire [2:0]   fence_run;
  wire         fence_done;
  wire         fence_failed;
  wire         refill_idle;
  wire         stray_beat;

  ipe_residency #(
    .CONTEXTS (CONTEXTS)
  ) u_residency (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tags_f             (tags_f),
    .states_f           (states_f),
    .tags_i             (tags_i),
    .states_i           (states_i),
    .refd_f             (refd_f),
    .refd_i             (refd_i),
    .miss_f_req         (miss_f_req),
    .miss_i_req         (miss_i_req),
    .miss_tag           (miss_tag),
    .age                (age),
    .miss_f_ans_valid   (miss_f_ans_valid),
    .miss_f_ans_ctx     (miss_f_ans_ctx),
    .miss_f_ans_outcome (miss_f_ans_outcome),
    .miss_f_ans_slot    (miss_f_ans_slot),
    .miss_i_ans_valid   (miss_i_ans_valid),
    .miss_i_ans_ctx     (miss_i_ans_ctx),
    .miss_i_ans_outcome (miss_i_ans_outcome),
    .miss_i_ans_slot    (miss_i_ans_slot),
    .fetch_start        (fetch_start),
    .fetch_kind         (fetch_kind),
    .fetch_slot         (fetch_slot),
    .fetch_tag          (fetch_tag),
    .fetch_free         (fetch_free),
    .fill_done_f        (fill_done_f),
    .fill_done_f_slot   (fill_done_f_slot),
    .fill_done_f_ok     (fill_done_f_ok),
    .fill_done_i        (fill_done_i),
    .fill_done_i_slot   (fill_done_i_slot),
    .fill_done_i_ok     (fill_done_i_ok),
    .invalidate         (invalidate),
    .invalidate_run     (invalidate_run)
  );

  ipe_refill u_refill (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .fetch_start      (fetch_start),
    .fetch_kind       (fetch_kind),
    .fetch_slot       (fetch_slot),
    .fetch_tag        (fetch_tag),
    .fetch_free       (fetch_free),
    .fill_done_f      (fill_done_f),
    .fill_done_f_slot (fill_done_f_slot),
    .fill_done_f_ok   (fill_done_f_ok),
    .fill_done_i      (fill_done_i),
    .fill_done_i_slot (fill_done_i_slot),
    .fill_done_i_ok   (fill_done_i_ok),
    .fence_bases      (fence_bases),
    .filter_bases     (filter_bases),
    .index_bases      (index_bases),
    .fence_start      (fence_start),
    .fence_run        (fence_run),
    .fence_done       (fence_done),
    .fence_failed     (fence_failed),
    .idle             (refill_idle),
    .fill_valid       (fill_valid),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_ptr         (fill_ptr),
    .fill_ptr_data    (fill_ptr_data),
    .fill_taken       (fill_taken),
    .stray_beat       (stray_beat)
  );

  // run table and apply
  wire         apply_start;
  wire [23:0]  apply_order;
  wire [3:0]   apply_count;
  wire         apply_desc_valid;
  wire [2:0]   apply_desc_slot;
  wire [6:0]   apply_fence_count;
  wire [27:0]  apply_fence_base;
  wire [27:0]  apply_filter_base;
  wire [27:0]  apply_index_base;
  wire         apply_idle;
  wire         fence_fail_event;

  ipe_runs u_runs (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .apply_start       (apply_start),
    .apply_order       (apply_order),
    .apply_count       (apply_count),
    .apply_desc_valid  (apply_desc_valid),
    .apply_desc_slot   (apply_desc_slot),
    .apply_fence_count (apply_fence_count),
    .apply_fence_base  (apply_fence_base),
    .apply_filter_base (apply_filter_base),
    .apply_index_base  (apply_index_base),
    .apply_idle        (apply_idle),
    .fence_fail_event  (fence_fail_event),
    .accept_en         (accept_en),
    .intake_idle       (intake_idle),
    .ctx_busy          (ctx_busy),
    .refill_idle       (refill_idle),
    .invalidate        (invalidate),
    .invalidate_run    (invalidate_run),
    .fence_start       (fence_start),
    .fence_run         (fence_run),
    .fence_done        (fence_done),
    .fence_failed      (fence_failed),
    .order             (order),
    .order_count       (order_count),
    .fence_count       (fence_count),
    .run_failed        (run_failed),
    .fence_bases       (fence_bases),
    .filter_bases      (filter_bases),
    .index_bases       (index_bases)
  );

  // results
  ipe_result #(
    .CONTEXTS (CONTEXTS)
  ) u_result (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ctx_done  (ctx_done),
    .ctx_found (ctx_found),
    .ctx_error (ctx_error),
    .ctx_ptr   (ctx_ptr),
    .ctx_rtag  (ctx_rtag),
    .age       (age),
    .taken     (taken),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_tag   (res_tag),
    .res_found (res_found),
    .res_error (res_error),
    .res_ptr   (res_ptr)
  );

  // ring node and crossings
  wire         apply_request;
  wire [23:0]  stage_order;
  wire [3:0]   stage_count;
  wire         stage_desc_valid;
  wire [2:0]   stage_desc_slot;
  wire [6:0]   stage_fence_count;
  wire [27:0]  stage_fence_base;
  wire [27:0]  stage_filter_base;
  wire [27:0]  stage_index_base;
  wire         apply_acknowledge;
  wire         core_in_reset;
  wire         fence_fail_toggle;
  wire         stray_beat_toggle;

  ipe_ring #(
    .RING_NODE (RING_NODE)
  ) u_ring (
    .clk               (ring_clk),
    .rst_n             (ring_rst_sync_n),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .stage_order       (stage_order),
    .stage_count       (stage_count),
    .stage_desc_valid  (stage_desc_valid),
    .stage_desc_slot   (stage_desc_slot),
    .stage_fence_count (stage_fence_count),
    .stage_fence_base  (stage_fence_base),
    .stage_filter_base (stage_filter_base),
    .stage_index_base  (stage_index_base),
    .apply_request     (apply_request),
    .apply_acknowledge (apply_acknowledge),
    .core_in_reset     (core_in_reset),
    .fence_fail_toggle (fence_fail_toggle),
    .stray_beat_toggle (stray_beat_toggle)
  );

  ipe_cdc u_cdc (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_sync_n),
    .scan_en           (scan_en),
    .apply_request     (apply_request),
    .stage_order       (stage_order),
    .stage_count       (stage_count),
    .stage_desc_valid  (stage_desc_valid),
    .stage_desc_slot   (stage_desc_slot),
    .stage_fence_count (stage_fence_count),
    .stage_fence_base  (stage_fence_base),
    .stage_filter_base (stage_filter_base),
    .stage_index_base  (stage_index_base),
    .apply_acknowledge (apply_acknowledge),
    .core_in_reset     (core_in_reset),
    .fence_fail_toggle (fence_fail_toggle),
    .stray_beat_toggle (stray_beat_toggle),
    .apply_idle        (apply_idle),
    .apply_start       (apply_start),
    .apply_order       (apply_order),
    .apply_count       (apply_count),
    .apply_desc_valid  (apply_desc_valid),
    .apply_desc_slot   (apply_desc_slot),
    .apply_fence_count (apply_fence_count),
    .apply_fence_base  (apply_fence_base),
    .apply_filter_base (apply_filter_base),
    .apply_index_base  (apply_index_base),
    .fence_fail_event  (fence_fail_event),
    .stray_beat_event  (stray_beat)
  );

  // chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
