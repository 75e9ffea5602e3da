module sram_256x128 (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  wire macro_clk;

  // free-running gate keeps the macro clock as deep as the register clocks
  clock_gate u_gate (
    .clk     (clk),
    .enable  (1'b1),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  // shift data must never reach the array
  wire access = ce & ~scan_en;

  fakeram_256x128 macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we & access),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (access)
  );

endmodule
