`timescale 1ns/1ps
module ipe_ring_driver #(
  parameter logic [7:0] NODE = 8'h01
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       enable,
  output logic       in_valid,
  output logic [7:0] in_data,
  input  logic       out_valid,
  input  logic [7:0] out_data
);
  import ipe_ref_pkg::*;

  typedef struct {
    logic       answered;
    logic [7:0] data;
    logic [7:0] response;
  } answer_t;

  answer_t answers [$];
  int      since_fall;
  int      since_rise;
  int      position;
  logic    answered;
  logic    read;
  logic    sampled_valid;
  logic [7:0] sampled_data;
  int      sampled_position;
  logic    sampled_answered;
  logic    sampled_read;
  int      sampled_mode;
  answer_t building;
  int      frames_answered;

  initial begin
    in_valid = 1'b0;
    in_data = 8'h00;
    since_fall = 0;
    since_rise = 0;
    position = 0;
    answered = 1'b0;
    read = 1'b0;
    sampled_valid = 1'b0;
    sampled_data = 8'h00;
    sampled_position = 0;
    sampled_answered = 1'b0;
    sampled_read = 1'b0;
    sampled_mode = 1;
    frames_answered = 0;
    building = '{1'b0, 8'h00, 8'h00};
  end

  // forwarding check against the byte seen one edge earlier
  always @(posedge ring_clk) begin
    int mode;
    if (ring_rst_n === 1'b0) begin
      since_fall++;
      since_rise = 0;
    end else begin
      since_rise++;
      since_fall = 0;
    end
    mode = since_fall >= QUIET_EDGE ? 2 : (since_fall > 0 || since_rise < 3) ? 1 : 0;

    if (enable) begin
      if ($isunknown(out_valid))
        fail("ring_out_valid unknown");
      if (mode == 2 && out_valid !== 1'b0)
        fail("ring node forwards a byte in ring reset");
      if (sampled_mode == 0 && mode != 2 && out_valid !== sampled_valid)
        fail($sformatf("ring_out_valid %b, expected %b one cycle after the input", out_valid, sampled_valid));
      if (out_valid === 1'b1 && sampled_valid && sampled_mode != 2) begin
        if (sampled_position == 2 && sampled_answered && sampled_read) begin
          building.data = out_data;
        end else if (sampled_position == 3 && sampled_answered) begin
          building.response = out_data;
          if (!(out_data inside {8'h01, 8'h03, 8'h05}))
            fail($sformatf("ring response byte %h", out_data));
        end else if (out_data !== sampled_data) begin
          fail($sformatf("ring byte %0d forwarded as %h, sent %h", sampled_position, out_data, sampled_data));
        end
        if (sampled_position == 2 && !(sampled_answered && sampled_read))
          building.data = out_data;
        if (sampled_position == 3) begin
          building.answered = sampled_answered;
          answers.push_back(building);
        end
      end
    end

    sampled_valid = in_valid;
    sampled_data = in_data;
    sampled_mode = mode;
    if (in_valid) begin
      if (position == 0)
        answered = in_data == NODE;
      if (position == 1)
        read = !in_data[7];
      sampled_position = position;
      sampled_answered = answered;
      sampled_read = read;
      position = position == 3 ? 0 : position + 1;
    end else begin
      position = 0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // frames are sent by one process, so that callers only queue and wait.
  typedef struct {
    logic [7:0] node;
    logic       write;
    logic [6:0] address;
    logic [7:0] data;
    int         length;
  } frame_t;

  frame_t     frames [$];
  int         issued;
  int         completed;
  logic [7:0] last_data;
  logic [7:0] last_response;
  logic       last_ok;

  initial begin
    frame_t f;
    answer_t answer;
    issued = 0;
    completed = 0;
    wait (frames.size() != 0);
    void'($urandom(seed + 202));
    forever begin
      wait (frames.size() != 0);
      f = frames[0];
      answers.delete();
      @(negedge ring_clk);
      in_valid = 1'b1;
      for (int i = 0; i < f.length; i++) begin
        case (i)
          0: in_data = f.node;
          1: in_data = {f.write, f.address};
          2: in_data = f.data;
          default: in_data = 8'($urandom);
        endcase
        @(negedge ring_clk);
      end
      in_valid = 1'b0;
      in_data = 8'($urandom);
      last_ok = 1'b0;
      last_data = 8'hxx;
      last_response = 8'hxx;
      for (int i = 0; i < 3 && !last_ok; i++) begin
        @(posedge ring_clk);
        if (answers.size() != 0) begin
          answer = answers.pop_front();
          last_ok = f.length == 4;
          last_data = answer.data;
          last_response = answer.response;
          if (answer.answered)
            frames_answered++;
        end
      end
      void'(frames.pop_front());
      completed++;
    end
  end

  // one frame. ok is low when no answer came back, as in a ring reset.
  task automatic access(input logic [7:0] node, input logic write, input logic [6:0] address,
                        input logic [7:0] data, output logic [7:0] read_data, output logic [7:0] response,
                        output logic ok);
    int ticket;
    ticket = issued++;
    frames.push_back('{node, write, address, data, 4});
    wait (completed > ticket);
    read_data = last_data;
    response = last_response;
    ok = last_ok;
  endtask

  // A frame cut short by a low cycle: its bytes are only forwarded.
  task automatic partial(input logic [7:0] node, input int length);
    int ticket;
    ticket = issued++;
    frames.push_back('{node, 1'b0, 7'h21, 8'h00, length});
    wait (completed > ticket);
  endtask

  // waits so that the next frame starts at the third edge after the rise,
  // or at once when that edge has passed.
  task automatic wait_first_access();
    while (!(ring_rst_n === 1'b1 && since_rise >= 2))
      @(posedge ring_clk);
  endtask

endmodule
