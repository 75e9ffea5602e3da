`timescale 1ns/1ps
module ipe_reset_x_tb #(
  parameter bit X_INPUT = 1'b0
);
  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_key;
  logic [15:0]  req_tag;
  logic         res_valid;
  logic         res_ready;
  logic [15:0]  res_tag;
  logic         res_found;
  logic         res_error;
  logic [31:0]  res_ptr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [2:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [2:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ipe dut (.*);

  logic core_checked;
  logic ring_checked;
  int   unknown_count;
  int   core_samples;
  int   ring_samples;

  initial begin
    core_clk = 1'b0;
    forever #0.5555 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // control outputs once both resets have acted
  always @(posedge core_clk)
    if (core_checked) begin
      core_samples++;
      if ($isunknown({req_ready, res_valid, axi_arvalid, axi_rready})) begin
        unknown_count++;
        $error("core control output unknown at %0t: req_ready %b res_valid %b axi_arvalid %b axi_rready %b",
               $realtime, req_ready, res_valid, axi_arvalid, axi_rready);
      end
    end

  always @(posedge ring_clk)
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        unknown_count++;
        $error("ring_out_valid unknown at %0t", $realtime);
      end
    end

  initial begin
    core_checked = 1'b0;
    ring_checked = 1'b0;
    unknown_count = 0;
    core_samples = 0;
    ring_samples = 0;
    core_rst_n = 1'bx;
    ring_rst_n = 1'bx;
    req_valid = 1'b0;
    req_key = '0;
    req_tag = '0;
    res_ready = 1'b1;
    axi_arready = 1'b1;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    #7.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // third edge of each clock after the fall
    #31.0;
    core_checked = 1'b1;
    ring_checked = 1'b1;
    #29.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // the bad-input variant leaves one input unknown after reset
    if (X_INPUT)
      ring_in_valid = 1'bx;

    #200.0;
    if (unknown_count != 0 || core_samples == 0 || ring_samples == 0) begin
      $display("RESET X FAIL: %0d unknown samples", unknown_count);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("RESET X PASS: %0d core and %0d ring samples", core_samples, ring_samples);
    $finish;
  end

endmodule
