`timescale 1ns/1ps
module reset_x_bad_input;
  ipe_reset_x_tb #(.X_INPUT(1'b1)) bench ();
endmodule
