module ipe_arbiter #(
  parameter CONTEXTS = 16
) (
  input  wire [CONTEXTS-1:0]          request,
  input  wire [CONTEXTS*CONTEXTS-1:0] age,
  input  wire                         block,
  output wire [CONTEXTS-1:0]          grant
);

  // a context wins when no requesting context is older than it
  genvar i;
  generate
    for (i = 0; i < CONTEXTS; i = i + 1) begin : g_grant
      wire [CONTEXTS-1:0] older = age[i*CONTEXTS +: CONTEXTS] & request;
      assign grant[i] = request[i] & ~block & ~(|older);
    end
  endgenerate

endmodule
