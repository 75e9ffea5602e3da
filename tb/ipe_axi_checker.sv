`timescale 1ns/1ps
module ipe_axi_checker (
  input logic         clk,
  input logic         enable,
  input logic         reset,
  input logic         arvalid,
  input logic         arready,
  input logic [2:0]   arid,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic [2:0]   arsize,
  input logic [1:0]   arburst,
  input logic         rvalid,
  input logic         rready,
  input logic [2:0]   rid,
  input logic [1:0]   rresp,
  input logic         rlast
);
  import ipe_ref_pkg::*;

  // per id: beats owed by the bursts issued, and the key burst waiting for its pointers
  int          owed [8][$];
  logic [39:0] fetch_address [8];
  logic [7:0]  awaiting_pointers;
  logic [7:0]  keys_failed;
  logic        waiting;
  logic [2:0]  waiting_id;
  logic [39:0] waiting_address;
  logic [7:0]  waiting_length;
  logic [2:0]  waiting_size;
  logic [1:0]  waiting_burst;
  int          stray_seen;

  initial begin
    awaiting_pointers = '0;
    keys_failed = '0;
    waiting = 1'b0;
    stray_seen = 0;
  end

  function automatic logic busy(logic [2:0] id);
    return owed[id].size() != 0 || awaiting_pointers[id];
  endfunction

  always @(posedge clk) begin
    if (enable && reset && (arvalid !== 1'b0 || rready !== 1'b0))
      fail($sformatf("axi_arvalid %b axi_rready %b in core reset", arvalid, rready));
    if (reset || !enable) begin
      for (int id = 0; id < 8; id++)
        owed[id].delete();
      awaiting_pointers = '0;
      keys_failed = '0;
      waiting = 1'b0;
    end else begin
      if ($isunknown({arvalid, rready}))
        fail("axi_arvalid or axi_rready unknown");

      // address channel
      if (waiting && !(arvalid && {arid, araddr, arlen, arsize, arburst} ==
                       {waiting_id, waiting_address, waiting_length, waiting_size, waiting_burst}))
        fail($sformatf("AR changed or dropped before axi_arready (id %0d address %h)", waiting_id, waiting_address));
      waiting = arvalid && !arready;
      {waiting_id, waiting_address, waiting_length, waiting_size, waiting_burst} = {arid, araddr, arlen, arsize, arburst};

      if (arvalid && arready) begin
        fetch_class_t c;
        int expected_length;
        c = classify_burst(araddr, arlen);
        if (arsize != 3'b101 || arburst != 2'b01)
          fail($sformatf("AR size %b burst %b", arsize, arburst));
        if (araddr[4:0] != 0 || {28'h0, araddr[11:0]} + 40'(32 * (arlen + 1)) > 40'd4096)
          fail($sformatf("AR %h length %0d crosses 4 KB or is unaligned", araddr, arlen));
        if (!c.hit) begin
          fail($sformatf("AR %h matches no fetch of any run", araddr));
        end else begin
          expected_length = c.kind == FETCH_KEYS ? 63 : c.kind == FETCH_POINTERS ? 15 : 31;
          if (arlen != expected_length)
            fail($sformatf("AR %h length %0d, expected %0d", araddr, arlen, expected_length));
          if (c.kind != FETCH_FENCES && c.partition >= regions[c.region].fence_count)
            fail($sformatf("AR %h reads partition %0d of a run with %0d fences", araddr, c.partition,
                           regions[c.region].fence_count));
          if (c.kind == FETCH_POINTERS) begin
            if (!awaiting_pointers[arid] || fetch_address[arid] != keys_address(regions[c.region], c.partition))
              fail($sformatf("pointer AR %h on id %0d does not follow its key burst", araddr, arid));
            awaiting_pointers[arid] = 1'b0;
          end else begin
            if (owed[arid].size() != 0 || (awaiting_pointers[arid] && !keys_failed[arid]))
              fail($sformatf("AR %h reuses id %0d before the last rlast of its fetch", araddr, arid));
            // emptied slots all search region 0, so its addresses may be fetched for several slots at once
            for (int id = 0; id < 8; id++)
              if (busy(3'(id)) && fetch_address[id] == araddr && id != arid && c.region != 0)
                fail($sformatf("AR %h fetched twice at once (ids %0d and %0d)", araddr, id, arid));
            fetch_address[arid] = araddr;
            awaiting_pointers[arid] = c.kind == FETCH_KEYS;
            keys_failed[arid] = 1'b0;
          end
        end
        owed[arid].push_back(arlen + 1);
      end

      // data channel
      if (rvalid && rready) begin
        if (owed[rid].size() == 0) begin
          stray_seen++;
          if (stray_seen > stray_requests)
            fail($sformatf("beat on id %0d with no burst outstanding", rid));
        end else begin
          if (rresp != 2'b00 && awaiting_pointers[rid])
            keys_failed[rid] = 1'b1;
          owed[rid][0]--;
          if (rlast != (owed[rid][0] == 0))
            fail($sformatf("rlast misplaced on id %0d", rid));
          if (owed[rid][0] == 0)
            void'(owed[rid].pop_front());
        end
      end
    end
  end

endmodule
