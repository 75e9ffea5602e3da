`timescale 1ns/1ps
module ipe_axi_slave (
  input  logic         clk,
  input  logic         reset,
  input  logic         arvalid,
  output logic         arready,
  input  logic [2:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [2:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import ipe_ref_pkg::*;

  typedef struct {
    logic [2:0]  id;
    logic [39:0] address;
    logic [39:0] fetch;
    int          length;
    int          beat;
    longint      ready;
    int          error_beat;
    logic [1:0]  error_resp;
    logic        hold;
  } burst_t;

  burst_t bursts [$];
  logic [7:0] keys_open;
  logic       stray_active;
  logic [2:0] stray_id;
  int         current;
  logic       ar_taken;
  logic       r_taken;
  logic       seeded;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    keys_open = '0;
    stray_active = 1'b0;
    stray_id = '0;
    current = -1;
    ar_taken = 1'b0;
    r_taken = 1'b0;
    seeded = 1'b0;
  end

  function automatic int head_of(logic [2:0] id);
    foreach (bursts[i])
      if (bursts[i].id == id)
        return i;
    return -1;
  endfunction

  function automatic logic eligible(int i);
    if (i < 0)
      return 1'b0;
    if (bursts[i].ready > core_cycle)
      return 1'b0;
    if (bursts[i].hold && bursts[i].beat == bursts[i].length && !hold_release)
      return 1'b0;
    if (bursts[i].beat == bursts[i].length && bursts[i].address inside {hold_list})
      return 1'b0;
    return 1'b1;
  endfunction

  // address and data handshakes
  always @(posedge clk) begin
    ar_taken = arvalid === 1'b1 && arready;
    r_taken = rvalid && rready === 1'b1;
    if (reset) begin
      bursts.delete();
      keys_open = '0;
      stray_active = 1'b0;
      current = -1;
      ar_taken = 1'b0;
      r_taken = 1'b0;
    end

    if (ar_taken) begin
      burst_t b;
      fetch_class_t c;
      b.id = arid;
      b.address = araddr;
      b.fetch = araddr;
      b.length = arlen;
      b.beat = 0;
      b.ready = core_cycle + $urandom_range(latency_max, latency_min);
      b.error_beat = -1;
      b.error_resp = 2'b00;
      b.hold = hold_enable && araddr == hold_address;
      c = classify_burst(araddr, arlen);
      if (c.hit && c.kind == FETCH_POINTERS)
        b.fetch = keys_address(regions[c.region], c.partition);
      if (c.hit && c.kind == FETCH_KEYS)
        poison_close(araddr);
      foreach (injections[i])
        if (injections[i].address == araddr) begin
          b.error_beat = injections[i].beat;
          b.error_resp = injections[i].resp;
          injections.delete(i);
          poison_open(b.fetch);
          break;
        end
      keys_open[arid] = c.hit && c.kind == FETCH_KEYS;
      bursts.push_back(b);
      ar_log.push_back(araddr);
      ar_count++;
    end

    if (r_taken) begin
      beat_count++;
      if (stray_active) begin
        stray_active = 1'b0;
        strays_sent++;
        if (bursts.size() != 0)
          strays_in_fills++;
      end else if (current >= 0) begin
        if (bursts[current].hold && bursts[current].beat == bursts[current].length - 1)
          hold_reached = 1'b1;
        if (bursts[current].beat == bursts[current].length) begin
          if (bursts[current].address != bursts[current].fetch || bursts[current].error_beat < 0 ||
              classify_burst(bursts[current].address, 8'(bursts[current].length)).kind != FETCH_KEYS)
            poison_close(bursts[current].fetch);
          bursts.delete(current);
          current = -1;
        end else begin
          bursts[current].beat++;
        end
      end
    end
  end

  // next beat and ready, changed away from the sampling edge
  always @(negedge clk) begin
    int choice;
    int candidates [$];
    logic [7:0] idle;

    candidates.delete();
    if (!seeded) begin
      void'($urandom(seed + 101));
      seeded = 1'b1;
    end
    if (reset) begin
      rvalid = 1'b0;
      arready = 1'b0;
    end else begin
      case (arready_mode)
        0: arready = 1'b1;
        1: arready = 1'b0;
        2: arready = $urandom_range(1, 0);
        default: arready = $urandom_range(9, 0) != 0;
      endcase
      if (stray_active && arid == stray_id)
        arready = 1'b0;
      if (ar_hold_enable && arvalid === 1'b1 && araddr == ar_hold_address)
        arready = 1'b0;

      if (!(rvalid && !r_taken)) begin
        rvalid = 1'b0;
        rlast = 1'b0;
        idle = ~keys_open;
        foreach (bursts[i])
          idle[bursts[i].id] = 1'b0;
        if (arvalid === 1'b1)
          idle[arid] = 1'b0;

        // a directed stray may go to an ID whose AR is held, never on the edge of its handshake
        if (stray_target >= 0) begin
          idle = '0;
          idle[stray_target] = head_of(3'(stray_target)) < 0 &&
                               !(arvalid === 1'b1 && arid == 3'(stray_target) && arready);
        end
        if (strays_sent < stray_requests && idle != 0 && !stray_active) begin
          do
            stray_id = 3'($urandom_range(7, 0));
          while (!idle[stray_id]);
          stray_active = 1'b1;
          rvalid = 1'b1;
          rid = stray_id;
          rdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          rresp = 2'b00;
          rlast = $urandom_range(1, 0);
        end else if ($urandom_range(99, 0) >= rvalid_gap_pct) begin
          if (current >= 0 && eligible(current) && $urandom_range(99, 0) >= interleave_pct) begin
            choice = current;
          end else begin
            for (int id = 0; id < 8; id++)
              if (eligible(head_of(3'(id))))
                candidates.push_back(head_of(3'(id)));
            choice = candidates.size() > 0 ? candidates[$urandom_range(candidates.size() - 1, 0)] : -1;
          end
          if (choice >= 0) begin
            current = choice;
            rvalid = 1'b1;
            rid = bursts[choice].id;
            rdata = read_beat(bursts[choice].address + 40'(32 * bursts[choice].beat));
            rresp = bursts[choice].beat == bursts[choice].error_beat ? bursts[choice].error_resp : 2'b00;
            rlast = bursts[choice].beat == bursts[choice].length;
          end
        end
      end
    end
  end

endmodule
