module ipe_result #(
  parameter CONTEXTS = 16
) (
  input  wire                          clk,
  input  wire                          rst_n,
  input  wire                          scan_en,

  input  wire [CONTEXTS-1:0]           ctx_done,
  input  wire [CONTEXTS-1:0]           ctx_found,
  input  wire [CONTEXTS-1:0]           ctx_error,
  input  wire [CONTEXTS*32-1:0]        ctx_ptr,
  input  wire [CONTEXTS*16-1:0]        ctx_rtag,
  input  wire [CONTEXTS*CONTEXTS-1:0]  age,
  output wire [CONTEXTS-1:0]           taken,

  output wire                          res_valid,
  input  wire                          res_ready,
  output wire [15:0]                   res_tag,
  output wire                          res_found,
  output wire                          res_error,
  output wire [31:0]                   res_ptr
);

  wire control_clk;
  wire entry0_clk;
  wire entry1_clk;
  wire output_clk;

  reg  [1:0]  count;
  reg         write_ptr;
  reg         read_ptr;
  reg  [49:0] entry0;
  reg  [49:0] entry1;
  reg         out_valid;
  reg  [49:0] out_result;

  // oldest finished context first
  wire full = (count == 2'd2);

  ipe_arbiter #(
    .CONTEXTS (CONTEXTS)
  ) u_pick (
    .request (ctx_done),
    .age     (age),
    .block   (full),
    .grant   (taken)
  );

  reg [49:0] picked;
  integer i;

  always @* begin
    picked = 50'd0;
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      picked = picked | ({ctx_rtag[i*16 +: 16], ctx_found[i], ctx_error[i], ctx_ptr[i*32 +: 32]} & {50{taken[i]}});
    end
  end

  // res_ready drives only the output load and the buffer pop
  wire push = |taken;
  wire buffered = (count != 2'd0);
  wire load = ~out_valid | res_ready;
  wire pop = load & buffered;
  wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

  clock_gate u_gate_control (
    .clk     (clk),
    .enable  (1'b1),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always @(posedge control_clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
    end
  end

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
      entry0 <= 50'd0;
    end else begin
      entry0 <= picked;
    end
  end

  always @(posedge entry1_clk) begin
    if (!rst_n) begin
      entry1 <= 50'd0;
    end else begin
      entry1 <= picked;
    end
  end

  // output register
  clock_gate u_gate_output (
    .clk     (clk),
    .enable  (load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always @(posedge output_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_result <= 50'd0;
    end else begin
      out_valid <= buffered;
      out_result <= read_ptr ? entry1 : entry0;
    end
  end

  assign res_valid = out_valid;
  assign res_tag = out_result[49:34];
  assign res_found = out_result[33];
  assign res_error = out_result[32];
  assign res_ptr = out_result[31:0];

endmodule
