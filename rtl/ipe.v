module ipe #(
  parameter CONTEXTS = 16,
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

endmodule
