--- a/tb/README.rst
+++ b/tb/README.rst
@@ -88,6 +88,19 @@
                                 of its kind and a partition below the fence count. A slot
                                 emptied by a core reset reads only partition 0 and index
                                 block 0 at address 0, which are told apart by burst length.
+AR after reset                  From the fourth edge after ``core_rst_n`` falls until the next
+                                apply is started, ``axi_araddr`` is 0 whenever ``axi_arvalid``
+                                is low, because every descriptor is then at base 0
+Fills beside reads              In ``refill``, three lookups of one resident key reach the
+                                filter bank in consecutive cycles while the next partition
+                                fills, and each takes the latency of the key alone, because a
+                                fill waits behind up to four reads. Every resident key then
+                                takes 4 cycles a step plus one overhead.
+Apply gap                       In ``refill``, with no other lookup in flight, a request
+                                accepted before ``req_ready`` falls for an order-only apply
+                                sees the old run set and one accepted after the gap sees the
+                                new one. Some request must be accepted on the last edge before
+                                the gap.
 Fetch order                     The pointer burst follows the key burst of the same block on the
                                 same ID. No ID is reused before the last beat of its fetch,
                                 and one address is never fetched twice at once, except at
@@ -147,7 +160,12 @@
                     to 3 cycles, first and last key of eight resident blocks of each
                     run, fills while other keys keep one filter bank busy, then runs
                     of 21 and 40 fences with 39 keys at a time (more than the
-                    contexts) at and above the last fence and between the last two
+                    contexts) at and above the last fence and between the last two.
+                    Then an 8-fence run in slot 1 fetched partition by partition, with
+                    three lookups of the last resident key beside each fill, the step
+                    latency of every resident key, and eight order-only applies, each
+                    raced by a lookup sent 0 to 7 cycles after the ring edge of the
+                    APPLY write.
 ``axi_errors``      SLVERR on key beat 5 and pointer beat 0 with all eight fetch       R2, R15, S3,
                     entries busy, SLVERR and DECERR on filter beats, a second key      S4
                     joining a fill after its error beat, stray beats on idle IDs
@@ -262,6 +280,14 @@
 * A lookup that depends on a burst with an error may end with or without
   ``res_error``, except where a run names it, because the ports do not show
   whether it joined the failing fill.
+* The AR address after a core reset is a rule of this bench, not of the
+  Interface chapter, which leaves the AR fields free while ``axi_arvalid``
+  is low. Sign-off counts an output in every cycle, so a register that
+  misses its reset and reaches ``axi_araddr`` must be seen.
+* ``fills_beside_reads`` needs consecutive fills to land in slots of one
+  filter bank. The RTL takes the lowest free slot and otherwise the slot
+  after the last one taken, which does this. A design that alternates the
+  banks passes the case without exercising it.
 * Stray beats are sent on IDs with no burst outstanding, first while no
   lookup is in flight and then, in ``axi_errors``, six more between the
   beats of fills on other IDs. Those six once exposed a refill fault (a
--- a/tb/ipe_tb.sv
+++ b/tb/ipe_tb.sv
@@ -225,6 +225,55 @@
       ar_trace.push_back(event_record);
     end
 
+  // every descriptor is at base 0 after a core reset, so the AR address
+  // holds its reset value 0 until the next apply is started
+  int ar_reset_edges = 0;
+  int ar_quiet_configs = -1;
+
+  always @(posedge core_clk)
+    if (core_rst_n === 1'b0) begin
+      ar_reset_edges++;
+      ar_quiet_configs = -1;
+    end else if (ar_reset_edges >= QUIET_EDGE) begin
+      if (ar_quiet_configs < 0)
+        ar_quiet_configs = configs.size();
+      if (configs.size() != ar_quiet_configs) begin
+        ar_reset_edges = 0;
+      end else if (checks_on && axi_arvalid === 1'b0 && axi_araddr !== '0) begin
+        fail($sformatf("axi_araddr %h with axi_arvalid low after the core reset, before any apply", axi_araddr));
+        ar_reset_edges = 0;
+      end
+    end
+
+  // accept and result cycle of each tag
+  longint tag_cycle = 0;
+  longint accepted_at [logic [15:0]];
+  longint returned_at [logic [15:0]];
+
+  always @(posedge core_clk) begin
+    tag_cycle++;
+    if (req_valid && req_ready === 1'b1)
+      accepted_at[req_tag] = tag_cycle;
+    if (res_valid === 1'b1 && res_ready)
+      returned_at[res_tag] = tag_cycle;
+  end
+
+  // ring edge that takes the last byte of an APPLY write to this node
+  event       apply_commit;
+  int         commit_position = 0;
+  logic [7:0] commit_bytes [2];
+
+  always @(posedge ring_clk)
+    if (ring_in_valid === 1'b1) begin
+      if (commit_position < 2)
+        commit_bytes[commit_position] = ring_in_data;
+      else if (commit_position == 3 && commit_bytes[0] == 8'h01 && commit_bytes[1] == {1'b1, REG_APPLY})
+        -> apply_commit;
+      commit_position = (commit_position + 1) % 4;
+    end else begin
+      commit_position = 0;
+    end
+
   // test state
   string  test_name;
   runs_t  current;
@@ -925,6 +974,136 @@
     $display("step trace: %0d keys, latency is 4 cycles a step plus %0d", keys.size(), overhead);
   endtask
 
+  // Three lookups of one resident key reach the filter bank in consecutive
+  // cycles while the next partition fills. A fill waits behind up to four
+  // reads, so each lookup must take the latency of the key alone. Partitions
+  // are fetched in turn, which puts each fill in the slot beside the one read.
+  task automatic fills_beside_reads(output desc_t d);
+    runs_t next;
+    logic [127:0] keys [8];
+    logic [15:0] burst [8][3];
+    logic [39:0] touched [16];
+    result_t unused;
+    int alone [8];
+    int overhead, count, steps, ars;
+    d = build(8, 20, 128, 0, 0);
+    next = with_order(current, 1, '{1, 0, 0, 0, 0, 0, 0, 0});
+    next.desc[1] = d;
+    apply(next, 1);
+    res_ready_mode = 0;
+    for (int p = 0; p < 8; p++)
+      keys[p] = index_key(d, p, $urandom_range(127, 0));
+    void'(send(keys[0]));
+    drain();
+
+    for (int p = 1; p < 8; p++) begin
+      int from, waited;
+      from = ar_log.size();
+      void'(send(keys[p]));
+      waited = 0;
+      while (!(filter_address(d, p) inside {ar_log[from:$]}) && waited < 2000) begin
+        cycles(1);
+        waited++;
+      end
+      if (waited >= 2000)
+        fail($sformatf("no fetch of filter partition %0d", p));
+      for (int i = 0; i < 3; i++)
+        burst[p - 1][i] = send(keys[p - 1]);
+      drain();
+    end
+
+    // every resident key at 4 cycles a step plus one overhead, also where the
+    // last fence step takes the upper candidate
+    ars = ar_count;
+    for (int p = 0; p < 8; p++) begin
+      logic [15:0] tag;
+      tag = send(keys[p]);
+      drain();
+      alone[p] = int'(returned_at[tag] - accepted_at[tag]);
+      unused = lookup(current, keys[p], touched, count, steps);
+      if (p == 0)
+        overhead = alone[p] - 4 * steps;
+      if (alone[p] - 4 * steps != overhead)
+        fail($sformatf("resident key of partition %0d took %0d cycles for %0d steps, overhead %0d against %0d",
+                       p, alone[p], steps, alone[p] - 4 * steps, overhead));
+    end
+    if (ar_count != ars)
+      fail("fetches while every partition was resident");
+
+    for (int p = 0; p < 7; p++)
+      for (int i = 0; i < 3; i++)
+        if (returned_at[burst[p][i]] - accepted_at[burst[p][i]] != alone[p])
+          fail($sformatf("lookup %0d of partition %0d beside a fill took %0d cycles, alone %0d", i, p,
+                         returned_at[burst[p][i]] - accepted_at[burst[p][i]], alone[p]));
+  endtask
+
+  // With nothing else in flight, req_ready falls only for the apply. A lookup
+  // accepted before that gap must see the old runs and one accepted after it
+  // the new runs. Each order-only apply is raced by one lookup sent 0 to 7
+  // core cycles after the ring edge that takes the APPLY write, so that some
+  // lookup is accepted on the last edge before the gap.
+  task automatic lookups_around_apply(desc_t d);
+    runs_t with_run, without_run;
+    logic [127:0] key;
+    int last_edge;
+    with_run = current;
+    without_run = with_order(current, 0, '{0, 0, 0, 0, 0, 0, 0, 0});
+    key = index_key(d, $urandom_range(7, 0), $urandom_range(127, 0));
+    last_edge = 0;
+    for (int trial = 0; trial < 8; trial++) begin
+      logic [15:0] tag;
+      logic gap, early, at_edge;
+      int old_index, seq;
+      old_index = configs.size() - 1;
+      gap = 1'b0;
+      early = 1'b0;
+      at_edge = 1'b0;
+      fork
+        apply(trial % 2 == 0 ? without_run : with_run, -1);
+        begin
+          logic sent, accepted;
+          int edges;
+          sent = 1'b0;
+          accepted = 1'b0;
+          edges = 0;
+          @(apply_commit);
+          while (!accepted && edges < 2000) begin
+            @(posedge core_clk);
+            if (sent && req_valid && req_ready === 1'b1 && req_tag == tag) begin
+              accepted = 1'b1;
+              early = !gap;
+            end else if (req_ready !== 1'b1) begin
+              gap = 1'b1;
+            end
+            if (edges == trial) begin
+              tag = send(key);
+              sent = 1'b1;
+            end
+            edges++;
+          end
+          @(posedge core_clk);
+          at_edge = early && req_ready !== 1'b1;
+        end
+      join
+      drain();
+
+      last_edge += at_edge;
+      seq = -1;
+      foreach (board.requests[i])
+        if (board.requests[i].tag == tag)
+          seq = i;
+      if (seq < 0)
+        fail($sformatf("apply trial %0d: lookup never accepted", trial));
+      else if (early && board.requests[seq].match_high != old_index)
+        fail($sformatf("apply trial %0d: lookup accepted %s the gap saw the new runs", trial,
+                       at_edge ? "on the last edge before" : "before"));
+      else if (!early && board.requests[seq].match_low != old_index + 1)
+        fail($sformatf("apply trial %0d: lookup accepted after the gap saw the old runs", trial));
+    end
+    if (last_edge == 0)
+      fail("no lookup was accepted on the last edge before an apply");
+  endtask
+
   task automatic test_refill();
     desc_t runs [8];
     int order [8];
@@ -1018,6 +1197,13 @@
         drain();
       end
     end
+
+    // fills beside reads, then lookups around the gap of an apply
+    begin
+      desc_t d;
+      fills_beside_reads(d);
+      lookups_around_apply(d);
+    end
   endtask
 
   task automatic test_axi_errors();
