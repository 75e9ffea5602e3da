`timescale 1ns/1ps
module ipe_scoreboard (
  input logic         clk,
  input logic         core_rst_n,
  input logic         enable,
  input logic         req_valid,
  input logic         req_ready,
  input logic [127:0] req_key,
  input logic [15:0]  req_tag,
  input logic         res_valid,
  input logic         res_ready,
  input logic [15:0]  res_tag,
  input logic         res_found,
  input logic         res_error,
  input logic [31:0]  res_ptr
);
  import ipe_ref_pkg::*;

  typedef struct {
    logic [127:0] key;
    logic [15:0]  tag;
    int           low;
    int           high;
    longint       accepted;
    logic         must_error;
    logic         dropped;
    int           match_low;
    int           match_high;
  } request_t;

  request_t requests [$];
  int       open [$];
  logic     must_error_tags [logic [15:0]];
  int       accepted_count;
  int       result_count;
  int       error_count;
  int       found_count;
  int       dropped_count;
  longint   last_result_cycle;
  int       last_latency;
  int       last_steps;
  int       since_fall;
  int       since_rise;
  logic     held;
  logic [50:0] held_fields;

  initial begin
    accepted_count = 0;
    result_count = 0;
    error_count = 0;
    found_count = 0;
    dropped_count = 0;
    last_result_cycle = 0;
    last_latency = 0;
    last_steps = 0;
    since_fall = 0;
    since_rise = 0;
    held = 1'b0;
    held_fields = '0;
  end

  function automatic string describe(int seq, int c);
    result_t r;
    r = expect_result(configs[c], requests[seq].key);
    return $sformatf("config %0d expects found %b error %b ptr %h", c, r.found, r.error, r.ptr);
  endfunction

  // configurations in the request's window that explain the result
  function automatic logic judge(int seq, logic found, logic error, logic [31:0] ptr);
    request_t q;
    result_t  r;
    logic [39:0] touched [16];
    int count, steps;
    logic any, ok;
    q = requests[seq];
    any = 1'b0;
    if (error && (found || ptr != 0))
      return 1'b0;
    for (int c = q.low; c <= q.high; c++) begin
      r = lookup(configs[c], q.key, touched, count, steps);
      if (q.must_error) begin
        ok = error;
      end else if (error) begin
        ok = r.error;
        for (int i = 0; i < count; i++)
          if (poisoned(touched[i], q.accepted, core_cycle))
            ok = 1'b1;
      end else begin
        ok = !r.error && found == r.found &&
             (r.found ? (ptr == r.ptr || pointer_allowed(configs[c], q.key, ptr)) : ptr == 0);
      end
      if (ok) begin
        if (!any) begin
          requests[seq].match_low = c;
          last_steps = steps;
        end
        requests[seq].match_high = c;
        any = 1'b1;
      end
    end
    return any;
  endfunction

  always @(posedge clk) begin
    core_cycle++;
    if (core_rst_n === 1'b0) begin
      since_fall++;
      since_rise = 0;
    end else begin
      since_rise++;
      since_fall = 0;
    end

    if (enable) begin
      if ($isunknown({req_ready, res_valid}))
        fail("req_ready or res_valid unknown");
      if ((since_fall >= QUIET_EDGE || (since_rise > 0 && since_rise < 3)) && (req_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("req_ready %b res_valid %b at edge %0d after the core reset %s", req_ready, res_valid,
                       since_fall > 0 ? since_fall : since_rise, since_fall > 0 ? "fell" : "rose"));
      if (held && since_fall < QUIET_EDGE && {res_valid, res_tag, res_found, res_error, res_ptr} !== held_fields)
        fail("result changed while res_ready was low");
    end
    held = enable && res_valid === 1'b1 && res_ready !== 1'b1;
    held_fields = {res_valid, res_tag, res_found, res_error, res_ptr};

    // requests
    if (enable && req_valid && req_ready === 1'b1) begin
      request_t q;
      q.key = req_key;
      q.tag = req_tag;
      q.low = accept_low;
      q.high = accept_high;
      q.accepted = core_cycle;
      q.must_error = must_error_tags.exists(req_tag);
      q.dropped = 1'b0;
      q.match_low = -1;
      q.match_high = -1;
      if (q.must_error)
        must_error_tags.delete(req_tag);
      open.push_back(requests.size());
      requests.push_back(q);
      accepted_count++;
    end

    // results
    if (enable && res_valid === 1'b1 && res_ready) begin
      int hit, first;
      hit = -1;
      first = -1;
      foreach (open[i])
        if (requests[open[i]].tag == res_tag) begin
          if (first < 0)
            first = i;
          if (hit < 0 && judge(open[i], res_found, res_error, res_ptr))
            hit = i;
        end
      if (first < 0) begin
        fail($sformatf("result for tag %h with no request outstanding", res_tag));
      end else if (hit < 0) begin
        fail($sformatf("tag %h key %h: found %b error %b ptr %h, %s", res_tag, requests[open[first]].key,
                       res_found, res_error, res_ptr, describe(open[first], requests[open[first]].low)));
        open.delete(first);
      end else begin
        last_latency = int'(core_cycle - requests[open[hit]].accepted);
        open.delete(hit);
      end
      result_count++;
      error_count += res_error;
      found_count += res_found;
      last_result_cycle = core_cycle;
    end

    // lookups in flight are dropped once the ports are quiet
    if (since_fall == QUIET_EDGE) begin
      foreach (open[i])
        requests[open[i]].dropped = 1'b1;
      dropped_count += open.size();
      open.delete();
      must_error_tags.delete();
    end
  end

  function automatic void expect_error(logic [15:0] tag);
    must_error_tags[tag] = 1'b1;
  endfunction

  // A request accepted after another one that saw only newer configurations
  // must not see an older one.
  function automatic void check_order();
    int floor, seq_floor;
    floor = -1;
    seq_floor = -1;
    foreach (requests[i]) begin
      if (requests[i].dropped || requests[i].match_low < 0)
        continue;
      if (requests[i].match_high < floor)
        fail($sformatf("tag %h saw configuration %0d after tag %h saw %0d", requests[i].tag,
                       requests[i].match_high, requests[seq_floor].tag, floor));
      if (requests[i].match_low > floor) begin
        floor = requests[i].match_low;
        seq_floor = i;
      end
    end
  endfunction

endmodule
