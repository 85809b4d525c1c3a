--- a/tb/vred_tb.sv
+++ b/tb/vred_tb.sv
@@ -16,7 +16,8 @@
   localparam logic [11:0] ADDR_BEATS = 12'h010;
   localparam logic [11:0] ADDR_RESULTS = 12'h014;
   localparam logic [11:0] ADDR_PARKS = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h5652_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5652_0101;
+  localparam logic [31:0] CTRL_RESET = 32'h0;
 
   // rising edges after a reset port falls on which its handshake ports may still complete a transfer, and
   // after it rises before they may be 1 again; the simulation has no metastability, so the first edge after
@@ -28,6 +29,11 @@
   // time allowed for the core to follow CTRL, after a write and after a core reset
   localparam real CTRL_BOUND_NS = 50.0;
   localparam real CONFIG_BOUND_NS = 50.0;
+
+  // the core's copy takes the reset value of ENABLE 13 pclk cycles after rst_apb_n rises at the latest, and
+  // the fresh copy after a core reset opens the ports 30 ns after rst_core_n rises at the latest
+  localparam real APB_RESET_BOUND_NS = 65.0;
+  localparam real FRESH_BOUND_NS = 30.0;
   localparam int APB_WAIT_LIMIT = 64;
 
   // clocks
@@ -317,6 +323,7 @@
   longint      beats_total = 0;
   longint      results_total = 0;
   longint      op_transfers = 0;
+  longint      seed_transfers = 0;
   longint      last_progress = 0;
   int          quick_reuses = 0;
   int          op_offer_job = -1;
@@ -603,6 +610,7 @@
 
   task automatic take_seed();
     last_progress = cycle;
+    seed_transfers++;
     if (seed_offer_inject) begin
       seed_offer_inject = 0;
       inject_seed = 0;
@@ -1092,7 +1100,9 @@
 
   task automatic expect_no_transfer(input int span, input string what);
     longint taken_before;
+    longint seeds_before;
     taken_before = op_transfers;
+    seeds_before = seed_transfers;
     repeat (span) begin
       @(posedge clk_core);
       #0.01;
@@ -1101,11 +1111,92 @@
         return;
       end
     end
-    if (op_transfers != taken_before) begin
-      fail($sformatf("%s: %0d beats taken", what, op_transfers - taken_before));
+    if (op_transfers != taken_before || seed_transfers != seeds_before) begin
+      fail($sformatf("%s: %0d beats and %0d seeds taken", what, op_transfers - taken_before,
+                     seed_transfers - seeds_before));
+    end
+  endtask
+
+  // ENABLE leaves every APB reset at 0, so software opens the ports again with this write
+  task automatic enable_ports(input string what);
+    apb_set(ADDR_CTRL, 32'h1, what);
+    expect_ready(1, CTRL_BOUND_NS + period_ns, what);
+  endtask
+
+  // Both ports closed on every clk_core edge from bound_ns after a reset's rise on, for span cycles, with
+  // nothing taken. Before the bound they may still be open.
+  task automatic expect_closed(input realtime rise, input real bound_ns, input int span, input string what);
+    realtime last_open;
+    longint beats_before;
+    longint seeds_before;
+    int closed;
+    last_open = -1.0;
+    closed = 0;
+    while (closed < span) begin
+      @(posedge clk_core);
+      #0.01;
+      if ($realtime - rise <= bound_ns) begin
+        if (op_ready === 1'b1 || seed_ready === 1'b1) begin
+          last_open = $realtime;
+        end
+      end else begin
+        if (closed == 0) begin
+          beats_before = op_transfers;
+          seeds_before = seed_transfers;
+        end
+        closed++;
+        if (op_ready !== 1'b0 || seed_ready !== 1'b0) begin
+          fail($sformatf("%s: op_ready %b seed_ready %b %0.2f ns after the reset ends, with ENABLE not written",
+                         what, op_ready, seed_ready, $realtime - rise));
+          return;
+        end
+      end
+    end
+    if (op_transfers != beats_before || seed_transfers != seeds_before) begin
+      fail($sformatf("%s: %0d beats and %0d seeds taken with ENABLE not written", what,
+                     op_transfers - beats_before, seed_transfers - seeds_before));
+    end
+    if (last_open < 0) begin
+      $display("%s: ports closed from the end of the reset for %0d cycles", what, span);
+    end else begin
+      $display("%s: ports last open %0.2f ns after the end of the reset, then closed for %0d cycles", what,
+               last_open - rise, span);
+    end
+  endtask
+
+  // the beat and the seed on offer in the first clk_core cycle after a reset ends
+  int first_beat_job = -1;
+  int first_beat = 0;
+  int first_seed_job = -1;
+
+  task automatic note_first_offers(input string what);
+    @(posedge clk_core);
+    #0.01;
+    first_beat_job = op_offer_job;
+    first_beat = op_offer_beat;
+    first_seed_job = seed_offer_job;
+    if (op_valid !== 1'b1 || seed_valid !== 1'b1 || first_beat_job < 0 || first_seed_job < 0) begin
+      fail($sformatf("%s: bench did not offer a beat and a seed in the first cycle after the reset", what));
     end
   endtask
 
+  task automatic expect_first_taken(input int limit, input string what);
+    int waited;
+    waited = 0;
+    while ((first_beat_job >= 0 && job_next[first_beat_job] <= first_beat)
+           || (first_seed_job >= 0 && !job_seeded[first_seed_job])) begin
+      @(negedge clk_core);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("%s: beat %0d of job %0d taken %b, seed of job %0d taken %b, after %0d cycles",
+                       what, first_beat, first_beat_job, job_next[first_beat_job] > first_beat, first_seed_job,
+                       job_seeded[first_seed_job], limit));
+        return;
+      end
+    end
+    $display("%s: beat and seed offered in the first cycle after the reset taken", what);
+  endtask
+
   // resets
   task automatic core_reset_assert();
     @(posedge clk_core);
@@ -1145,7 +1236,11 @@
     repeat (5) @(posedge pclk);
     apb_reset_release();
     core_reset_release();
-    expect_ready(1, CONFIG_BOUND_NS, "after start-up");
+
+    // ENABLE comes out of both resets at 0, and the core's copy with it
+    apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL after start-up");
+    expect_no_transfer(60, "ports after start-up, before ENABLE");
+    enable_ports("ENABLE after start-up");
     $asserton(0, dut);
     settle();
   endtask
@@ -1803,6 +1898,7 @@
     logic slverr;
     bit abandoned;
     longint taken_before;
+    realtime rise;
 
     // APB reset in mid-traffic, across an access in progress
     core_traffic(300, 48);
@@ -1822,11 +1918,12 @@
     apb_reset_release();
     apb_expect(ADDR_ID, ID_VALUE, "ID in the first pclk cycle after the APB reset");
     $display("ID read in the first pclk cycle after the APB reset: %0d wait states", apb_last_waits);
-    apb_expect(ADDR_CTRL, 32'h1, "CTRL after the APB reset");
+    apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL after the APB reset");
     apb_value(ADDR_BEATS, data, "BEATS after the APB reset");
     if (data < 32'(taken_before)) begin
       fail($sformatf("BEATS %0d after the APB reset, %0d beats taken before it", data, taken_before));
     end
+    enable_ports("ENABLE after the APB reset");
     cycles(200);
     if (op_transfers - taken_before < 100) begin
       fail($sformatf("only %0d beats taken around the APB reset", op_transfers - taken_before));
@@ -1834,18 +1931,225 @@
     wait_all(5000);
     expect_counters("after the APB reset");
 
-    // the core keeps its copy of CTRL through an APB reset
-    apb_set(ADDR_CTRL, 32'h0, "CTRL disable");
-    expect_ready(0, CTRL_BOUND_NS, "CTRL disable");
+    // the core's copy follows the reset value of CTRL after an APB reset
     apb_reset_assert();
     repeat (3) @(posedge pclk);
     apb_reset_release();
-    apb_expect(ADDR_CTRL, 32'h1, "CTRL reset value");
+    rise = $realtime;
     core_traffic(6, 6);
-    expect_no_transfer(300, "core copy of CTRL after the APB reset");
-    apb_set(ADDR_CTRL, 32'h1, "CTRL enable");
-    expect_ready(1, CTRL_BOUND_NS, "CTRL enable");
+    fork
+      apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL reset value");
+      expect_closed(rise, APB_RESET_BOUND_NS + period_ns, 300, "core copy of CTRL after the APB reset");
+    join
+    enable_ports("CTRL enable");
+    wait_all(5000);
+  endtask
+
+  // Resets in mid-traffic with a beat, a seed and APB reads in the first cycle after each. The ports stay
+  // closed until ENABLE is written, except after a core reset alone, which takes a fresh copy of CTRL.
+  int enable_span = 200;
+
+  task automatic reopen(input string what);
+    enable_ports(what);
+    expect_first_taken(200, what);
+    wait_all(5000);
+    expect_counters(what);
+  endtask
+
+  task automatic run_reset_enable();
+    realtime rise;
+
+    default_first_delay = -1;
+    res_policy = RES_ALWAYS;
+
+    // core reset alone with ENABLE set on the APB side: the fresh copy opens the ports
+    core_traffic(200, 40);
+    cycles(400);
+    core_reset_assert();
+    cycles(6);
+    core_reset_release();
+    rise = $realtime;
+    fork
+      note_first_offers("core reset alone, ENABLE 1");
+      begin
+        apb_expect(ADDR_ID, ID_VALUE, "ID after a core reset alone");
+        apb_expect(ADDR_CTRL, 32'h1, "CTRL after a core reset alone");
+      end
+      expect_ready(1, FRESH_BOUND_NS, "fresh copy after a core reset alone, ENABLE 1");
+    join
+    expect_first_taken(200, "core reset alone, ENABLE 1");
+    wait_all(5000);
+    expect_counters("after a core reset alone, ENABLE 1");
+
+    // APB reset alone: the copy of the reset value closes the ports
+    core_traffic(200, 40);
+    cycles(400);
+    settle();
+    busy_target = 0;
+    apb_reset_assert();
+    repeat (3) @(posedge pclk);
+    apb_reset_release();
+    rise = $realtime;
+    busy_target = 40;
+    fork
+      note_first_offers("APB reset alone");
+      begin
+        apb_expect(ADDR_ID, ID_VALUE, "ID after an APB reset alone");
+        apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL after an APB reset alone");
+      end
+      expect_closed(rise, APB_RESET_BOUND_NS + period_ns, enable_span, "APB reset alone");
+    join
+
+    // core reset alone while the APB side holds the reset value: the fresh copy keeps them closed
+    core_reset_assert();
+    cycles(6);
+    core_reset_release();
+    rise = $realtime;
+    fork
+      note_first_offers("core reset alone, ENABLE 0");
+      begin
+        apb_expect(ADDR_ID, ID_VALUE, "ID after a core reset alone, ENABLE 0");
+        apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL after a core reset alone, ENABLE 0");
+      end
+      expect_closed(rise, 0.0, enable_span, "core reset alone, ENABLE 0");
+    join
+    reopen("after a core reset alone, ENABLE 0");
+
+    // APB reset alone again, this time opened straight after it
+    core_traffic(200, 40);
+    cycles(400);
+    settle();
+    busy_target = 0;
+    apb_reset_assert();
+    repeat (3) @(posedge pclk);
+    apb_reset_release();
+    rise = $realtime;
+    busy_target = 40;
+    fork
+      note_first_offers("APB reset alone, reopened");
+      expect_closed(rise, APB_RESET_BOUND_NS + period_ns, enable_span, "APB reset alone, reopened");
+    join
+    reopen("after an APB reset alone");
+
+    // both resets
+    core_traffic(200, 40);
+    cycles(400);
+    core_reset_assert();
+    apb_reset_assert();
+    repeat (5) @(posedge pclk);
+    apb_reset_release();
+    core_reset_release();
+    rise = $realtime;
+    fork
+      note_first_offers("both resets");
+      begin
+        apb_expect(ADDR_ID, ID_VALUE, "ID after both resets");
+        apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL after both resets");
+      end
+      expect_closed(rise, 0.0, enable_span, "both resets");
+    join
+    reopen("after both resets");
+  endtask
+
+  // An APB reset alone in mid-traffic closes the ports within the bound. The reductions whose seed and beats
+  // were all taken still finish, the others wait for ENABLE.
+  int apb_close_hold = 8;
+
+  task automatic run_apb_close();
+    realtime rise;
+    int whole [$];
+    int partial;
+    int waited;
+    int finished;
+    longint results_before;
+
+    default_first_delay = 1;
+    res_policy = RES_ALWAYS;
+    core_traffic(400, 48);
+    cycles(500);
+    apb_reset_assert();
+    repeat (apb_close_hold) @(posedge pclk);
+    apb_reset_release();
+    rise = $realtime;
+    fork
+      apb_expect(ADDR_CTRL, CTRL_RESET, "apb_close, CTRL after the APB reset");
+      expect_closed(rise, APB_RESET_BOUND_NS + period_ns, 20, "apb_close");
+    join
+
+    partial = 0;
+    for (int t = 0; t < TAGS; t++) begin
+      if (tag_job[t] >= 0 && !job_result[tag_job[t]]) begin
+        if (job_seeded[tag_job[t]] && job_next[tag_job[t]] == job_beats[tag_job[t]]) begin
+          whole.push_back(tag_job[t]);
+        end else begin
+          partial++;
+        end
+      end
+    end
+    results_before = results_total;
+    waited = 0;
+    finished = 0;
+    while (finished < whole.size()) begin
+      @(posedge clk_core);
+      #0.01;
+      if (op_ready !== 1'b0 || seed_ready !== 1'b0) begin
+        fail($sformatf("apb_close: op_ready %b seed_ready %b while the reductions drain", op_ready, seed_ready));
+        break;
+      end
+      finished = 0;
+      foreach (whole[k]) begin
+        finished += job_state[whole[k]] == DONE;
+      end
+      waited++;
+      if (waited > 2000) begin
+        fail($sformatf("apb_close: %0d of %0d whole reductions finished with the ports closed", finished,
+                       whole.size()));
+        break;
+      end
+    end
+    $display("apb_close: %0d whole reductions finished in %0d cycles with the ports closed, %0d results, %0d waiting",
+             finished, waited, results_total - results_before, partial);
+    if (whole.size() == 0 || partial == 0) begin
+      fail($sformatf("apb_close: %0d whole and %0d waiting reductions when the ports closed", whole.size(), partial));
+    end
+
+    enable_ports("apb_close, ENABLE");
+    wait_all(5000);
+    expect_counters("after apb_close");
+  endtask
+
+  // the 1.1 version in ID, and CTRL through each reset
+  task automatic run_version();
+    logic slverr;
+
+    settle();
     wait_all(5000);
+    apb_expect(ADDR_ID, ID_VALUE, "version, ID");
+    apb_expect(12'h002, ID_VALUE, "version, ID with low address bits set");
+    apb_write(ADDR_ID, 32'h5652_0100, slverr);
+    apb_expect(ADDR_ID, ID_VALUE, "version, ID after a write");
+
+    apb_reset_assert();
+    repeat (3) @(posedge pclk);
+    apb_reset_release();
+    apb_expect(ADDR_CTRL, CTRL_RESET, "version, CTRL after an APB reset alone");
+    apb_expect(ADDR_ID, ID_VALUE, "version, ID after an APB reset alone");
+
+    core_reset_assert();
+    cycles(6);
+    core_reset_release();
+    apb_expect(ADDR_CTRL, CTRL_RESET, "version, CTRL after a core reset alone on the reset value");
+    apb_set(ADDR_CTRL, 32'h1, "version, CTRL enable");
+    apb_expect(ADDR_CTRL, 32'h1, "version, CTRL read back");
+
+    core_reset_assert();
+    apb_reset_assert();
+    repeat (5) @(posedge pclk);
+    apb_reset_release();
+    core_reset_release();
+    apb_expect(ADDR_CTRL, CTRL_RESET, "version, CTRL after both resets");
+    apb_expect(ADDR_ID, ID_VALUE, "version, ID after both resets");
+    enable_ports("version, ENABLE after both resets");
   endtask
 
   task automatic run_apb();
@@ -1857,7 +2161,7 @@
 
     apb_expect(ADDR_ID, ID_VALUE, "ID");
     apb_expect(12'h003, ID_VALUE, "ID, low address bits set");
-    apb_expect(ADDR_CTRL, 32'h1, "CTRL reset value");
+    apb_expect(ADDR_CTRL, 32'h1, "CTRL as start-up wrote it");
     apb_expect(ADDR_ERR, 32'h0, "ERR reset value");
     apb_expect(ADDR_ERR_TAG, 32'h0, "ERR_TAG reset value");
     apb_expect(ADDR_BEATS, 32'h0, "BEATS reset value");
@@ -2500,8 +2804,9 @@
       repeat (apb_reset_hold) @(posedge pclk);
       apb_reset_release();
       apb_expect(ADDR_ID, ID_VALUE, "ID in the first pclk cycle after the APB reset");
-      apb_expect(ADDR_CTRL, 32'h1, "CTRL after the APB reset");
+      apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL after the APB reset");
       apb_value(ADDR_BEATS, data, "BEATS after the APB reset");
+      enable_ports("reset_edge, ENABLE after the APB reset");
     end
     apb_hold_in_reset = 0;
     wait_all(5000);
@@ -2640,10 +2945,11 @@
     repeat (4) @(posedge pclk);
     apb_reset_release();
     core_reset_release();
-    expect_ready(1, CONFIG_BOUND_NS, "after the resets in capture mode");
     apb_expect(ADDR_ID, ID_VALUE, "ID after the resets in capture mode");
-    apb_expect(ADDR_CTRL, 32'h1, "CTRL after the resets in capture mode");
+    apb_expect(ADDR_CTRL, CTRL_RESET, "CTRL after the resets in capture mode");
     apb_expect(ADDR_BEATS, 32'h0, "BEATS after the resets in capture mode");
+    expect_no_transfer(60, "ports after the resets in capture mode, before ENABLE");
+    enable_ports("ENABLE after the resets in capture mode");
     core_traffic(20, 12);
     wait_all(5000);
     cycles(50);
@@ -2822,6 +3128,9 @@
         "seed":         run_seed();
         "reset_core":   run_reset_core();
         "reset_apb":    run_reset_apb();
+        "reset_enable": run_reset_enable();
+        "apb_close":    run_apb_close();
+        "version":      run_version();
         "apb":          run_apb();
         "misuse":       run_misuse();
         "starve":       run_starve();
--- a/tb/vred_tb_monitor.sv
+++ b/tb/vred_tb_monitor.sv
@@ -230,6 +230,12 @@
   // the core holds a written CTRL 10 pclk cycles after the write completes, and the ports follow a cycle later
   localparam int CTRL_SETTLE_PCLKS = 11;
 
+  // An APB reset sets ENABLE to 0, and the core's copy follows up to 13 pclk cycles after rst_apb_n rises. The
+  // count therefore waits 15 cycles from the last edge that sees the reset, one more for the ports and one for
+  // the edge that sees the rise. The ports then stay closed until ENABLE is written, and that time is not
+  // counted either, since the count starts only once a ready output has risen again.
+  localparam int APB_RESET_SETTLE_PCLKS = 15;
+
   int      ctrl_settle = CTRL_SETTLE_PCLKS;
   bit      enable_seen = 0;
   bit      results_flowing = 0;
@@ -240,7 +246,9 @@
   bit      seed_low_reported = 0;
 
   always @(posedge pclk) begin
-    if (!rst_apb_n || (apb_psel && apb_pwrite)) begin
+    if (!rst_apb_n) begin
+      ctrl_settle <= APB_RESET_SETTLE_PCLKS;
+    end else if (apb_psel && apb_pwrite) begin
       ctrl_settle <= CTRL_SETTLE_PCLKS;
     end else if (ctrl_settle > 0) begin
       ctrl_settle <= ctrl_settle - 1;
