module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire rst_n,
  input  wire scan_en,
  output wire gclk
);

  // reset opens the gate so that gated registers see their reset edge
  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (enable | ~rst_n),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
