diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -254,6 +254,75 @@
 variant in ``tests/cases/reset_x_bad_input.sv``, which leaves
 ``ring_in_valid`` unknown after reset, and must then fail.
 
+Install bit
+-----------
+
+Release 1.1 adds STATUS bit 5, INSTALL_BUSY. The reference model keeps a
+record of every accepted APPLY, with the ring cycle in which its frame passed
+the node and the first STATUS read that showed APPLY_BUSY clear, and checks
+every STATUS value that the bench reads against it. An apply counts as
+installed once ``req_ready`` is high after that read, because the core takes
+no request between its copy of an apply and the install, and its request
+buffer is empty after the install. Each reset empties the record.
+
+=============================== ==============================================================
+Check                           Rule
+=============================== ==============================================================
+Install                         INSTALL_BUSY clear is a failure while an accepted apply is
+                                pending: ``req_ready`` has stayed low since its APPLY write, or,
+                                with no request taken since the write, since the ring cycle
+                                before its acknowledge was read
+FENCE_FAIL first                After an apply whose fence fetch fails, the first read with
+                                INSTALL_BUSY clear shows FENCE_FAIL, unless an earlier read did
+Install latency                 INSTALL_BUSY reads 0 from three ring cycles and one core cycle
+                                after ``req_ready`` showed the install, eleven ring cycles after
+                                a failed fence fetch, and two ring cycles after the acknowledge
+                                was read. No bound is checked for an apply within 80 ns of a
+                                stray beat, whose event toggle may hold the install longer.
+Frame after APPLY               A STATUS read in the frame right after the APPLY write, or one
+                                idle cycle later, shows INSTALL_BUSY set
+Resets                          INSTALL_BUSY reads 0 with CORE_RESET, from 43.3 ns after
+                                ``core_rst_n`` falls, and after a ring reset, until the next
+                                accepted APPLY
+=============================== ==============================================================
+
+The cases run in processes of their own at the end of three runs. The
+reset cases hold each pin low for the minimum of 50 ns.
+
+=================== ==================================================================
+Run                 Install cases
+=================== ==================================================================
+``apply``           Reads right after the APPLY write and one idle cycle later, for an
+                    order-only apply on an idle core and for one with a fence fetch.
+                    Failing fence fetches held at their last beat, released at four
+                    ring phases with a stray beat that holds the event toggles, and
+                    polled by trains of back-to-back STATUS reads, then one failing
+                    fetch alone and one passing. Two applies back to back, the first
+                    failing its held fence fetch, the second written once APPLY_BUSY
+                    reads clear and held in its own fence fetch, with a refused APPLY
+                    between them.
+``core_reset``      A refused APPLY during CORE_RESET. A core reset with an apply
+                    copied and its fence fetch held, and one with a second APPLY not
+                    yet copied. The fall and the rise are placed against both clocks,
+                    so that one train reads STATUS in the second ring cycle of
+                    CORE_RESET and the second ring cycle after it. The lookups after
+                    each reset must fetch nothing.
+``ring_reset``      Ring resets before the copy, in the drain, in the fence fetch, just
+                    before and just after the install, each followed by lookups of
+                    the copied apply's runs. In the drain and fence fetch phases an
+                    APPLY follows the reset while the old install still runs.
+=================== ==================================================================
+
+In the patched copy, ``ipe_reset_x_tb`` also reads STATUS in the first frame
+after the resets, and INSTALL_BUSY must be a known 0. ``make eco-reset-x``
+runs it on ``build/eco/src`` with the base bad input, and with
+``tests/cases/reset_x_install_open.patch``, which leaves the input of the
+install synchronizer open. Both must fail.
+
+``make eco-mutants`` applies each patch in ``tests/cases/eco_mutants`` to a
+copy of ``build/eco/src`` and makes the runs until one fails. A mutant that no
+run can catch needs a proof beside its patch (``NAME.sby``).
+
 Limits
 ------
 
diff -ru a/tb/ipe_ref_pkg.sv b/tb/ipe_ref_pkg.sv
--- a/tb/ipe_ref_pkg.sv
+++ b/tb/ipe_ref_pkg.sv
@@ -489,4 +489,117 @@
     return r;
   endfunction
 
+  // STATUS bit 5, INSTALL_BUSY, against the bench's record of accepted applies. The core takes no
+  // request from its copy of an apply to the install, and its request buffer is empty after the
+  // install. req_ready high after the ring cycle in which an apply's acknowledge was read therefore
+  // shows the apply installed, and req_ready low since then shows it pending.
+  localparam int APPLY_BUSY = 0;
+  localparam int CORE_RESET = 1;
+  localparam int FENCE_FAIL = 3;
+  localparam int INSTALL_BUSY = 5;
+
+  typedef struct {
+    real  accepted;
+    real  acknowledged;
+    logic fence_fail;
+    logic fence_seen;
+  } install_t;
+
+  install_t installs [$];
+  logic     install_fence_fail = 1'b0;
+  int       install_toggles;
+  real      install_reset_at = 0.0;
+  real      install_quiet = -1.0;
+  real      install_due = -1.0;
+  real      ready_rise [$];
+  real      ready_fall [$];
+  real      request_taken = -1.0;
+  real      stray_seen = -1000.0;
+  int       strays_counted;
+
+  // req_ready high on some core edge from from to to, over the last 32 high stretches
+  function automatic logic ready_between(real from, real to);
+    foreach (ready_rise[i])
+      if (ready_rise[i] <= to && (i >= ready_fall.size() || ready_fall[i] > from))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // every core_clk edge
+  function automatic void install_edge(real now, logic ready, logic taken, real ring_period, real core_period);
+    if (ready && ready_rise.size() == ready_fall.size())
+      ready_rise.push_back(now);
+    if (!ready && ready_rise.size() > ready_fall.size())
+      ready_fall.push_back(now);
+    if (ready_fall.size() > 32) begin
+      void'(ready_rise.pop_front());
+      void'(ready_fall.pop_front());
+    end
+    if (taken)
+      request_taken = now;
+    if (strays_sent != strays_counted) begin
+      strays_counted = strays_sent;
+      stray_seen = now;
+    end
+
+    // Bit 5 reads 0 three ring cycles and a core cycle after the install, eleven after a failed fence
+    // fetch, and not before the acknowledge has stood two ring cycles. A stray beat up to 72 core cycles
+    // before the apply may still hold the toggles at its install, and then no bound is checked.
+    if (ready && install_due < 0 && installs.size() != 0 && installs[$].acknowledged >= 0 &&
+        now > installs[$].acknowledged - ring_period && stray_seen < installs[$].accepted - 80.0) begin
+      install_due = now + (installs[$].fence_fail ? 11 : 3) * ring_period + core_period;
+      if (install_due < installs[$].acknowledged + 2 * ring_period)
+        install_due = installs[$].acknowledged + 2 * ring_period;
+    end
+  endfunction
+
+  function automatic void install_accepted(real passed, logic core_alive);
+    if (core_alive && passed > install_reset_at) begin
+      installs.push_back('{passed, -1.0, install_fence_fail, 1'b0});
+      install_toggles++;
+      install_quiet = -1.0;
+      install_due = -1.0;
+    end
+    install_fence_fail = 1'b0;
+  endfunction
+
+  // a reset drops every apply from the record, and bit 5 reads 0 from quiet on
+  function automatic void install_reset(real now, real quiet);
+    installs.delete();
+    install_toggles = 0;
+    install_reset_at = now;
+    install_quiet = quiet;
+    install_due = -1.0;
+  endfunction
+
+  // a STATUS value whose byte 2 passed the node at time passed
+  function automatic void install_status(logic [7:0] status, real passed, real ring_period);
+    if (status[CORE_RESET] && status[INSTALL_BUSY])
+      fail($sformatf("INSTALL_BUSY set with CORE_RESET (status %h)", status));
+    if (install_quiet >= 0 && passed >= install_quiet && status[INSTALL_BUSY])
+      fail($sformatf("INSTALL_BUSY set after a reset with no APPLY accepted since (status %h)", status));
+    if (install_due >= 0 && passed >= install_due && status[INSTALL_BUSY])
+      fail($sformatf("INSTALL_BUSY still set %0.1f ns after the install was due", passed - install_due));
+    foreach (installs[i]) begin
+      if (installs[i].accepted >= passed)
+        continue;
+      if (!status[APPLY_BUSY] && installs[i].acknowledged < 0)
+        installs[i].acknowledged = passed;
+      if (status[FENCE_FAIL])
+        installs[i].fence_seen = 1'b1;
+      if (!status[INSTALL_BUSY]) begin
+        if (!ready_between(installs[i].accepted, passed) ||
+            (installs[i].acknowledged >= 0 && request_taken < installs[i].accepted &&
+             !ready_between(installs[i].acknowledged - ring_period, passed)))
+          fail($sformatf("INSTALL_BUSY clear before the install of the APPLY accepted at %0.1f ns",
+                         installs[i].accepted));
+        if (installs[i].fence_fail && !installs[i].fence_seen)
+          fail("INSTALL_BUSY clear before FENCE_FAIL after a failed fence fetch");
+      end
+    end
+    if (!status[INSTALL_BUSY])
+      while (installs.size() != 0 && installs[0].accepted < passed)
+        void'(installs.pop_front());
+  endfunction
+
 endpackage
diff -ru a/tb/ipe_reset_x_tb.sv b/tb/ipe_reset_x_tb.sv
--- a/tb/ipe_reset_x_tb.sv
+++ b/tb/ipe_reset_x_tb.sv
@@ -67,6 +67,30 @@
       end
     end
 
+  // STATUS read in the first frame after the resets: INSTALL_BUSY (bit 5) must be a known 0
+  logic [7:0] status;
+  logic       status_read;
+
+  task automatic read_status();
+    logic [7:0] frame [4] = '{8'h01, 8'h21, 8'h00, 8'h00};
+    repeat (2)
+      @(posedge ring_clk);
+    for (int i = 0; i < 4; i++) begin
+      @(negedge ring_clk);
+      if (i == 3)
+        status = ring_out_data;
+      ring_in_valid = 1'b1;
+      ring_in_data = frame[i];
+    end
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    status_read = 1'b1;
+    if (status[5] !== 1'b0) begin
+      unknown_count++;
+      $error("STATUS %b after reset, INSTALL_BUSY not 0", status);
+    end
+  endtask
+
   always @(posedge ring_clk)
     if (ring_checked) begin
       ring_samples++;
@@ -80,6 +104,7 @@
     core_checked = 1'b0;
     ring_checked = 1'b0;
     unknown_count = 0;
+    status_read = 1'b0;
     core_samples = 0;
     ring_samples = 0;
     core_rst_n = 1'bx;
@@ -114,13 +139,17 @@
     // the bad-input variant leaves one input unknown after reset
     if (X_INPUT)
       ring_in_valid = 1'bx;
+    else
+      fork
+        read_status();
+      join_none
 
     #200.0;
-    if (unknown_count != 0 || core_samples == 0 || ring_samples == 0) begin
+    if (unknown_count != 0 || core_samples == 0 || ring_samples == 0 || (!X_INPUT && !status_read)) begin
       $display("RESET X FAIL: %0d unknown samples", unknown_count);
       $fatal(1, "control outputs unknown after reset");
     end
-    $display("RESET X PASS: %0d core and %0d ring samples", core_samples, ring_samples);
+    $display("RESET X PASS: %0d core and %0d ring samples, STATUS %b", core_samples, ring_samples, status);
     $finish;
   end
 
diff -ru a/tb/ipe_ring_driver.sv b/tb/ipe_ring_driver.sv
--- a/tb/ipe_ring_driver.sv
+++ b/tb/ipe_ring_driver.sv
@@ -16,6 +16,7 @@
     logic       answered;
     logic [7:0] data;
     logic [7:0] response;
+    real        passed;
   } answer_t;
 
   answer_t answers [$];
@@ -32,6 +33,7 @@
   int      sampled_mode;
   answer_t building;
   int      frames_answered;
+  real     previous_edge;
 
   initial begin
     in_valid = 1'b0;
@@ -48,7 +50,8 @@
     sampled_read = 1'b0;
     sampled_mode = 1;
     frames_answered = 0;
-    building = '{1'b0, 8'h00, 8'h00};
+    building = '{1'b0, 8'h00, 8'h00, 0.0};
+    previous_edge = 0.0;
   end
 
   // forwarding check against the byte seen one edge earlier
@@ -71,6 +74,8 @@
       if (sampled_mode == 0 && mode != 2 && out_valid !== sampled_valid)
         fail($sformatf("ring_out_valid %b, expected %b one cycle after the input", out_valid, sampled_valid));
       if (out_valid === 1'b1 && sampled_valid && sampled_mode != 2) begin
+        if (sampled_position == 2)
+          building.passed = previous_edge;
         if (sampled_position == 2 && sampled_answered && sampled_read) begin
           building.data = out_data;
         end else if (sampled_position == 3 && sampled_answered) begin
@@ -104,6 +109,7 @@
     end else begin
       position = 0;
     end
+    previous_edge = $realtime;
   end
 
   task automatic wait_cycles(int count);
@@ -117,6 +123,8 @@
     logic [6:0] address;
     logic [7:0] data;
     int         length;
+    int         reads;
+    int         gap;
   } frame_t;
 
   frame_t     frames [$];
@@ -125,6 +133,8 @@
   logic [7:0] last_data;
   logic [7:0] last_response;
   logic       last_ok;
+  real        last_edge;
+  answer_t    train [$];
 
   initial begin
     frame_t f;
@@ -148,6 +158,18 @@
         endcase
         @(negedge ring_clk);
       end
+      // STATUS reads that follow the frame after gap idle cycles
+      for (int n = 0; n < f.reads; n++) begin
+        if (n == 0 && f.gap > 0) begin
+          in_valid = 1'b0;
+          repeat (f.gap) @(negedge ring_clk);
+          in_valid = 1'b1;
+        end
+        for (int i = 0; i < 4; i++) begin
+          in_data = i == 0 ? NODE : i == 1 ? 8'h21 : 8'($urandom);
+          @(negedge ring_clk);
+        end
+      end
       in_valid = 1'b0;
       in_data = 8'($urandom);
       last_ok = 1'b0;
@@ -155,11 +177,13 @@
       last_response = 8'hxx;
       for (int i = 0; i < 3 && !last_ok; i++) begin
         @(posedge ring_clk);
-        if (answers.size() != 0) begin
+        if (answers.size() > f.reads) begin
           answer = answers.pop_front();
           last_ok = f.length == 4;
           last_data = answer.data;
           last_response = answer.response;
+          last_edge = answer.passed;
+          train = answers;
           if (answer.answered)
             frames_answered++;
         end
@@ -175,18 +199,39 @@
                         output logic ok);
     int ticket;
     ticket = issued++;
-    frames.push_back('{node, write, address, data, 4});
+    frames.push_back('{node, write, address, data, 4, 0, 0});
     wait (completed > ticket);
     read_data = last_data;
     response = last_response;
     ok = last_ok;
   endtask
 
+  // one frame and then reads of STATUS, the first after gap idle cycles and the rest back to back.
+  // Byte 0 passes the node at the first rising edge after the next falling edge. values and edges
+  // hold the data byte of every frame and the time its byte 2 passed the node, the frame's own first.
+  task automatic access_train(input logic [7:0] node, input logic write, input logic [6:0] address,
+                              input logic [7:0] data, input int reads, input int gap,
+                              output logic [7:0] response, output logic ok, output logic [7:0] values [$],
+                              output real edges [$]);
+    int ticket;
+    ticket = issued++;
+    frames.push_back('{node, write, address, data, 4, reads, gap});
+    wait (completed > ticket);
+    response = last_response;
+    ok = last_ok && train.size() == reads;
+    values = '{last_data};
+    edges = '{last_edge};
+    foreach (train[i]) begin
+      values.push_back(train[i].data);
+      edges.push_back(train[i].passed);
+    end
+  endtask
+
   // A frame cut short by a low cycle: its bytes are only forwarded.
   task automatic partial(input logic [7:0] node, input int length);
     int ticket;
     ticket = issued++;
-    frames.push_back('{node, 1'b0, 7'h21, 8'h00, length});
+    frames.push_back('{node, 1'b0, 7'h21, 8'h00, length, 0, 0});
     wait (completed > ticket);
   endtask
 
diff -ru a/tb/ipe_tb.sv b/tb/ipe_tb.sv
--- a/tb/ipe_tb.sv
+++ b/tb/ipe_tb.sv
@@ -156,8 +156,20 @@
   int       res_ready_mode;
   logic [15:0] next_tag;
 
-  always @(posedge core_clk)
+  always @(posedge core_clk) begin
     req_taken = req_valid && req_ready === 1'b1;
+    install_edge($realtime, req_ready === 1'b1, req_taken, ring_period, core_period);
+  end
+
+  // every STATUS value read is checked against the install record in this one process
+  logic [7:0] status_values [$];
+  real        status_times [$];
+
+  initial
+    forever begin
+      wait (status_values.size() != 0);
+      install_status(status_values.pop_front(), status_times.pop_front(), ring_period);
+    end
 
   logic driver_seeded = 1'b0;
 
@@ -283,6 +295,8 @@
     logic [7:0] value, response;
     logic ok;
     ring.access(8'h01, 1'b1, address, data, value, response, ok);
+    if (ok && response == ACCEPTED && address == REG_APPLY)
+      install_accepted(ring.last_edge, core_rst_n === 1'b1);
     if (!ok || response !== expected)
       fail($sformatf("ring write %h to %h answered %h, expected %h", data, address, response, expected));
     if (ok && response == ACCEPTED && address < REG_APPLY) begin
@@ -297,6 +311,10 @@
     ring.access(8'h01, 1'b0, address, 8'($urandom), value, response, ok);
     if (!ok || response !== ACCEPTED)
       fail($sformatf("ring read of %h answered %h", address, response));
+    else if (address == REG_STATUS) begin
+      status_values.push_back(value);
+      status_times.push_back(ring.last_edge);
+    end
   endtask
 
   // staging writes, skipping registers that already hold the value
@@ -346,7 +364,10 @@
   endtask
 
   // stages and starts an apply. Lookups accepted until the core has taken
-  // it may see either run set; later ones see only the new one.
+  // it may see either run set; later ones see only the new one. With apply_gap
+  // set, a STATUS read follows the APPLY write after that many idle cycles.
+  int apply_gap = -1;
+
   task automatic do_start_apply(runs_t next, int slot, logic fence_error = 1'b0);
     do_stage_runs(next, slot);
     if (slot >= 0) begin
@@ -363,7 +384,16 @@
     end
     configs.push_back(next);
     accept_high = configs.size() - 1;
-    do_ring_write(REG_APPLY, 8'h01);
+    install_fence_fail = fence_error && slot >= 0;
+    if (apply_gap < 0) begin
+      do_ring_write(REG_APPLY, 8'h01);
+    end else begin
+      logic [7:0] values [$];
+      do_status_train(1'b1, REG_APPLY, 1, apply_gap, values);
+      if (!values[1][INSTALL_BUSY])
+        fail($sformatf("INSTALL_BUSY clear in the STATUS read %0d cycles after the APPLY write", apply_gap));
+      apply_gap = -1;
+    end
   endtask
 
   task automatic do_finish_apply();
@@ -520,6 +550,8 @@
 
   task automatic core_reset_pulse(real length = 50.0);
     drive_core_reset(1'b0);
+    // INSTALL_BUSY reads 0 once the reset state has reached the ring, 43.3 ns after the fall at most
+    install_reset($realtime, $realtime + 43.3);
     fork
       begin
         @(posedge core_clk);
@@ -543,6 +575,7 @@
 
   task automatic ring_reset_pulse(real length = 50.0);
     drive_ring_reset(1'b0);
+    install_reset($realtime, $realtime + length);
     #(length);
     drive_ring_reset(1'b1);
     foreach (shadow_known[i])
@@ -594,7 +627,7 @@
   // heavy steps run in one service process, so that each has one copy of
   // its code however often the tests call it.
   typedef enum {RUN_TRAFFIC, RUN_APPLY, RUN_START_APPLY, RUN_FINISH_APPLY, RUN_INSTALL, RUN_RELOAD,
-                RUN_WAIT_STATUS, RUN_RING_WRITE, RUN_RING_READ, RUN_DRAIN} command_kind_t;
+                RUN_WAIT_STATUS, RUN_RING_WRITE, RUN_RING_READ, RUN_DRAIN, RUN_STATUS_TRAIN} command_kind_t;
 
   typedef struct {
     command_kind_t kind;
@@ -649,6 +682,7 @@
         RUN_RING_WRITE: do_ring_write(c.address, c.data, {4'h0, c.number[3:0]});
         RUN_RING_READ: do_ring_read(c.address, value);
         RUN_DRAIN: do_drain(c.number);
+        RUN_STATUS_TRAIN: do_status_train(c.flag, c.address, c.number, c.data, train_values);
       endcase
       command_value = value;
       void'(commands.pop_front());
@@ -748,6 +782,20 @@
     run(c, value);
   endtask
 
+  logic [7:0] train_values [$];
+
+  task automatic status_train(logic write, logic [6:0] address, int reads, int gap, output logic [7:0] values [$]);
+    command_t c;
+    logic [7:0] unused;
+    c = command(RUN_STATUS_TRAIN);
+    c.flag = write;
+    c.address = address;
+    c.number = reads;
+    c.data = 8'(gap);
+    run(c, unused);
+    values = train_values;
+  endtask
+
   // reference model against hand-worked cases
   task automatic model_check();
     desc_t d;
@@ -1279,6 +1327,7 @@
       void'(send(any_key(runs[3])));
     traffic(40, current);
     drain();
+    run_install_case(1);
   endtask
 
   task automatic test_core_reset();
@@ -1333,9 +1382,11 @@
         wait_status(CORE_RESET, 1'b1);
         refused_expected = 1'b1;
         ring_write(REG_APPLY, 8'h01, REFUSED_WRITE);
+        wait_status(REFUSED, 1'b1);
       end
     join
     drain();
+    wait_status(INSTALL_BUSY, 1'b0);
     ring_write(REG_STATUS_CLEAR, 8'h04);
     refused_expected = 1'b0;
     reload(saved);
@@ -1384,6 +1435,7 @@
     traffic(100, current);
     drain();
     check_status_clear();
+    run_install_case(2, saved);
   endtask
 
   // the apply is staged, then the ring reset falls some ring cycles after
@@ -1437,12 +1489,13 @@
       ring.access(8'h01, 1'b0, REG_STATUS, 8'h00, value, response, ok);
       if (!ok || response !== ACCEPTED)
         fail("no answer to a frame in the first cycle after the ring reset");
-      else if (value[APPLY_BUSY] || value[REFUSED] || value[STRAY_BEAT])
+      else if (value[APPLY_BUSY] || value[REFUSED] || value[STRAY_BEAT] || value[INSTALL_BUSY])
         fail($sformatf("status %h after ring reset", value));
       traffic(24, new_runs);
       drain();
     end
     board.check_order();
+    run_install_case(3, new_runs, 2);
   endtask
 
   task automatic test_resets_random();
@@ -2001,6 +2054,271 @@
     test_reset_slots();
   endtask
 
+  // INSTALL_BUSY (STATUS bit 5). Every STATUS value read is checked against the install record of the
+  // reference model, so the cases below mostly arrange the reads.
+
+  // the cases run in processes of their own, like the tests, started from the apply, core_reset and
+  // ring_reset tests
+  int    install_case = 0;
+  runs_t install_runs;
+  int    install_slot;
+
+  task automatic run_install_case(int which, runs_t r = '0, int slot = 0);
+    install_runs = r;
+    install_slot = slot;
+    install_case = which;
+    wait (install_case == 0);
+  endtask
+
+  initial begin
+    wait (install_case == 1);
+    test_install_busy();
+    install_case = 0;
+  end
+
+  initial begin
+    wait (install_case == 2);
+    test_install_core_reset(install_runs);
+    install_case = 0;
+  end
+
+  initial begin
+    wait (install_case == 3);
+    test_install_ring_reset(install_runs, install_slot);
+    install_case = 0;
+  end
+
+  // a frame and a train of STATUS reads
+  task automatic do_status_train(logic write, logic [6:0] address, int reads, int gap, output logic [7:0] values [$]);
+    logic [7:0] response;
+    logic ok;
+    real edges [$];
+    ring.access_train(8'h01, write, address, 8'h01, reads, gap, response, ok, values, edges);
+    if (!ok || response !== ACCEPTED)
+      fail($sformatf("frame to %h and %0d STATUS reads answered %h", address, reads, response));
+    if (ok && response == ACCEPTED && write && address == REG_APPLY)
+      install_accepted(edges[0], core_rst_n === 1'b1);
+    for (int i = write ? 1 : 0; i < values.size(); i++) begin
+      status_values.push_back(values[i]);
+      status_times.push_back(edges[i]);
+    end
+  endtask
+
+  // the last beat of the fence fetch of d waits until hold_release
+  task automatic hold_fences(desc_t d);
+    hold_address = d.fence_base;
+    hold_enable = 1'b1;
+    hold_release = 1'b0;
+    hold_reached = 1'b0;
+  endtask
+
+  // single applies, applies back to back and a refused APPLY
+  task automatic test_install_busy();
+    runs_t next;
+    desc_t d;
+    int slot;
+    logic [7:0] values [$];
+    next = current;
+    slot = current.order[0];
+    d = current.desc[slot];
+
+    // reads in the frame after the APPLY write and one cycle later, for an order-only apply on an idle
+    // core, installed within two ring cycles of the copy, and for one with a fence fetch
+    for (int trial = 0; trial < 4; trial++) begin
+      wait_status(INSTALL_BUSY, 1'b0);
+      apply_gap = trial / 2;
+      apply(next, trial % 2 == 1 ? slot : -1);
+    end
+
+    // fence fetches that fail with a stray beat holding the event toggles at the install, released at
+    // four ring phases, then one that fails alone and one that passes
+    for (int trial = 0; trial < 6; trial++) begin
+      logic stray;
+      stray = trial < 4;
+      wait_status(INSTALL_BUSY, 1'b0);
+      hold_fences(d);
+      start_apply(next, slot, trial < 5);
+      wait (hold_reached);
+      @(posedge ring_clk);
+      fork
+        begin
+          cycles(36);
+          if (stray) begin
+            strays_expected = 1'b1;
+            stray_requests++;
+            cycles(4);
+          end
+          hold_release = 1'b1;
+        end
+        begin
+          repeat (trial % 4)
+            @(posedge ring_clk);
+          status_train(1'b0, REG_STATUS, 8, 0, values);
+        end
+      join
+      foreach (values[i])
+        if (trial == 5 && values[i][FENCE_FAIL])
+          fail("FENCE_FAIL set by a fence fetch without error");
+      finish_apply();
+      wait (strays_sent >= stray_requests);
+      ring_write(REG_STATUS_CLEAR, 8'h18);
+      strays_expected = 1'b0;
+      fence_fail_expected = 1'b0;
+    end
+
+    // back to back: the first fence fetch fails and is held, the second APPLY is written once
+    // APPLY_BUSY reads clear, a third is refused, and the second's own fence fetch is held as well
+    wait_status(INSTALL_BUSY, 1'b0);
+    hold_fences(d);
+    start_apply(next, slot, 1'b1);
+    wait (hold_reached);
+    wait_status(APPLY_BUSY, 1'b0);
+    start_apply(next, slot);
+    refused_expected = 1'b1;
+    ring_write(REG_APPLY, 8'h01, REFUSED_WRITE);
+    hold_release = 1'b1;
+    while (beats_left(d.fence_base) != 0)
+      cycles(1);
+    hold_fences(d);
+    wait (hold_reached);
+    status_train(1'b0, REG_STATUS, 3, 0, values);
+    hold_release = 1'b1;
+    finish_apply();
+    wait_status(INSTALL_BUSY, 1'b0);
+    hold_enable = 1'b0;
+    ring_write(REG_STATUS_CLEAR, 8'h0C);
+    refused_expected = 1'b0;
+    fence_fail_expected = 1'b0;
+  endtask
+
+  // Core resets of 50 ns with an apply copied and its fence fetch held, then also with a second APPLY
+  // not yet copied. The fall is placed against both clocks so that one train reads STATUS in the second
+  // ring cycle of CORE_RESET, where the toggles clear, and in the second ring cycle after the core's
+  // reset state has reached the ring again.
+  task automatic test_install_core_reset(runs_t saved);
+    int slot;
+    slot = saved.order[0];
+    for (int pending = 0; pending < 2; pending++) begin
+      logic [7:0] values [$];
+      real c0, period, r0, ring_edge, offset, fall, first, ring_first;
+      int ars;
+      if (install_toggles % 2 == 1)
+        apply(current, -1);
+      wait_status(INSTALL_BUSY, 1'b0);
+      hold_fences(saved.desc[slot]);
+      for (int n = 0; n <= pending; n++) begin
+        if (n == 1)
+          wait_status(APPLY_BUSY, 1'b0);
+        start_apply(saved, slot);
+        wait (hold_reached);
+      end
+
+      // the pin rises one and a half core periods before the core edge that precedes ring_edge
+      @(posedge core_clk);
+      c0 = $realtime;
+      @(posedge core_clk);
+      period = $realtime - c0;
+      c0 = $realtime;
+      @(posedge ring_clk);
+      r0 = $realtime;
+      for (int k = 7; k < 100; k++) begin
+        ring_edge = r0 + k * ring_period;
+        offset = ring_edge - c0 - period * $floor((ring_edge - c0) / period);
+        fall = ring_edge - offset - 1.5 * period - 50.0;
+        first = c0 + period * $ceil((fall - c0) / period) + 2 * period;
+        ring_first = r0 + ring_period * $ceil((first - r0) / ring_period);
+        if (offset > 0.05 && offset < period - 0.05 && ring_first - first > 0.05 &&
+            ring_first > ring_edge - 4.5 * ring_period && ring_first < ring_edge - 3.5 * ring_period)
+          break;
+      end
+      fork
+        begin
+          #(fall - $realtime);
+          core_reset_pulse();
+        end
+        begin
+          #(ring_edge - 5 * ring_period + 0.1 - $realtime);
+          status_train(1'b0, REG_STATUS, 3, 0, values);
+        end
+      join
+      if (!values[0][CORE_RESET] || values[1][CORE_RESET])
+        fail($sformatf("STATUS %h and %h around the core reset, expected CORE_RESET set, then clear", values[0],
+                       values[1]));
+      hold_enable = 1'b0;
+
+      // the abandoned apply is not installed: the order list stays empty
+      wait_status(CORE_RESET, 1'b0);
+      ars = ar_count;
+      for (int i = 0; i < 8; i++)
+        void'(send(any_key(saved.desc[slot])));
+      drain();
+      if (ar_count != ars)
+        fail($sformatf("%0d ARs after a core reset that abandoned an apply", ar_count - ars));
+      reload(saved);
+    end
+  endtask
+
+  // A ring reset in each phase of an install: before the copy (phase 0), in the drain (1), in the fence
+  // fetch (2), just before the install (3) and just after it (4). The copied apply completes, INSTALL_BUSY
+  // reads 0 after the reset, and in phases 1 and 2 an APPLY written while the old install still runs
+  // must keep it set until its own install.
+  task automatic test_install_ring_reset(runs_t target, int slot);
+    logic [7:0] value;
+    for (int phase = 0; phase < 5; phase++) begin
+      int index;
+      wait_status(INSTALL_BUSY, 1'b0);
+      if (install_toggles % 2 == 0)
+        apply(current, -1);
+      if (phase == 1) begin
+        res_ready_mode = 1;
+        traffic(8, current);
+        cycles(40);
+      end
+      hold_fences(target.desc[slot]);
+      start_apply(target, phase == 1 ? -1 : slot);
+      index = accept_high;
+      wait_status(APPLY_BUSY, 1'b0);
+      if (phase != 1)
+        wait (hold_reached);
+      if (phase == 0)
+        start_apply(with_order(target, 0, '{default: 0}), -1);
+      if (phase == 4) begin
+        hold_release = 1'b1;
+        while (beats_left(target.desc[slot].fence_base) != 0)
+          cycles(1);
+        cycles(3);
+      end
+
+      fork
+        ring_reset_recover();
+        if (phase == 3)
+          #20 hold_release = 1'b1;
+      join
+      read_status(value);
+      if (phase == 1 || phase == 2) begin
+        start_apply(target, -1);
+        index = accept_high;
+        read_status(value);
+        res_ready_mode = 0;
+        hold_release = 1'b1;
+        wait_status(INSTALL_BUSY, 1'b0);
+      end
+
+      // the install of the copied apply shows when req_ready returns
+      hold_release = 1'b1;
+      while (req_ready !== 1'b1)
+        cycles(1);
+      read_status(value);
+      hold_enable = 1'b0;
+      accept_low = index;
+      accept_high = index;
+      current_index = index;
+      current = configs[index];
+      traffic(8, current);
+      drain();
+    end
+  endtask
+
   // each test runs in a process of its own, which keeps every compiled
   // process small.
   string tests [12] = '{"workload", "refill", "axi_errors", "backpressure", "apply", "core_reset", "ring_reset",
