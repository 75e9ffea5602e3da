module reset_sync (
  input  wire clk,
  input  wire rst_pin_n,
  output wire rst_n
);

  // two flops take the asynchronous pin before any register sees it
  reg meta;
  reg stable;

  always @(posedge clk) begin
    meta <= rst_pin_n;
    stable <= meta;
  end

  assign rst_n = stable;

endmodule
