`timescale 1ns/1ps
module ipe_tb;
  import ipe_ref_pkg::*;

  localparam logic [6:0] REG_ORDER0 = 7'h00;
  localparam logic [6:0] REG_ORDER_COUNT = 7'h08;
  localparam logic [6:0] REG_DESC_SLOT = 7'h09;
  localparam logic [6:0] REG_FENCE_COUNT = 7'h0A;
  localparam logic [6:0] REG_FENCE_BASE = 7'h10;
  localparam logic [6:0] REG_FILTER_BASE = 7'h14;
  localparam logic [6:0] REG_INDEX_BASE = 7'h18;
  localparam logic [6:0] REG_APPLY = 7'h20;
  localparam logic [6:0] REG_STATUS = 7'h21;
  localparam logic [6:0] REG_STATUS_CLEAR = 7'h22;
  localparam int APPLY_BUSY = 0;
  localparam int CORE_RESET = 1;
  localparam int REFUSED = 2;
  localparam int FENCE_FAIL = 3;
  localparam int STRAY_BEAT = 4;
  localparam logic [7:0] ACCEPTED = 8'h01;
  localparam logic [7:0] REFUSED_WRITE = 8'h03;
  localparam logic [7:0] UNKNOWN_ADDRESS = 8'h05;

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

  logic         checks_on;
  logic         axi_reset;

  ipe dut (.*);

  ipe_axi_slave memory (
    .clk(core_clk), .reset(axi_reset),
    .arvalid(axi_arvalid), .arready(axi_arready), .arid(axi_arid), .araddr(axi_araddr), .arlen(axi_arlen),
    .rvalid(axi_rvalid), .rready(axi_rready), .rid(axi_rid), .rdata(axi_rdata), .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  ipe_axi_checker protocol (
    .clk(core_clk), .enable(checks_on), .reset(axi_reset),
    .arvalid(axi_arvalid), .arready(axi_arready), .arid(axi_arid), .araddr(axi_araddr), .arlen(axi_arlen),
    .arsize(axi_arsize), .arburst(axi_arburst), .rvalid(axi_rvalid), .rready(axi_rready), .rid(axi_rid),
    .rresp(axi_rresp), .rlast(axi_rlast)
  );

  ipe_ring_driver ring (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .enable(checks_on),
    .in_valid(ring_in_valid), .in_data(ring_in_data), .out_valid(ring_out_valid), .out_data(ring_out_data)
  );

  ipe_scoreboard board (
    .clk(core_clk), .core_rst_n(core_rst_n), .enable(checks_on),
    .req_valid(req_valid), .req_ready(req_ready), .req_key(req_key), .req_tag(req_tag),
    .res_valid(res_valid), .res_ready(res_ready), .res_tag(res_tag), .res_found(res_found),
    .res_error(res_error), .res_ptr(res_ptr)
  );

  // clocks
  real core_period = 1.111;
  real ring_period = 10.0;
  real ring_phase = 3.37;
  real ring_stretch = 0.0;
  real core_rise = 0.0;
  real core_rise_due = 0.0;
  real ring_rise = 0.0;
  real ring_rise_due = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    core_rise_due = core_period / 2.0;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
      if (core_clk) begin
        core_rise = $realtime;
        core_rise_due = $realtime + core_period;
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(ring_phase);
    ring_rise_due = $realtime + ring_period / 2.0;
    forever begin
      #(ring_period / 2.0) ring_clk = 1'b1;
      ring_rise = $realtime;
      ring_rise_due = $realtime + ring_period + ring_stretch;
      #(ring_period / 2.0 + ring_stretch) ring_clk = 1'b0;
      ring_stretch = 0.0;
    end
  end

  // A reset pin that changes at the time of a rising edge of its clock races
  // the first synchronizer flop, and the edge that sees it first is then
  // undefined. The reset tasks move such a change a quarter period later.
  function automatic logic on_edge(real rise, real rise_due);
    return $realtime - rise < 0.01 || (rise_due - $realtime < 0.01 && $realtime - rise_due < 0.01);
  endfunction

  task automatic drive_core_reset(logic value);
`ifndef RESET_ON_CLOCK_EDGE
    while (on_edge(core_rise, core_rise_due))
      #(core_period / 4.0);
`endif
    core_rst_n = value;
  endtask

  task automatic drive_ring_reset(logic value);
    while (on_edge(ring_rise, ring_rise_due))
      #(ring_period / 4.0);
    ring_rst_n = value;
  endtask

  // request stream
  typedef struct {
    logic [127:0] key;
    logic [15:0]  tag;
  } request_t;

  request_t pending [$];
  logic     req_taken;
  int       req_gap_pct;
  int       res_ready_mode;
  logic [15:0] next_tag;

  always @(posedge core_clk)
    req_taken = req_valid && req_ready === 1'b1;

  logic driver_seeded = 1'b0;

  always @(negedge core_clk) begin
    if (!driver_seeded) begin
      void'($urandom(seed + 303));
      driver_seeded = 1'b1;
    end
    if (req_valid && req_taken)
      void'(pending.pop_front());
    req_taken = 1'b0;
    if (pending.size() != 0 && (req_valid || $urandom_range(99, 0) >= req_gap_pct)) begin
      req_valid = 1'b1;
      req_key = pending[0].key;
      req_tag = pending[0].tag;
    end else begin
      req_valid = 1'b0;
      req_key = {$urandom, $urandom, $urandom, $urandom};
      req_tag = 16'($urandom);
    end
    case (res_ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = 1'b0;
      2: res_ready = $urandom_range(1, 0);
      default: res_ready = $urandom_range(9, 0) != 0;
    endcase
  end

  // constant and quiet outputs
  always @(posedge core_clk)
    if (checks_on && core_rst_n === 1'b1) begin
      if (axi_arsize !== 3'b101 || axi_arburst !== 2'b01)
        fail($sformatf("axi_arsize %b axi_arburst %b", axi_arsize, axi_arburst));
    end

  // scan_out is not checked: once the chains are stitched it shows the last
  // flip-flop of each chain, which has no meaning in functional mode

  // requests are taken again from the third edge after a core reset
  logic first_access_check;

  always @(posedge core_clk)
    if (first_access_check && board.since_rise == 3) begin
      first_access_check = 1'b0;
      if (req_ready !== 1'b1)
        fail("req_ready low at the third edge after the core reset");
    end

  // AR handshakes with their cycle, while a test asks for them
  typedef struct {
    longint      cycle;
    logic [2:0]  id;
    logic [39:0] address;
  } ar_event_t;

  ar_event_t ar_trace [$];
  logic      ar_trace_on = 1'b0;

  always @(posedge core_clk)
    if (ar_trace_on && axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      ar_event_t event_record;
      event_record.cycle = core_cycle;
      event_record.id = axi_arid;
      event_record.address = axi_araddr;
      ar_trace.push_back(event_record);
    end

  // test state
  string  test_name;
  runs_t  current;
  int     current_index;
  logic [7:0] shadow [128];
  logic       shadow_known [128];
  logic       strays_expected;
  logic       fence_fail_expected;
  logic       refused_expected;

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // a repeated tag is a lookup of its own as well
  int tag_repeat_pct = 0;

  function automatic logic [15:0] send(logic [127:0] key);
    request_t r;
    r.key = key;
    if ($urandom_range(99, 0) < tag_repeat_pct)
      next_tag--;
    r.tag = next_tag;
    next_tag++;
    pending.push_back(r);
    return r.tag;
  endfunction

  function automatic void send_error(logic [127:0] key);
    board.expect_error(send(key));
  endfunction

  task automatic do_drain(int limit = 100000);
    int waited, beats;
    waited = 0;
    while ((pending.size() != 0 || board.open.size() != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit / 2)
        beats = beat_count;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d lookups never finished, %0d not accepted", board.open.size(), pending.size()));
      foreach (board.open[i])
        $display("  open tag %h key %h accepted in cycle %0d", board.requests[board.open[i]].tag,
                 board.requests[board.open[i]].key, board.requests[board.open[i]].accepted);
      $display("  %0d bursts owed, %0d beats in the last %0d cycles, arvalid %b rvalid %b rready %b req_ready %b",
               memory.bursts.size(), beat_count - beats, limit / 2, axi_arvalid, axi_rvalid, axi_rready, req_ready);
      finish();
    end
  endtask

  // ring access

  task automatic do_ring_write(logic [6:0] address, logic [7:0] data, logic [7:0] expected = ACCEPTED);
    logic [7:0] value, response;
    logic ok;
    ring.access(8'h01, 1'b1, address, data, value, response, ok);
    if (!ok || response !== expected)
      fail($sformatf("ring write %h to %h answered %h, expected %h", data, address, response, expected));
    if (ok && response == ACCEPTED && address < REG_APPLY) begin
      shadow[address] = data;
      shadow_known[address] = 1'b1;
    end
  endtask

  task automatic do_ring_read(logic [6:0] address, output logic [7:0] value);
    logic [7:0] response;
    logic ok;
    ring.access(8'h01, 1'b0, address, 8'($urandom), value, response, ok);
    if (!ok || response !== ACCEPTED)
      fail($sformatf("ring read of %h answered %h", address, response));
  endtask

  // staging writes, skipping registers that already hold the value
  task automatic do_stage_runs(runs_t next, int slot);
    logic [6:0] addresses [$];
    logic [7:0] values [$];
    logic [39:0] base;
    for (int n = 0; n < next.count; n++) begin
      addresses.push_back(REG_ORDER0 + 7'(n));
      values.push_back({5'h0, next.order[n]});
    end
    addresses.push_back(REG_ORDER_COUNT);
    values.push_back({4'h0, next.count});
    addresses.push_back(REG_DESC_SLOT);
    values.push_back(slot >= 0 ? {1'b1, 4'h0, 3'(slot)} : 8'h00);
    if (slot >= 0) begin
      addresses.push_back(REG_FENCE_COUNT);
      values.push_back({1'b0, next.desc[slot].fence_count});
      for (int b = 0; b < 3; b++) begin
        base = b == 0 ? next.desc[slot].fence_base : b == 1 ? next.desc[slot].filter_base :
               next.desc[slot].index_base;
        for (int i = 0; i < 4; i++) begin
          addresses.push_back((b == 0 ? REG_FENCE_BASE : b == 1 ? REG_FILTER_BASE : REG_INDEX_BASE) + 7'(i));
          values.push_back(i == 3 ? {4'h0, base[39:36]} : base[12 + 8 * i +: 8]);
        end
      end
    end
    foreach (addresses[i])
      if (!shadow_known[addresses[i]] || shadow[addresses[i]] !== values[i])
        do_ring_write(addresses[i], values[i]);
  endtask

  task automatic do_read_status(output logic [7:0] status);
    do_ring_read(REG_STATUS, status);
  endtask

  task automatic do_wait_status(int bit_index, logic value);
    logic [7:0] status;
    int tries;
    tries = 0;
    do begin
      do_read_status(status);
      tries++;
    end while (status[bit_index] !== value && tries < 200);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS bit %0d never became %b (status %h)", bit_index, value, status));
  endtask

  // stages and starts an apply. Lookups accepted until the core has taken
  // it may see either run set; later ones see only the new one.
  task automatic do_start_apply(runs_t next, int slot, logic fence_error = 1'b0);
    do_stage_runs(next, slot);
    if (slot >= 0) begin
      next.loaded[slot] = 1'b1;
      next.failed[slot] = fence_error;
      if (fence_error) begin
        injection_t fault;
        fault.address = next.desc[slot].fence_base;
        fault.beat = $urandom_range(31, 0);
        fault.resp = 2'b11;
        injections.push_back(fault);
        fence_fail_expected = 1'b1;
      end
    end
    configs.push_back(next);
    accept_high = configs.size() - 1;
    do_ring_write(REG_APPLY, 8'h01);
  endtask

  task automatic do_finish_apply();
    do_wait_status(APPLY_BUSY, 1'b0);
    accept_low = accept_high;
    current_index = accept_high;
    current = configs[current_index];
  endtask

  task automatic do_apply(runs_t next, int slot, logic fence_error = 1'b0);
    do_start_apply(next, slot, fence_error);
    do_finish_apply();
  endtask

  function automatic runs_t with_order(runs_t base, int count, int order [8]);
    runs_t r;
    r = base;
    r.count = 4'(count);
    r.order = '0;
    for (int n = 0; n < count; n++)
      r.order[n] = 3'(order[n]);
    return r;
  endfunction

  // one apply per slot, oldest first
  task automatic do_install(runs_t target);
    runs_t next;
    int order [8];
    next = current;
    for (int n = target.count - 1; n >= 0; n--) begin
      next.desc[target.order[n]] = target.desc[target.order[n]];
      order = '{default: 0};
      for (int i = n; i < target.count; i++)
        order[i - n] = target.order[i];
      next = with_order(next, target.count - n, order);
      do_apply(next, target.order[n]);
      next = current;
    end
  endtask

  function automatic desc_t build(int fence_count, int block_min, int block_max, int shared_pct = 20,
                                  int ghost_pct = 10);
    desc_t d;
    d = new_region(fence_count);
    build_run(d, block_min, block_max, shared_pct, ghost_pct);
    return d;
  endfunction

  // keys of a run: entry e of block p, or a key near the fences
  function automatic logic [127:0] any_key(desc_t d);
    int p;
    p = $urandom_range(d.fence_count - 1, 0);
    case ($urandom_range(9, 0))
      0: return fence_key(d, p);
      1: return index_key(d, p, 0) - 128'd1;
      2: return random_key();
      3: return ghost_pool.size() > 0 ? ghost_pool[$urandom_range(ghost_pool.size() - 1, 0)] : random_key();
      default: return index_key(d, p, $urandom_range(127, 0));
    endcase
  endfunction

  function automatic logic [127:0] mixed_key(runs_t r);
    if (r.count == 0 || $urandom_range(9, 0) == 0)
      return random_key();
    return any_key(r.desc[r.order[$urandom_range(r.count - 1, 0)]]);
  endfunction

  // high, random or mostly high
  function automatic int live_mode();
    int modes [3] = '{0, 2, 3};
    return modes[$urandom_range(2, 0)];
  endfunction

  task automatic do_traffic(int count, runs_t r);
    for (int i = 0; i < count; i++)
      void'(send(mixed_key(r)));
  endtask

  // Every filter partition and index block that the keys need is fetched
  // exactly once from ar_log[from] on. Call it only from cold caches with at
  // most eight of each in use, because no slot then has to be reused.
  function automatic void check_fetched_once(int from, logic [127:0] keys [$], runs_t r, string what);
    int needed [logic [39:0]];
    int seen [logic [39:0]];
    logic [39:0] touched [16];
    int count, steps, filters, blocks;
    fetch_class_t c;
    result_t unused;
    filters = 0;
    blocks = 0;
    foreach (keys[i]) begin
      unused = lookup(r, keys[i], touched, count, steps);
      for (int t = 0; t < count; t++)
        if (!needed.exists(touched[t])) begin
          needed[touched[t]] = 1;
          c = classify(touched[t]);
          if (c.kind == FETCH_KEYS) begin
            needed[pointers_address(regions[c.region], c.partition)] = 1;
            blocks++;
          end else begin
            filters++;
          end
        end
    end
    if (filters > 8 || blocks > 8)
      fail($sformatf("%s: %0d partitions and %0d blocks do not fit the caches", what, filters, blocks));
    for (int i = from; i < ar_log.size(); i++)
      if (classify(ar_log[i]).kind == FETCH_FENCES && classify(ar_log[i]).hit)
        continue;
      else if (seen.exists(ar_log[i]))
        seen[ar_log[i]]++;
      else
        seen[ar_log[i]] = 1;
    foreach (seen[address])
      if (!needed.exists(address))
        fail($sformatf("%s: AR %h is not needed by any key", what, address));
      else if (seen[address] != 1)
        fail($sformatf("%s: AR %h fetched %0d times", what, address, seen[address]));
    foreach (needed[address])
      if (!seen.exists(address))
        fail($sformatf("%s: AR %h needed but never fetched", what, address));
  endfunction

  // no partition or block fetched twice from ar_log[from] on
  function automatic void check_no_refetch(int from, string what);
    int seen [logic [39:0]];
    for (int i = from; i < ar_log.size(); i++)
      if (classify(ar_log[i]).kind != FETCH_FENCES || !classify(ar_log[i]).hit) begin
        if (seen.exists(ar_log[i]))
          fail($sformatf("%s: AR %h (%s of partition %0d) fetched again", what, ar_log[i],
                         classify(ar_log[i]).kind.name(), classify(ar_log[i]).partition));
        seen[ar_log[i]] = 1;
      end
  endfunction

  // beats the slave still owes on the burst at address
  function automatic int beats_left(logic [39:0] address);
    foreach (memory.bursts[i])
      if (memory.bursts[i].address == address)
        return memory.bursts[i].length + 1 - memory.bursts[i].beat;
    return 0;
  endfunction

  // a key in partition p of d whose filter probe is negative
  function automatic logic [127:0] negative_key(desc_t d, int p);
    logic [127:0] k;
    do
      k = index_key(d, p, $urandom_range(126, 0)) + 128'($urandom_range(1000, 1));
    while (fence_partition(d, k) != p || filter_positive(d, p, k));
    return k;
  endfunction

  // resets

  task automatic core_reset_pulse(real length = 50.0);
    drive_core_reset(1'b0);
    fork
      begin
        @(posedge core_clk);
        repeat (QUIET_EDGE - 1)
          @(negedge core_clk);
        axi_reset = 1'b1;
      end
      #(length);
    join
    drive_core_reset(1'b1);
    first_access_check = 1'b1;

    configs.push_back(empty_runs());
    accept_low = configs.size() - 1;
    accept_high = accept_low;
    current_index = accept_low;
    current = configs[current_index];
    @(negedge core_clk);
    axi_reset = 1'b0;
  endtask

  task automatic ring_reset_pulse(real length = 50.0);
    drive_ring_reset(1'b0);
    #(length);
    drive_ring_reset(1'b1);
    foreach (shadow_known[i])
      shadow_known[i] = 1'b0;
  endtask

  task automatic ring_reset_recover(real length = 50.0);
    ring_reset_pulse(length);
    ring.wait_first_access();
  endtask

  task automatic do_reload(runs_t r);
    do_wait_status(CORE_RESET, 1'b0);
    if (r.count != 0)
      do_install(r);
  endtask

  task automatic send_strays(int count);
    strays_expected = 1'b1;
    stray_requests += count;
    wait (strays_sent >= stray_requests);
    cycles(20);
  endtask

  task automatic check_status_clear();
    logic [7:0] status;
    read_status(status);
    if (status[STRAY_BEAT] && !strays_expected)
      fail("STRAY_BEAT set with no stray beat sent");
    if (status[FENCE_FAIL] && !fence_fail_expected)
      fail("FENCE_FAIL set with no fence error sent");
    if (status[REFUSED] && !refused_expected)
      fail("REFUSED set with no refused write");
  endtask

  task automatic finish();
    board.check_order();
    $display("%s: %0d lookups, %0d results (%0d found, %0d errors), %0d dropped, %0d ARs, %0d beats, %0d cycles",
             test_name, board.accepted_count, board.result_count, board.found_count, board.error_count,
             board.dropped_count, ar_count, beat_count, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask


  // heavy steps run in one service process, so that each has one copy of
  // its code however often the tests call it.
  typedef enum {RUN_TRAFFIC, RUN_APPLY, RUN_START_APPLY, RUN_FINISH_APPLY, RUN_INSTALL, RUN_RELOAD,
                RUN_WAIT_STATUS, RUN_RING_WRITE, RUN_RING_READ, RUN_DRAIN} command_kind_t;

  typedef struct {
    command_kind_t kind;
    runs_t         runs;
    int            number;
    logic          flag;
    logic [6:0]    address;
    logic [7:0]    data;
  } command_t;

  command_t   commands [$];
  int         commands_issued;
  int         commands_done;
  logic [7:0] command_value;

  function automatic command_t command(command_kind_t kind);
    command_t c;
    c.kind = kind;
    c.runs = '0;
    c.number = 0;
    c.flag = 1'b0;
    c.address = '0;
    c.data = '0;
    return c;
  endfunction

  task automatic run(command_t c, output logic [7:0] value);
    int ticket;
    ticket = commands_issued++;
    commands.push_back(c);
    wait (commands_done > ticket);
    value = command_value;
  endtask

  initial begin
    command_t c;
    logic [7:0] value;
    commands_issued = 0;
    commands_done = 0;
    forever begin
      wait (commands.size() != 0);
      c = commands[0];
      value = 8'h00;
      case (c.kind)
        RUN_TRAFFIC: do_traffic(c.number, c.runs);
        RUN_APPLY: do_apply(c.runs, c.number, c.flag);
        RUN_START_APPLY: do_start_apply(c.runs, c.number, c.flag);
        RUN_FINISH_APPLY: do_finish_apply();
        RUN_INSTALL: do_install(c.runs);
        RUN_RELOAD: do_reload(c.runs);
        RUN_WAIT_STATUS: do_wait_status(c.number, c.flag);
        RUN_RING_WRITE: do_ring_write(c.address, c.data, {4'h0, c.number[3:0]});
        RUN_RING_READ: do_ring_read(c.address, value);
        RUN_DRAIN: do_drain(c.number);
      endcase
      command_value = value;
      void'(commands.pop_front());
      commands_done++;
    end
  end

  task automatic traffic(int count, runs_t r);
    command_t c;
    logic [7:0] value;
    c = command(RUN_TRAFFIC);
    c.number = count;
    c.runs = r;
    run(c, value);
  endtask

  task automatic apply(runs_t next, int slot, logic fence_error = 1'b0);
    command_t c;
    logic [7:0] value;
    c = command(RUN_APPLY);
    c.runs = next;
    c.number = slot;
    c.flag = fence_error;
    run(c, value);
  endtask

  task automatic start_apply(runs_t next, int slot, logic fence_error = 1'b0);
    command_t c;
    logic [7:0] value;
    c = command(RUN_START_APPLY);
    c.runs = next;
    c.number = slot;
    c.flag = fence_error;
    run(c, value);
  endtask

  task automatic finish_apply();
    logic [7:0] value;
    run(command(RUN_FINISH_APPLY), value);
  endtask

  task automatic install(desc_t runs [8], int count, int order [8]);
    command_t c;
    logic [7:0] value;
    c = command(RUN_INSTALL);
    for (int n = 0; n < 8; n++) begin
      c.runs.desc[n] = runs[n];
      c.runs.order[n] = 3'(order[n]);
    end
    c.runs.count = 4'(count);
    run(c, value);
  endtask

  task automatic reload(runs_t r);
    command_t c;
    logic [7:0] value;
    c = command(RUN_RELOAD);
    c.runs = r;
    run(c, value);
  endtask

  task automatic wait_status(int bit_index, logic value);
    command_t c;
    logic [7:0] unused;
    c = command(RUN_WAIT_STATUS);
    c.number = bit_index;
    c.flag = value;
    run(c, unused);
  endtask

  task automatic ring_write(logic [6:0] address, logic [7:0] data, logic [7:0] expected = ACCEPTED);
    command_t c;
    logic [7:0] value;
    c = command(RUN_RING_WRITE);
    c.address = address;
    c.data = data;
    c.number = expected;
    run(c, value);
  endtask

  task automatic ring_read(logic [6:0] address, output logic [7:0] value);
    command_t c;
    c = command(RUN_RING_READ);
    c.address = address;
    run(c, value);
  endtask

  task automatic read_status(output logic [7:0] status);
    ring_read(REG_STATUS, status);
  endtask

  task automatic drain(int limit = 100000);
    command_t c;
    logic [7:0] value;
    c = command(RUN_DRAIN);
    c.number = limit;
    run(c, value);
  endtask

  // reference model against hand-worked cases
  task automatic model_check();
    desc_t d;
    runs_t r;
    result_t x;
    logic [127:0] k;
    logic [127:0] word;
    logic [39:0] touched [16];
    int count, steps;
    k = 128'h000102030405060708090a0b0c0d0e0f;
    if (h3(k) !== 34'h389ee3854 || h3('1) !== 34'h25658f058)
      fail("model: H3 hash differs from the hand-worked values");

    d.fence_base = 40'hF0_0000_0000;
    d.filter_base = 40'hF0_0001_0000;
    d.index_base = 40'hF0_0004_0000;
    d.fence_count = 7'd3;
    for (int i = 0; i < 64; i++)
      write_word(d.fence_base + 40'(16 * i), i == 0 ? 128'd100 : i == 1 ? 128'd200 : 128'd300);
    for (int i = 0; i < 128; i++) begin
      write_word(keys_address(d, 0) + 40'(16 * i), 128'd100 + 128'(10 * (i < 4 ? i : 4)));
      write_pointer(pointers_address(d, 0) + 40'(4 * i), 32'hA000_0000 + 32'(i < 4 ? i : 4));
      write_word(keys_address(d, 2) + 40'(16 * i), i == 0 ? 128'd300 : i == 1 ? 128'd310 : k);
      write_pointer(pointers_address(d, 2) + 40'(4 * i), i < 2 ? 32'hB000_0000 : 32'hCAFE_0002);
    end
    for (int p = 0; p < 3; p++)
      for (int w = 0; w < 64; w++)
        write_word(filter_address(d, p) + 40'(16 * w), p == 0 ? '1 : 128'h0);
    word = '0;
    word[97] = 1'b1;
    word[113] = 1'b1;
    word[30] = 1'b1;
    write_word(filter_address(d, 2) + 40'(16 * 20), word);
    regions.push_back(d);

    if (fence_partition(d, 128'd50) != 0 || fence_partition(d, 128'd250) != 1 ||
        fence_partition(d, 128'd300) != 2 || fence_partition(d, k) != 2)
      fail("model: fence partition");
    if (index_search(d, 0, 128'd100, steps) != 0 || steps != 8)
      fail("model: entry 0 needs the eighth step");
    if (index_search(d, 0, 128'd140, steps) != 64 || steps != 1)
      fail("model: equality at the first step");
    if (index_search(d, 0, 128'd130, steps) != 3 || steps != 7)
      fail("model: entry 3");
    if (index_search(d, 0, 128'd135, steps) != -1)
      fail("model: absent key");

    r = empty_runs();
    r.count = 1;
    r.order[0] = 3'd5;
    r.desc[5] = d;
    r.loaded[5] = 1'b1;
    x = lookup(r, k, touched, count, steps);
    if (x !== {1'b1, 1'b0, 32'hCAFE_0002} || steps != 8 || count != 2 || touched[0] != filter_address(d, 2))
      fail("model: lookup of a hand-built run");
    word[30] = 1'b0;
    write_word(filter_address(d, 2) + 40'(16 * 20), word);
    x = lookup(r, k, touched, count, steps);
    if (x !== '0 || steps != 7 || count != 1)
      fail("model: filter negative");
    x = lookup(r, 128'd120, touched, count, steps);
    if (x !== {1'b1, 1'b0, 32'hA000_0002})
      fail("model: block 0 key");
    r.count = 2;
    r.order[0] = 3'd2;
    r.order[1] = 3'd5;
    r.desc[2] = d;
    if (expect_result(r, 128'd120) !== {1'b1, 1'b0, 32'hA000_0002})
      fail("model: a slot not loaded since the reset passes other keys on");
    if (expect_result(r, reset_key) !== {1'b1, 1'b0, RESET_POINTER})
      fail("model: a slot not loaded since the reset searches address 0");
    r.failed[5] = 1'b1;
    if (expect_result(r, 128'd120) !== {1'b0, 1'b1, 32'h0})
      fail("model: failed slot");
    regions.pop_back();
  endtask

  // tests

  task automatic test_workload();
    desc_t runs [8];
    int order [8];
    int slots [$];
    logic [127:0] keys [$];
    logic [127:0] k;
    int p1, p2, start_ars, total, skip, base;
    longint t0, t1;
    real figure;
    slots = '{0, 1, 2, 3, 4, 5, 6, 7};
    slots.shuffle();
    order[0] = slots[0];
    order[1] = slots[1];
    order[2] = slots[2];
    runs[order[0]] = build(2, 60, 120, 0, 0);
    runs[order[1]] = build(3, 60, 120, 0, 0);
    runs[order[2]] = build(8, 100, 128, 0, 0);
    install(runs, 3, order);

    p1 = $urandom_range(7, 0);
    p2 = (p1 + 1 + $urandom_range(6, 0)) % 8;
    for (int e = 0; e < 128; e++)
      for (int j = 0; j < 2; j++) begin
        k = index_key(runs[order[2]], j == 0 ? p1 : p2, e);
        if (!filter_positive(runs[order[0]], fence_partition(runs[order[0]], k), k) &&
            !filter_positive(runs[order[1]], fence_partition(runs[order[1]], k), k) && !(k inside {keys}))
          keys.push_back(k);
      end

    start_ars = ar_log.size();
    foreach (keys[i])
      void'(send(keys[i]));
    drain();
    check_fetched_once(start_ars, keys, current, "workload warm-up");

    total = 1600;
    skip = 150;
    start_ars = ar_count;
    base = board.result_count;
    for (int i = 0; i < total; i++)
      void'(send(keys[$urandom_range(keys.size() - 1, 0)]));
    wait (board.result_count >= base + skip);
    t0 = board.last_result_cycle;
    wait (board.result_count >= base + total - skip);
    t1 = board.last_result_cycle;
    figure = real'(t1 - t0) / real'(total - 2 * skip);
    drain();
    $display("FIGURE cycles_per_lookup %0.2f", figure);
    if (ar_count != start_ars)
      fail($sformatf("%0d fetches during the resident stream", ar_count - start_ars));
  endtask

  task automatic test_step_trace();
    desc_t runs [8];
    int order [8];
    logic [127:0] keys [$];
    int entries [10] = '{0, 1, 2, 31, 63, 64, 65, 100, 126, 127};
    int overhead, start_ars;
    order[0] = 1;
    order[1] = 6;
    order[2] = 3;
    runs[1] = build(2, 30, 128, 30, 20);
    runs[6] = build(2, 30, 128, 30, 20);
    runs[3] = build(2, 30, 128, 0, 20);
    install(runs, 3, order);
    for (int n = 0; n < 3; n++)
      for (int p = 0; p < 2; p++)
        foreach (entries[i])
          keys.push_back(index_key(runs[order[n]], p, entries[i]));
    for (int i = 0; i < 8; i++)
      keys.push_back(random_key());
    foreach (ghost_pool[i])
      keys.push_back(ghost_pool[i]);
    for (int n = 0; n < 3; n++)
      keys.push_back(fence_key(runs[order[n]], 0) - 128'd1);

    start_ars = ar_log.size();
    foreach (keys[i])
      void'(send(keys[i]));
    drain();
    check_fetched_once(start_ars, keys, current, "step trace warm-up");
    start_ars = ar_count;
    overhead = 0;
    foreach (keys[i]) begin
      void'(send(keys[i]));
      drain();
      if (i == 0)
        overhead = board.last_latency - 4 * board.last_steps;
      if (board.last_latency - 4 * board.last_steps != overhead)
        fail($sformatf("key %h took %0d cycles for %0d steps, overhead %0d cycles against %0d", keys[i],
                       board.last_latency, board.last_steps, board.last_latency - 4 * board.last_steps,
                       overhead));
    end
    if (ar_count != start_ars)
      fail("fetches during the resident trace");
    $display("step trace: %0d keys, latency is 4 cycles a step plus %0d", keys.size(), overhead);
  endtask

  task automatic test_refill();
    desc_t runs [8];
    int order [8];
    desc_t big, wide;
    int start;
    latency_min = 1;
    latency_max = 3;
    order[0] = 2;
    order[1] = 5;
    runs[2] = build(40, 20, 128, 10, 5);
    runs[5] = build(64, 8, 24, 10, 5);
    big = runs[2];
    wide = runs[5];
    install(runs, 2, order);

    // fence 39 and the largest key of a 40-fence run
    start = ar_log.size();
    void'(send(fence_key(big, 39)));
    void'(send(index_key(big, 39, 127)));
    void'(send(index_key(big, 39, 127) + 128'd1));
    drain();
    if (!(filter_address(big, 39) inside {ar_log[start:$]}) || !(keys_address(big, 39) inside {ar_log[start:$]}))
      fail("no fetch of partition 39 for the top keys of the 40-fence run");

    // nine-block working sets, 16 in flight
    for (int window = 0; window < 2; window++) begin
      int base;
      base = $urandom_range(54, 0);
      res_ready_mode = window % 2 == 0 ? 0 : 3;
      for (int i = 0; i < 100; i++)
        void'(send(index_key(wide, base + $urandom_range(8, 0), $urandom_range(127, 0))));
      drain();
    end

    // first and last key of every resident block
    for (int group = 0; group < 2; group++) begin
      desc_t d;
      int blocks [$];
      d = group == 0 ? wide : big;
      for (int p = 0; p < d.fence_count; p++)
        blocks.push_back(p);
      blocks.shuffle();
      blocks = blocks[0:7];
      foreach (blocks[i])
        void'(send(index_key(d, blocks[i], 64)));
      drain();
      foreach (blocks[i]) begin
        void'(send(index_key(d, blocks[i], 0)));
        void'(send(index_key(d, blocks[i], 127)));
      end
      drain();
    end

    // fills beside a busy bank
    for (int round = 0; round < 3; round++) begin
      int hot;
      hot = $urandom_range(39, 0);
      for (int i = 0; i < 60; i++) begin
        if (i % 10 == 5)
          void'(send(index_key(wide, $urandom_range(63, 0), $urandom_range(127, 0))));
        else
          void'(send(index_key(big, hot, $urandom_range(127, 0))));
      end
      drain();
    end

    // keys at the last fence and between the last two, far more than contexts
    begin
      desc_t narrow;
      runs_t next;
      narrow = build(21, 20, 128, 0, 0);
      next = current;
      next.desc[0] = narrow;
      next = with_order(next, 3, '{0, 2, 5, 0, 0, 0, 0, 0});
      apply(next, 0);
      for (int round = 0; round < 4; round++) begin
        desc_t d;
        int last;
        d = round < 2 ? narrow : big;
        last = d.fence_count - 1;
        for (int i = 0; i < 39; i++)
          case (round % 2 == 0 ? $urandom_range(3, 0) : $urandom_range(6, 4))
            0: void'(send(fence_key(d, last)));
            1: void'(send(index_key(d, last, $urandom_range(127, 0))));
            2: void'(send(index_key(d, last, 127) + 128'($urandom_range(1000, 1))));
            3: void'(send('1 - 128'($urandom)));
            4: void'(send(index_key(d, last - 1, $urandom_range(127, 0))));
            5: void'(send(fence_key(d, last) - 128'd1));
            default: void'(send(fence_key(d, last - 1)));
          endcase
        drain();
      end
    end
  endtask

  task automatic test_axi_errors();
    desc_t runs [8];
    int order [8];
    desc_t d;
    runs_t next;
    injection_t fault;
    int parts [$];
    logic [7:0] status;
    order[0] = 4;
    runs[4] = build(64, 16, 48, 0, 0);
    d = runs[4];
    install(runs, 1, order);

    // key beat 5 and pointer beat 0 with every fetch entry busy
    latency_min = 120;
    latency_max = 160;
    for (int p = 0; p < 64; p++)
      parts.push_back(p);
    parts.shuffle();
    fault.address = keys_address(d, parts[0]);
    fault.beat = 5;
    fault.resp = 2'b10;
    injections.push_back(fault);
    fault.address = pointers_address(d, parts[1]);
    fault.beat = 0;
    injections.push_back(fault);
    send_error(index_key(d, parts[0], 10));
    send_error(index_key(d, parts[1], 20));
    for (int i = 2; i < 14; i++)
      void'(send(index_key(d, parts[i], $urandom_range(127, 0))));
    drain();
    latency_min = 4;
    latency_max = 40;
    for (int i = 0; i < 14; i++)
      void'(send(index_key(d, parts[i], $urandom_range(127, 0))));
    drain();

    // filter beat errors
    fault.address = filter_address(d, parts[20]);
    fault.beat = 31;
    fault.resp = 2'b10;
    injections.push_back(fault);
    fault.address = filter_address(d, parts[21]);
    fault.beat = 13;
    fault.resp = 2'b11;
    injections.push_back(fault);
    send_error(index_key(d, parts[20], 3));
    send_error(index_key(d, parts[21], 4));
    drain();

    // a second key joins a fill that has already failed
    fault.address = filter_address(d, parts[22]);
    fault.beat = 0;
    fault.resp = 2'b10;
    injections.push_back(fault);
    hold_address = filter_address(d, parts[22]);
    hold_enable = 1'b1;
    hold_release = 1'b0;
    hold_reached = 1'b0;
    send_error(index_key(d, parts[22], 0));
    wait (hold_reached);
    send_error(index_key(d, parts[22], 127));
    cycles(120);
    hold_release = 1'b1;
    drain();
    hold_enable = 1'b0;
    check_status_clear();

    // stray beats, sent only while no fetch can be starting
    send_strays(3);
    traffic(60, current);
    drain();
    wait_status(STRAY_BEAT, 1'b1);
    ring_write(REG_STATUS_CLEAR, 8'h10);
    read_status(status);
    if (status[STRAY_BEAT])
      fail("STRAY_BEAT not cleared");

    // stray beats between the beats of fills on other IDs
    begin
      strays_in_fills = 0;
      traffic(80, current);
      repeat (6) begin
        cycles($urandom_range(30, 4));
        stray_requests++;
      end
      wait (strays_sent >= stray_requests);
      drain();
      if (strays_in_fills == 0)
        fail("no stray beat was sent while a fill was in flight");
      wait_status(STRAY_BEAT, 1'b1);
      ring_write(REG_STATUS_CLEAR, 8'h10);
    end
    strays_expected = 1'b0;

    // fence error during an apply, then a clean reload of the slot
    runs[1] = build(16, 8, 64);
    next = current;
    next.desc[1] = runs[1];
    next.count = 2;
    next.order[0] = 3'd1;
    next.order[1] = 3'd4;
    traffic(40, current);
    apply(next, 1, 1'b1);
    wait_status(FENCE_FAIL, 1'b1);
    traffic(40, current);
    drain();
    ring_write(REG_STATUS_CLEAR, 8'h08);
    fence_fail_expected = 1'b0;
    apply(next, 1);
    traffic(60, current);
    drain();
    check_status_clear();
  endtask

  task automatic test_backpressure();
    desc_t runs [8];
    int order [8];
    desc_t full;
    int part;
    order[0] = 7;
    order[1] = 0;
    runs[7] = build(4, 20, 128);
    runs[0] = build(4, 20, 128);
    install(runs, 2, order);

    for (int mode = 0; mode < 4; mode++) begin
      res_ready_mode = mode;
      arready_mode = mode == 1 ? 0 : mode;
      traffic(50, current);
      if (mode == 1) begin
        cycles(400);
        res_ready_mode = 0;
      end
      drain();
    end
    arready_mode = 1;
    traffic(40, current);
    cycles(300);
    arready_mode = 0;
    drain();
    res_ready_mode = 2;
    rvalid_gap_pct = 50;
    traffic(60, current);
    drain();

    // whole index fill with axi_rvalid high
    full = build(4, 128, 128, 0, 0);
    runs[3] = full;
    order[0] = 3;
    order[1] = 7;
    order[2] = 0;
    install(runs, 3, order);
    rvalid_gap_pct = 0;
    interleave_pct = 0;
    latency_min = 100;
    latency_max = 100;
    part = $urandom_range(3, 0);
    for (int e = 0; e < 128; e++)
      void'(send(index_key(full, part, e)));
    res_ready_mode = 3;
    drain();
    res_ready_mode = 0;
    latency_min = 4;
    latency_max = 30;
    interleave_pct = 30;
  endtask

  task automatic test_apply();
    desc_t runs [8];
    int order [8];
    runs_t next, first, second;
    logic [7:0] value;
    for (int s = 0; s < 4; s++)
      runs[s] = build(2 + 2 * s, 10, 100, 30, 10);
    order[0] = 1;
    order[1] = 0;
    install(runs, 2, order);

    // staging registers read back
    for (int a = 0; a < 28; a++)
      if (shadow_known[a]) begin
        ring_read(7'(a), value);
        if (value !== shadow[a])
          fail($sformatf("staging register %h reads %h, written %h", a, value, shadow[a]));
      end
    ring.partial(8'h02, 3);
    ring.partial(8'h01, 2);
    begin
      logic [7:0] response;
      logic ok;
      ring.access(8'h02, 1'b1, REG_APPLY, 8'h01, value, response, ok);
      ring.access(8'hFF, 1'b0, REG_STATUS, 8'h5A, value, response, ok);
      if (!ok || value !== 8'h5A)
        fail("frame for another node changed");
      ring.access(8'h01, 1'b0, 7'h30, 8'h00, value, response, ok);
      if (response !== UNKNOWN_ADDRESS)
        fail($sformatf("read of an unknown address answered %h", response));
      ring.access(8'h01, 1'b1, 7'h7F, 8'h00, value, response, ok);
      if (response !== UNKNOWN_ADDRESS)
        fail($sformatf("write to an unknown address answered %h", response));
    end

    // apply during traffic
    next = current;
    next.desc[2] = runs[2];
    next = with_order(next, 3, '{2, 1, 0, 0, 0, 0, 0, 0});
    traffic(50, current);
    cycles(100);
    apply(next, 2);
    traffic(40, current);
    cycles(200);
    next = with_order(current, 2, '{0, 2, 0, 0, 0, 0, 0, 0});
    apply(next, -1);
    traffic(50, current);
    drain();

    // two applies back to back while results are held
    res_ready_mode = 1;
    traffic(40, current);
    cycles(200);
    first = current;
    first.desc[3] = runs[3];
    first = with_order(first, 4, '{3, 2, 1, 0, 0, 0, 0, 0});
    start_apply(first, 3);
    wait_status(APPLY_BUSY, 1'b0);
    second = with_order(configs[configs.size() - 1], 2, '{1, 3, 0, 0, 0, 0, 0, 0});
    start_apply(second, -1);
    refused_expected = 1'b1;
    ring_write(REG_ORDER0, 8'h05, REFUSED_WRITE);
    ring_write(REG_DESC_SLOT, 8'h86, REFUSED_WRITE);
    ring_write(REG_APPLY, 8'h01, REFUSED_WRITE);
    wait_status(REFUSED, 1'b1);
    for (int a = 0; a < 12; a++)
      if (shadow_known[a]) begin
        ring_read(7'(a), value);
        if (value !== shadow[a])
          fail($sformatf("refused write changed register %h to %h", a, value));
      end
    res_ready_mode = 0;
    finish_apply();
    traffic(50, current);
    drain();
    ring_write(REG_STATUS_CLEAR, 8'h04);
    refused_expected = 1'b0;
    check_status_clear();

    // slot 3 reloaded at the same addresses with new contents and an identical descriptor
    next = current;
    for (int i = 0; i < 30; i++)
      void'(send(any_key(runs[3])));
    drain();
    build_run(runs[3], 10, 100, 0, 10);
    next.desc[3] = runs[3];
    apply(next, 3);
    for (int i = 0; i < 60; i++)
      void'(send(any_key(runs[3])));
    traffic(40, current);
    drain();
  endtask

  task automatic test_core_reset();
    desc_t runs [8];
    int order [8];
    runs_t saved;
    order[0] = 0;
    runs[0] = build(16, 10, 100);
    install(runs, 1, order);
    saved = current;

    // mid-traffic, then an access in the first cycle after the reset
    traffic(200, current);
    cycles($urandom_range(300, 100));
    core_reset_pulse();
    begin
      int ars;
      ars = ar_count;
      traffic(20, current);
      for (int i = 0; i < 20; i++)
        void'(send(any_key(runs[0])));
      drain();
      if (ar_count != ars)
        fail($sformatf("%0d ARs with an empty order list after the core reset", ar_count - ars));
    end
    reload(saved);

    // the first lookups after the reset fetch every partition and block once
    begin
      logic [127:0] keys [$];
      int parts [$];
      int from;
      for (int p = 0; p < 16; p++)
        parts.push_back(p);
      parts.shuffle();
      from = ar_log.size();
      for (int i = 0; i < 40; i++)
        keys.push_back(index_key(runs[0], parts[$urandom_range(7, 0)], $urandom_range(127, 0)));
      foreach (keys[i])
        void'(send(keys[i]));
      drain();
      check_fetched_once(from, keys, current, "first lookups after the core reset");
    end

    // a long reset: CORE_RESET is seen and APPLY is refused
    traffic(100, current);
    cycles(50);
    fork
      core_reset_pulse(600.0);
      begin
        #150;
        wait_status(CORE_RESET, 1'b1);
        refused_expected = 1'b1;
        ring_write(REG_APPLY, 8'h01, REFUSED_WRITE);
      end
    join
    drain();
    ring_write(REG_STATUS_CLEAR, 8'h04);
    refused_expected = 1'b0;
    reload(saved);

    // reset in each cycle around a request transfer
    for (int offset = -2; offset <= 3; offset++) begin
      for (int i = 0; i < 6; i++)
        void'(send(any_key(runs[0])));
      cycles(30);
      @(negedge core_clk);
      fork
        begin
          #(core_period * (offset + 2 + $urandom_range(90, 10) / 100.0));
          core_reset_pulse();
        end
        begin
          #(core_period * 2.0 - 0.05);
          void'(send(any_key(runs[0])));
        end
      join
      drain();
      reload(saved);
    end

    // reset in each cycle around an AR handshake
    for (int offset = -2; offset <= 3; offset++) begin
      arready_mode = 1;
      void'(send(any_key(runs[0])));
      wait (axi_arvalid === 1'b1);
      cycles(3);
      @(negedge core_clk);
      fork
        begin
          #(core_period * (offset + 2 + $urandom_range(90, 10) / 100.0));
          core_reset_pulse();
        end
        begin
          cycles(2);
          arready_mode = 0;
        end
      join
      drain();
      reload(saved);
    end
    arready_mode = 0;
    traffic(100, current);
    drain();
    check_status_clear();
  endtask

  // the apply is staged, then the ring reset falls some ring cycles after
  // the APPLY write. Later lookups may see either run set, but one only.
  task automatic test_ring_reset();
    desc_t runs [8];
    int order [8];
    runs_t old_runs, new_runs;
    desc_t other;
    logic [7:0] value, response;
    logic ok;
    real fall_time;
    order[0] = 1;
    order[1] = 0;
    order[2] = 2;
    runs[0] = build(2, 10, 80, 20);
    runs[1] = build(2, 10, 80, 20);
    other = build(3, 10, 80, 20);
    runs[2] = other;
    install(runs, 3, order);
    runs[2] = build(3, 10, 80, 20);
    old_runs = with_order(current, 2, '{1, 0, 0, 0, 0, 0, 0, 0});
    new_runs = with_order(current, 3, '{2, 1, 0, 0, 0, 0, 0, 0});
    new_runs.desc[2] = runs[2];

    for (int delay = 0; delay < 16; delay++) begin
      ring_stretch = $urandom_range(990, 0) / 100.0;
      apply(old_runs, 2);
      traffic(12, current);
      drain();
      do_stage_runs(new_runs, 2);
      traffic(16, current);
      start_apply(new_runs, 2);
      fall_time = $realtime + delay * ring_period;
      fork
        begin
          #(fall_time - $realtime);
          ring_reset_pulse();
        end
        begin
          // writes that end before the fall, and for odd delays one that it cuts
          while ($realtime + 9 * ring_period < fall_time || (delay % 2 == 1 && $realtime + 2 * ring_period < fall_time)) begin
            ring.access(8'h01, 1'b1, REG_ORDER0 + 7'($urandom_range(3, 0)), 8'($urandom_range(7, 0)), value,
                        response, ok);
            if (ok && !(response inside {ACCEPTED, REFUSED_WRITE}))
              fail($sformatf("staging write in the apply window answered %h", response));
          end
        end
      join
      ring.wait_first_access();
      ring.access(8'h01, 1'b0, REG_STATUS, 8'h00, value, response, ok);
      if (!ok || response !== ACCEPTED)
        fail("no answer to a frame in the first cycle after the ring reset");
      else if (value[APPLY_BUSY] || value[REFUSED] || value[STRAY_BEAT])
        fail($sformatf("status %h after ring reset", value));
      traffic(24, new_runs);
      drain();
    end
    board.check_order();
  endtask

  task automatic test_resets_random();
    desc_t runs [8];
    int order [8];
    runs_t saved;
    order[0] = 5;
    order[1] = 2;
    runs[5] = build(4, 10, 100);
    runs[2] = build(6, 10, 100);
    install(runs, 2, order);
    saved = current;
    for (int i = 0; i < 8; i++) begin
      int kind;
      kind = $urandom_range(2, 0);
      ring_stretch = $urandom_range(990, 0) / 100.0;
      res_ready_mode = live_mode();
      arready_mode = live_mode();
      traffic(40, current);
      cycles($urandom_range(200, 1));
      #($urandom_range(999, 0) / 1000.0);
      case (kind)
        0: core_reset_pulse();
        1: ring_reset_recover();
        default: fork
          core_reset_pulse();
          begin
            #($urandom_range(2000, 0) / 100.0);
            ring_reset_recover();
          end
        join
      endcase
      res_ready_mode = 0;
      arready_mode = 0;
      drain();
      if (kind != 1)
        reload(saved);
      traffic(20, current);
      drain();
    end
  endtask

  // A second miss on a partition whose fill is about to end. Each case
  // takes a partition that no earlier case has touched.
  task automatic test_miss_race();
    desc_t runs [8];
    int order [8];
    desc_t d;
    int part;
    order[0] = 6;
    order[1] = 3;
    runs[6] = build(64, 8, 40, 0, 0);
    runs[3] = build(64, 8, 40, 0, 0);
    install(runs, 2, order);

    // contention over eight partitions from cold caches
    for (int round = 0; round < 3; round++) begin
      int parts [$];
      logic [127:0] keys [$];
      int from;
      if (round > 0)
        apply(current, 6);
      for (int p = 19; p < 41; p++)
        parts.push_back(p);
      for (int p = 60; p < 64; p++)
        parts.push_back(p);
      parts.shuffle();
      latency_min = round == 1 ? 1 : 8;
      latency_max = round == 1 ? 3 : round == 0 ? 60 : 200;
      arready_mode = round == 2 ? 2 : 0;
      interleave_pct = 30 * round;
      from = ar_log.size();
      for (int i = 0; i < 64; i++)
        keys.push_back(index_key(runs[6], parts[$urandom_range(7, 0)], $urandom_range(127, 0)));
      foreach (keys[i])
        void'(send(keys[i]));
      drain();
      check_fetched_once(from, keys, current, $sformatf("contention round %0d", round));
    end
    arready_mode = 0;
    interleave_pct = 30;

    // Key A misses its partition X in U just as the oldest key C allocates X,
    // then waits at the miss port behind D2 and D3, which retry because
    // seven failing index fetches hold every other fetch entry. Those end one
    // a cycle around the end of the fill of X, so that the port can answer A
    // a hit while entries are free. Whether A misses in U, and which cycle
    // the port serves it in, depend on the spacing of the four keys and on
    // the release point, which the loop varies.
    begin
      int parts [$];
      int from;
      d = runs[6];
      for (int p = 19; p < 41; p++)
        parts.push_back(p);
      latency_min = 4;
      latency_max = 8;
      for (int trial = 0; trial < 12; trial++) begin
        logic [39:0] target;
        parts.shuffle();
        apply(with_order(current, 1, '{6, 0, 0, 0, 0, 0, 0, 0}), 6);
        from = ar_log.size();
        for (int b = 0; b < 7; b++) begin
          injection_t fault;
          fault.address = keys_address(d, parts[b]);
          fault.beat = 0;
          fault.resp = 2'b10;
          injections.push_back(fault);
          hold_list.push_back(pointers_address(d, parts[b]));
          send_error(index_key(d, parts[b], $urandom_range(127, 0)));
        end
        foreach (hold_list[i])
          while (!(hold_list[i] inside {ar_log[from:$]}))
            cycles(1);
        cycles(120);
        target = filter_address(d, parts[7]);
        void'(send(negative_key(d, parts[7])));
        void'(send(negative_key(d, parts[8])));
        void'(send(negative_key(d, parts[9])));
        cycles(trial % 3);
        void'(send(negative_key(d, parts[7])));
        while (!(target inside {ar_log[from:$]}) || beats_left(target) > trial / 3)
          cycles(1);
        hold_list.delete();
        drain();
        check_no_refetch(from, $sformatf("miss port hit, trial %0d", trial));
      end
      apply(with_order(current, 2, '{6, 3, 0, 0, 0, 0, 0, 0}), -1);
    end

    latency_min = 6;
    latency_max = 12;
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 1)
        apply(with_order(current, 2, '{3, 6, 0, 0, 0, 0, 0, 0}), -1);
      d = runs[kind == 1 ? 3 : 6];
      for (int offset = 22; offset <= 40; offset++) begin
        int accepted, waited, from;
        logic [127:0] keys [$];
        part = kind == 2 ? offset + 19 : offset - 22;
        from = ar_log.size();
        keys.push_back(index_key(d, part, $urandom_range(127, 0)));
        keys.push_back(index_key(d, part, $urandom_range(127, 0)));
        hold_address = kind == 1 ? pointers_address(d, part) : filter_address(d, part);
        if (kind == 2) begin
          injection_t fault;
          fault.address = hold_address;
          fault.beat = 0;
          fault.resp = 2'b10;
          injections.push_back(fault);
        end
        hold_enable = 1'b1;
        hold_release = 1'b0;
        hold_reached = 1'b0;
        if (kind == 2)
          send_error(keys[0]);
        else
          void'(send(keys[0]));
        waited = 0;
        while (!hold_reached && waited < 2000) begin
          cycles(1);
          waited++;
        end
        if (!hold_reached)
          fail($sformatf("no fill of %h to hold", hold_address));
        accepted = board.accepted_count;
        void'(send(keys[1]));
        wait (board.accepted_count > accepted);
        cycles(offset);
        hold_release = 1'b1;
        drain();
        hold_enable = 1'b0;

        // a failed fill may be fetched again by the second key
        if (kind != 2)
          check_fetched_once(from, keys, current, $sformatf("second miss %0d cycles before release", offset));
      end
    end

    // one AR for each distinct partition and block when no fill can end early
    begin
      desc_t fresh;
      int ars, parts [$];
      fresh = build(64, 20, 60, 0, 0);
      runs[0] = fresh;
      install(runs, 1, '{0, 0, 0, 0, 0, 0, 0, 0});
      latency_min = 150;
      latency_max = 200;
      for (int p = 0; p < 64; p++)
        parts.push_back(p);
      parts.shuffle();
      ars = ar_count;
      for (int i = 0; i < 16; i++)
        void'(send(index_key(fresh, parts[i % 6], $urandom_range(127, 0))));
      drain();
      if (ar_count - ars != 18)
        fail($sformatf("%0d ARs for 6 partitions and 6 blocks, expected 18", ar_count - ars));
    end
  endtask

  task automatic test_random();
    desc_t runs [8];
    int order [8];
    runs_t next;
    int slots [$];
    for (int s = 0; s < 8; s++) begin
      runs[s] = build($urandom_range(16, 1), $urandom_range(40, 1), 128, 25, 10);
      slots.push_back(s);
    end
    slots.shuffle();
    for (int n = 0; n < 8; n++)
      order[n] = slots[n];
    install(runs, $urandom_range(8, 3), order);
    for (int step = 0; step < 7; step++) begin
      res_ready_mode = live_mode();
      arready_mode = live_mode();
      rvalid_gap_pct = $urandom_range(60, 0);
      interleave_pct = $urandom_range(100, 0);
      latency_min = $urandom_range(20, 1);
      latency_max = latency_min + $urandom_range(100, 0);
      req_gap_pct = $urandom_range(80, 0);
      tag_repeat_pct = $urandom_range(1, 0) * 10;
      case ($urandom_range(9, 0))
        0: begin
          next = current;
          slots.shuffle();
          for (int n = 0; n < 8; n++)
            next.order[n] = 3'(slots[n]);
          next.count = 4'($urandom_range(8, 0));
          for (int n = 0; n < next.count; n++)
            if (!next.loaded[next.order[n]])
              next.count = 4'(n);
          traffic(15, current);
          apply(next, -1);
        end
        1: begin
          int slot;
          logic present;
          slot = $urandom_range(7, 0);
          runs[slot] = build($urandom_range(64, 1), $urandom_range(60, 1), 128, 25, 10);
          next = current;
          next.desc[slot] = runs[slot];
          present = 1'b0;
          for (int n = 0; n < next.count; n++)
            present |= next.order[n] == 3'(slot);
          if (!present) begin
            next.order = {next.order[6:0], 3'(slot)};
            next.count = next.count == 8 ? 4'd8 : next.count + 4'd1;
          end
          traffic(15, current);
          apply(next, slot);
        end
        2: begin
          injection_t fault;
          desc_t d;
          int p;
          if (current.count != 0) begin
            d = current.desc[current.order[$urandom_range(current.count - 1, 0)]];
            p = $urandom_range(d.fence_count - 1, 0);
            fault.address = $urandom_range(1, 0) ? filter_address(d, p) :
                            $urandom_range(1, 0) ? keys_address(d, p) : pointers_address(d, p);
            fault.beat = $urandom_range(15, 0);
            fault.resp = 2'($urandom_range(3, 2));
            injections.push_back(fault);
            for (int i = 0; i < 8; i++)
              void'(send(index_key(d, p, $urandom_range(127, 0))));
          end
        end
        3: begin
          drain();
          send_strays($urandom_range(3, 1));
        end
        4: begin
          traffic(30, current);
          cycles($urandom_range(100, 0));
          core_reset_pulse();
          drain();
          reload(current.count == 0 ? configs[configs.size() - 2] : current);
        end
        5: begin
          traffic(30, current);
          cycles($urandom_range(100, 0));
          ring_reset_recover();
        end
        default: ;
      endcase
      traffic($urandom_range(60, 10), current);
      drain();
    end
    injections.delete();
    drain();
  endtask

  // A beat on the ID of an index fetch whose key burst is back and whose
  // pointer AR is held is a stray, also when another fetch's pointer AR was
  // accepted after this fetch's key AR. The IDs are the design's choice:
  // fills held at their last beat keep one to six entries busy, one of them
  // is let go while the key AR of block x waits, and block o then misses.
  // A trial counts when the AR channel shows a pointer AR on another ID
  // accepted between the key AR of x and its held pointer AR.
  task automatic test_stray_window();
    desc_t runs [8];
    int order [8];
    desc_t d;
    logic [7:0] covered;
    order[0] = 2;
    runs[2] = build(8, 128, 128, 0, 0);
    d = runs[2];
    install(runs, 1, order);
    covered = '0;

    for (int trial = 0; trial < 18 && $countones(covered) < 6; trial++) begin
      int parts [$];
      int busy, x, o, released, from, waited;
      logic [2:0] id;
      logic [7:0] status;
      logic key_seen, window;
      busy = 1 + trial % 6;
      parts.delete();
      for (int p = 0; p < 8; p++)
        parts.push_back(p);
      parts.shuffle();
      x = parts[0];
      o = parts[1];

      // cold caches, then the filters of x and o resident
      apply(current, 2);
      void'(send(negative_key(d, x)));
      void'(send(negative_key(d, o)));
      drain();

      // busy entries
      from = ar_log.size();
      for (int i = 0; i < busy; i++) begin
        hold_list.push_back(filter_address(d, parts[2 + i]));
        void'(send(negative_key(d, parts[2 + i])));
      end
      waited = 0;
      while (ar_log.size() - from < busy && waited < 2000) begin
        cycles(1);
        waited++;
      end

      // the key AR of x waits alone
      arready_mode = 1;
      ar_trace.delete();
      ar_trace_on = 1'b1;
      void'(send(index_key(d, x, $urandom_range(63, 0))));
      void'(send(index_key(d, x, 64 + $urandom_range(63, 0))));
      waited = 0;
      while (!(axi_arvalid === 1'b1 && axi_araddr == keys_address(d, x)) && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (waited >= 2000) begin
        fail($sformatf("trial %0d: no key AR of block %0d", trial, x));
        arready_mode = 0;
        ar_trace_on = 1'b0;
        hold_list.delete();
        break;
      end
      id = axi_arid;

      released = $urandom_range(busy - 1, 0);
      hold_list.delete(released);
      waited = 0;
      while (beats_left(filter_address(d, parts[2 + released])) != 0 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      cycles(20);
      void'(send(index_key(d, o, $urandom_range(127, 0))));
      cycles(80);

      ar_hold_address = pointers_address(d, x);
      ar_hold_enable = 1'b1;
      arready_mode = 0;
      waited = 0;
      while (!(axi_arvalid === 1'b1 && axi_araddr == ar_hold_address && beats_left(keys_address(d, x)) == 0 &&
               keys_address(d, x) inside {ar_log[from:$]}) && waited < 3000) begin
        cycles(1);
        waited++;
      end
      ar_trace_on = 1'b0;
      if (waited >= 3000) begin
        fail($sformatf("trial %0d: no pointer AR held after its key burst returned", trial));
        ar_hold_enable = 1'b0;
        hold_list.delete();
        break;
      end

      key_seen = 1'b0;
      window = 1'b0;
      foreach (ar_trace[i])
        if (ar_trace[i].address == keys_address(d, x))
          key_seen = 1'b1;
        else if (key_seen && ar_trace[i].id != id && classify(ar_trace[i].address).kind == FETCH_POINTERS)
          window = 1'b1;

      // the beat is dropped at once, so STRAY_BEAT is set before the held AR goes
      if (window) begin
        stray_target = id;
        strays_expected = 1'b1;
        stray_requests++;
        wait (strays_sent >= stray_requests);
        stray_target = -1;
        cycles(60);
        read_status(status);
        if (!status[STRAY_BEAT])
          fail($sformatf("trial %0d: STRAY_BEAT clear after a stray beat on ID %0d", trial, id));
        covered[id] = 1'b1;
      end
      ar_hold_enable = 1'b0;
      hold_list.delete();
      drain();
      if (window)
        ring_write(REG_STATUS_CLEAR, 8'h10);
    end
    if ($countones(covered) < 6)
      fail($sformatf("stray windows seen on IDs %b only", covered));
    strays_expected = 1'b0;
  endtask

  // no AR from ar_log[from] on reads a region of the runs given
  function automatic void check_old_runs(int from, desc_t old [$]);
    for (int i = from; i < ar_log.size(); i++) begin
      fetch_class_t c;
      c = classify(ar_log[i]);
      if (c.hit)
        foreach (old[n])
          if (regions[c.region].fence_base == old[n].fence_base)
            fail($sformatf("AR %h fetches the %s of partition %0d of a run installed before the core reset",
                           ar_log[i], c.kind.name(), c.partition));
    end
  endfunction

  // A slot emptied by a core reset searches with one fence. The keys are the
  // fences of the 64-fence run that the slot held, so that the candidates of
  // the last fence step lie past the count. The first keys all take the
  // lowest candidate, and they are sent while the fill of partition 0 is
  // held until req_ready has stayed low, so that every context holds one.
  task automatic test_fence_clamp();
    desc_t runs [8];
    int order [8];
    desc_t d;
    desc_t old [$];
    logic [127:0] keys [$];
    int slot, from, low, waited;
    slot = $urandom_range(7, 0);
    runs[slot] = build(64, 2, 8, 0, 0);
    d = runs[slot];
    old.push_back(d);
    order[0] = slot;
    install(runs, 1, order);

    // a request is taken only once the fences are in, which the reset must not cut
    void'(send(fence_key(d, 0)));
    drain();
    core_reset_pulse();
    wait_status(CORE_RESET, 1'b0);
    reset_region_open = 1'b1;
    from = ar_log.size();
    apply(with_order(current, 1, order), -1);

    hold_list.push_back(filter_address(regions[0], 0));
    low = 0;
    waited = 0;
    while (low < 200 && waited < 5000) begin
      if (pending.size() < 2)
        void'(send(fence_key(d, 4 * (1 + waited % 15))));
      cycles(1);
      low = req_ready === 1'b0 ? low + 1 : 0;
      waited++;
    end
    if (low < 200)
      fail("req_ready never stayed low while the fill of partition 0 was held");
    hold_list.delete();
    drain();

    for (int i = 1; i < 64; i++)
      keys.push_back(fence_key(d, i));
    keys.push_back(fence_key(d, 63) + 128'd1);
    keys.push_back(reset_key);
    keys.push_back('1);
    keys.shuffle();
    foreach (keys[i])
      void'(send(keys[i]));
    drain();
    check_old_runs(from, old);
    reset_region_open = 1'b0;
  endtask

  // After a core reset every slot is named without a descriptor, then one
  // slot is loaded behind two emptied ones. No AR may read a region of the
  // runs installed before the reset.
  task automatic test_reset_slots();
    desc_t runs [8];
    desc_t old [$];
    int order [8];
    int slots [$];
    runs_t next;
    desc_t fresh;
    int from;
    for (int s = 0; s < 8; s++) begin
      runs[s] = build(4, 20, 100, 0, 0);
      old.push_back(runs[s]);
      slots.push_back(s);
    end
    slots.shuffle();
    foreach (slots[n])
      order[n] = slots[n];
    install(runs, 8, order);
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 4; i++)
        void'(send(index_key(runs[s], $urandom_range(3, 0), $urandom_range(127, 0))));
    drain();

    core_reset_pulse();
    wait_status(CORE_RESET, 1'b0);
    reset_region_open = 1'b1;
    from = ar_log.size();
    apply(with_order(current, 8, order), -1);
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 4; i++)
        void'(send(index_key(runs[s], $urandom_range(3, 0), $urandom_range(127, 0))));
    void'(send(reset_key));
    drain();

    fresh = build(4, 20, 100, 0, 0);
    next = current;
    next.desc[slots[0]] = fresh;
    order = '{default: 0};
    order[0] = slots[1];
    order[1] = slots[2];
    order[2] = slots[0];
    next = with_order(next, 3, order);
    apply(next, slots[0]);
    for (int i = 0; i < 12; i++) begin
      void'(send(index_key(runs[slots[i % 3]], $urandom_range(3, 0), $urandom_range(127, 0))));
      void'(send(index_key(fresh, $urandom_range(3, 0), $urandom_range(127, 0))));
    end
    void'(send(reset_key));
    drain();
    check_old_runs(from, old);
    reset_region_open = 1'b0;
  endtask

  // three directed cases, each after a core reset
  task automatic test_directed();
    test_stray_window();
    core_reset_pulse();
    wait_status(CORE_RESET, 1'b0);
    test_fence_clamp();
    core_reset_pulse();
    wait_status(CORE_RESET, 1'b0);
    test_reset_slots();
  endtask

  // each test runs in a process of its own, which keeps every compiled
  // process small.
  string tests [12] = '{"workload", "refill", "axi_errors", "backpressure", "apply", "core_reset", "ring_reset",
                        "resets_random", "step_trace", "miss_race", "random", "directed"};
  logic  test_started = 1'b0;
  logic  test_done = 1'b0;
  logic  known_test;

  initial begin
    wait (test_started);
    void'($urandom(seed + 404));
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 404));
    if (test_name == "refill") begin
      test_refill();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 404));
    if (test_name == "axi_errors") begin
      test_axi_errors();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 404));
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 404));
    if (test_name == "apply") begin
      test_apply();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 404));
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 404));
    if (test_name == "ring_reset") begin
      test_ring_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 404));
    if (test_name == "resets_random") begin
      test_resets_random();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 404));
    if (test_name == "step_trace") begin
      test_step_trace();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 404));
    if (test_name == "miss_race") begin
      test_miss_race();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 404));
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 404));
    if (test_name == "directed") begin
      test_directed();
      test_done = 1'b1;
    end
  end

  // watchdog
  real watchdog_us = 400.0;

  initial begin
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    finish();
  end

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_key = '0;
    req_tag = '0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checks_on = 1'b0;
    first_access_check = 1'b0;
    axi_reset = 1'b1;
    req_taken = 1'b0;
    req_gap_pct = 0;
    res_ready_mode = 0;
    next_tag = 16'h0;
    strays_expected = 1'b0;
    fence_fail_expected = 1'b0;
    refused_expected = 1'b0;
    foreach (shadow_known[i]) begin
      shadow_known[i] = 1'b0;
      shadow[i] = 8'h00;
    end
    errors = 0;
    core_cycle = 0;
    arready_mode = 0;
    rvalid_gap_pct = 0;
    stray_requests = 0;
    strays_sent = 0;
    strays_in_fills = 0;
    hold_enable = 1'b0;
    hold_release = 1'b0;
    hold_reached = 1'b0;
    hold_address = '0;
    ar_count = 0;
    beat_count = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    ring_phase = 2.0 + $urandom_range(700, 0) / 100.0 + 0.37;

    configs.push_back(empty_runs());
    accept_low = 0;
    accept_high = 0;
    current_index = 0;
    current = configs[0];
    build_reset_region();
    model_check();

    // both resets from the start, checks once they have acted
    #45.0;
    checks_on = 1'b1;
    #20.0;
    drive_ring_reset(1'b1);
    drive_core_reset(1'b1);
    @(negedge core_clk);
    axi_reset = 1'b0;
    ring.wait_first_access();
    wait_status(CORE_RESET, 1'b0);

    known_test = 0;
    foreach (tests[i])
      known_test |= tests[i] == test_name;
    if (!known_test)
      fail($sformatf("unknown test %s", test_name));
    test_started = 1'b1;
    if (known_test)
      wait (test_done);
    drain();
    check_status_clear();
    finish();
  end

endmodule
