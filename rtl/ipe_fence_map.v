module ipe_fence_map (
  input  wire [5:0] fence,
  output reg        bank,
  output reg  [4:0] index
);

  // place fences so that every six-step search reads each bank three times
  wire [3:0] quad = fence[5:2];
  wire       low_quad = (quad < 4'd5);

  always @* begin
    bank = 1'b0;
    index = 5'd0;
    if (fence == 6'd0) begin
      bank = 1'b1;
      index = 5'd31;
    end else if (fence == 6'd32) begin
      bank = 1'b0;
      index = 5'd31;
    end else if (fence[3:0] == 4'b1000) begin
      bank = 1'b0;
      index = 5'd27 + {3'd0, fence[5:4]};
    end else if (fence[4:0] == 5'b10000) begin
      bank = 1'b1;
      index = fence[5] ? 5'd30 : 5'd29;
    end else if (fence[2:0] == 3'b100) begin
      bank = 1'b1;
      index = 5'd21 + {2'd0, fence[5:3]};
    end else if (fence[1:0] == 2'b10) begin
      bank = ~low_quad;
      index = low_quad ? (5'd22 + {1'b0, quad}) : (5'd10 + {1'b0, quad} - 5'd5);
    end else begin
      bank = low_quad;
      index = low_quad ? {quad[3:0], fence[1]} : ({quad[3:0], fence[1]} - 5'd10);
    end
  end

endmodule
