`timescale 1ns/1ps

// one monitor for each macro, bound into the bank pipeline that reads it
module read_capture_monitor #(
  parameter WIDTH = 128,
  parameter MACRO = "macro"
) (
  input wire             clk,
  input wire             rst_n,
  input wire             scan_en,
  input wire             u_clk,
  input wire             macro_clk,
  input wire             macro_ce,
  input wire             macro_we,
  input wire [WIDTH-1:0] macro_rdata
);

  integer  captures = 0;
  integer  unread = 0;
  integer  unknown = 0;
  reg      read_now = 1'b0;
  reg      read_last = 1'b0;
  reg      capture_now = 1'b0;
  reg      capture_unknown = 1'b0;
  realtime capture_time = 0.0;

  always @(posedge macro_clk) begin
    read_now = (macro_ce === 1'b1) && (macro_we === 1'b0);
  end

  // rdata is sampled before the edge's own updates, as the U registers take it
  always @(posedge u_clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0) begin
      capture_now = 1'b1;
      capture_unknown = $isunknown(macro_rdata);
      capture_time = $realtime;
    end
  end

  // the macro clock and u_clk rise in the same time step as clk, in an order that the simulator chooses, so
  // each cycle is judged at the falling edge, after all of its rising edges
  always @(negedge clk) begin
    if (capture_now) begin
      captures = captures + 1;
      if (!read_last) begin
        unread = unread + 1;
        if (unread <= 3) begin
          $display("FAIL read capture %m at %0.3f ns: no read edge of %0s in the cycle before", capture_time, MACRO);
        end
      end
      if (capture_unknown) begin
        unknown = unknown + 1;
        if (unknown <= 3) begin
          $display("FAIL read capture %m at %0.3f ns: unknown read data from %0s", capture_time, MACRO);
        end
      end
    end
    read_last = read_now;
    read_now = 1'b0;
    capture_now = 1'b0;
  end

  final begin
    $display("READ CAPTURE RESULT %m %0s captures %0d unread %0d unknown %0d", MACRO, captures, unread, unknown);
  end

endmodule

// every bank pipeline and macro wrapper names itself, so that one missing from the binds below is seen
module read_capture_presence #(
  parameter KIND = "pipeline"
) ();

  final begin
    $display("READ CAPTURE %0s %m", KIND);
  end

endmodule

bind ipe_bank_pipe read_capture_presence #(.KIND("pipeline")) u_read_capture_presence ();
bind sram_256x128 read_capture_presence #(.KIND("macro")) u_read_capture_presence ();
bind sram_256x32 read_capture_presence #(.KIND("macro")) u_read_capture_presence ();

// the macros by their pins, reached upwards from each pipeline
bind ipe_tb.dut.u_pipe_fence0 read_capture_monitor #(.MACRO("u_fence0")) u_read_capture_memory (.*,
  .macro_clk(u_fence0.macro.clk), .macro_ce(u_fence0.macro.ce_in), .macro_we(u_fence0.macro.we_in),
  .macro_rdata(u_fence0.macro.rd_out));
bind ipe_tb.dut.u_pipe_fence1 read_capture_monitor #(.MACRO("u_fence1")) u_read_capture_memory (.*,
  .macro_clk(u_fence1.macro.clk), .macro_ce(u_fence1.macro.ce_in), .macro_we(u_fence1.macro.we_in),
  .macro_rdata(u_fence1.macro.rd_out));
bind ipe_tb.dut.u_pipe_filter0 read_capture_monitor #(.MACRO("u_filter0")) u_read_capture_memory (.*,
  .macro_clk(u_filter0.macro.clk), .macro_ce(u_filter0.macro.ce_in), .macro_we(u_filter0.macro.we_in),
  .macro_rdata(u_filter0.macro.rd_out));
bind ipe_tb.dut.u_pipe_filter1 read_capture_monitor #(.MACRO("u_filter1")) u_read_capture_memory (.*,
  .macro_clk(u_filter1.macro.clk), .macro_ce(u_filter1.macro.ce_in), .macro_we(u_filter1.macro.we_in),
  .macro_rdata(u_filter1.macro.rd_out));

bind ipe_tb.dut.u_pipe_ikey0 read_capture_monitor #(.MACRO("u_ikey0")) u_read_capture_memory (.*,
  .macro_clk(u_ikey0.macro.clk), .macro_ce(u_ikey0.macro.ce_in), .macro_we(u_ikey0.macro.we_in),
  .macro_rdata(u_ikey0.macro.rd_out));
bind ipe_tb.dut.u_pipe_ikey1 read_capture_monitor #(.MACRO("u_ikey1")) u_read_capture_memory (.*,
  .macro_clk(u_ikey1.macro.clk), .macro_ce(u_ikey1.macro.ce_in), .macro_we(u_ikey1.macro.we_in),
  .macro_rdata(u_ikey1.macro.rd_out));
bind ipe_tb.dut.u_pipe_ikey2 read_capture_monitor #(.MACRO("u_ikey2")) u_read_capture_memory (.*,
  .macro_clk(u_ikey2.macro.clk), .macro_ce(u_ikey2.macro.ce_in), .macro_we(u_ikey2.macro.we_in),
  .macro_rdata(u_ikey2.macro.rd_out));
bind ipe_tb.dut.u_pipe_ikey3 read_capture_monitor #(.MACRO("u_ikey3")) u_read_capture_memory (.*,
  .macro_clk(u_ikey3.macro.clk), .macro_ce(u_ikey3.macro.ce_in), .macro_we(u_ikey3.macro.we_in),
  .macro_rdata(u_ikey3.macro.rd_out));

bind ipe_tb.dut.u_pipe_ikey0 read_capture_monitor #(.WIDTH(32), .MACRO("u_iptr0")) u_read_capture_pointer (.*,
  .macro_clk(u_iptr0.macro.clk), .macro_ce(u_iptr0.macro.ce_in), .macro_we(u_iptr0.macro.we_in),
  .macro_rdata(u_iptr0.macro.rd_out));
bind ipe_tb.dut.u_pipe_ikey1 read_capture_monitor #(.WIDTH(32), .MACRO("u_iptr1")) u_read_capture_pointer (.*,
  .macro_clk(u_iptr1.macro.clk), .macro_ce(u_iptr1.macro.ce_in), .macro_we(u_iptr1.macro.we_in),
  .macro_rdata(u_iptr1.macro.rd_out));
bind ipe_tb.dut.u_pipe_ikey2 read_capture_monitor #(.WIDTH(32), .MACRO("u_iptr2")) u_read_capture_pointer (.*,
  .macro_clk(u_iptr2.macro.clk), .macro_ce(u_iptr2.macro.ce_in), .macro_we(u_iptr2.macro.we_in),
  .macro_rdata(u_iptr2.macro.rd_out));
bind ipe_tb.dut.u_pipe_ikey3 read_capture_monitor #(.WIDTH(32), .MACRO("u_iptr3")) u_read_capture_pointer (.*,
  .macro_clk(u_iptr3.macro.clk), .macro_ce(u_iptr3.macro.ce_in), .macro_we(u_iptr3.macro.we_in),
  .macro_rdata(u_iptr3.macro.rd_out));
