diff -ruN a/rtl/nfu.sv b/rtl/nfu.sv
--- a/rtl/nfu.sv
+++ b/rtl/nfu.sv
@@ -305,7 +305,6 @@
   // Forward the pass-through bus
   pass_through u_pass_through (
     .clk(clk),
-    .rst(rst),
     .scan_en(scan_en),
     .in_data(pt_in_data),
     .in_valid(pt_in_valid),
diff -ruN a/rtl/pass_through.sv b/rtl/pass_through.sv
--- a/rtl/pass_through.sv
+++ b/rtl/pass_through.sv
@@ -2,7 +2,6 @@
 
 module pass_through (
   input  logic         clk,
-  input  logic         rst,
   input  logic         scan_en,
   input  logic [287:0] in_data,
   input  logic         in_valid,
@@ -14,25 +13,15 @@
   localparam int GROUP_WIDTH = 64;
   localparam int GROUPS = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
 
-  logic rst_q;
   logic [GROUPS-1:0] stage1_valid_q;
   logic stage2_valid_q;
 
-  // Register the reset once more
-  always_ff @(posedge clk) begin
-    rst_q <= rst;
-  end
-
   // Replicate the stage 1 valid, one copy per stage 2 gate
-  // Drop the word as soon as reset arrives, so that stage 2 never loads a word that reset discards and the output keeps the last valid word.
+  // The valid stages have no reset, because the bus crosses the block whatever rst_n does. They are
+  // known two cycles after in_valid is.
   always_ff @(posedge clk) begin
-    if (rst_q) begin
-      stage1_valid_q <= '0;
-      stage2_valid_q <= 1'b0;
-    end else begin
-      stage1_valid_q <= {GROUPS{in_valid && !rst}};
-      stage2_valid_q <= stage1_valid_q[0];
-    end
+    stage1_valid_q <= {GROUPS{in_valid}};
+    stage2_valid_q <= stage1_valid_q[0];
   end
 
   // Gate each data group on its valid
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,9 +22,10 @@
 evaluations per ``clk`` cycle. ``+seed=N`` changes the random gaps,
 back-pressure and pass-through traffic.
 
-Some checks are on in every run: the AXI hold rule on ``m_axis``, the stream
-ports low from the fourth ``clk`` edge after ``rst_n`` falls until the fourth
-edge after it rises, ``cfg_ack`` and ``cfg_irq`` low from the fourth ``cfg_clk``
+Some checks are on in every run: the AXI hold rule on ``m_axis``,
+``s_axis_tready``, ``rnd_ready`` and ``m_axis_tvalid`` low from the fourth
+``clk`` edge after ``rst_n`` falls until the fourth edge after it rises,
+``cfg_ack`` and ``cfg_irq`` low from the fourth ``cfg_clk``
 edge of ``cfg_rst_n``, no acknowledge without an open access, no random beat
 taken outside pass 1, no input beat taken while pass 1 holds the stream, and
 no unknown bits on the outputs that matter once the reset has acted.
@@ -150,6 +151,48 @@
    ``AIM_READY_CYCLES`` again. They were found once with a copy of the bench
    that watched the write strobe and ``pass1_start`` in the register block.
 
+``+test=passthrough``
+   Resets the compute domain six times while pass-through words are offered,
+   and checks that every word leaves two cycles later. The words come either
+   in every cycle or in bursts of 1 to 24 words with gaps of 1 to 6 cycles, and
+   the data changes in every cycle, valid or not.
+
+   .. list-table::
+      :header-rows: 1
+      :widths: 55 20 25
+
+      * - ``rst_n`` applied
+        - Length (cycles)
+        - Traffic
+      * - While idle
+        - 32
+        - Every cycle
+      * - Pass 1 of ``p1_k20``, between random beats 300 and 500
+        - 32
+        - Bursts
+      * - Pass 1 of ``p1_k20``, while row 0 is sent
+        - 33
+        - Every cycle
+      * - Pass 2 of ``p2_k20``, while row 1 is sent
+        - 40
+        - Bursts
+      * - Pass 2 of ``p2_k30``, while row 0 is sent
+        - 300
+        - Every cycle
+      * - While idle
+        - 257
+        - Bursts
+
+   Besides the check in every cycle, the run counts the words offered from
+   the start of each reset until eight cycles after ``rst_n`` rises, and the
+   words that leave two cycles later. The counts must be equal, and
+   ``STATUS`` must then read its reset value. The pass 1 rows are framed only,
+   since the sampler table is not loaded, and the pass 2 rows sent before a
+   reset are checked bit-exact. The random source keeps its place across the
+   second pass 1 reset and stays valid, and pass 2 must never take from it. A
+   pass-through that drops valid words during ``rst_n`` fails at the first
+   reset.
+
 ``+test=limb``
    Runs a whole limb from one header and is not part of the sign-off runs,
    since it takes about 530,000 ``clk`` cycles. ``make limb`` builds the bench
@@ -173,10 +216,13 @@
    ``FIGURE limb_cycles``. ``FIGURE result_gap_cycles`` runs from the last
    pass 1 beat to the first pass 2 beat.
 
-The pass-through is checked in ``rows``, ``stress``,
-``resets`` and ``realign``. Random words are offered with random valid, and
-``pt_out_data`` and ``pt_out_valid`` must equal the input two cycles earlier,
-with the data holding the last valid word.
+The pass-through is checked in ``rows``, ``stress``, ``resets``, ``realign``
+and ``passthrough``. In every cycle ``pt_out_valid`` must equal
+``pt_in_valid`` two cycles earlier, and ``pt_out_data`` must equal the last
+valid word offered up to then, which it holds while ``pt_out_valid`` is low.
+Traffic is not held back around a compute reset, because the pass-through has
+no reset and carries on through ``rst_n``. Outside ``passthrough`` the words
+are random with random valid.
 
 Mutants
 -------
diff -ruN a/tb/nfu_tb.sv b/tb/nfu_tb.sv
--- a/tb/nfu_tb.sv
+++ b/tb/nfu_tb.sv
@@ -164,7 +164,19 @@
   longint rnd_ready_rise_cycle = -1;
 
   // pass-through
+  typedef enum int {
+    PT_RANDOM,
+    PT_STEADY,
+    PT_BURSTS
+  } pt_pattern_t;
+
   bit pt_traffic = 1'b0;
+  pt_pattern_t pt_pattern = PT_RANDOM;
+  bit pt_in_burst = 1'b0;
+  int pt_run_left = 0;
+  longint pt_window_from = -1;
+  int pt_window_offered = 0;
+  int pt_window_delivered = 0;
   logic pt_history_valid [4];
   logic [287:0] pt_history_data [4];
   bit pt_history_known [4];
@@ -484,10 +496,27 @@
   //--------------------------------------------------------------------
   // Pass-through
 
-  // Valid words are held back from the fall of rst_n until eight cycles after its rise, so
-  // every word offered leaves two cycles later without depending on the reset staging.
-  function automatic bit pt_hold();
-    return !rst_n || (rst_rise_cycle >= 0 && cycle <= rst_rise_cycle + 8);
+  // Bursts of 1 to 24 valid words are separated by gaps of 1 to 6 cycles
+  function automatic bit pt_offer();
+    case (pt_pattern)
+      PT_STEADY: return 1'b1;
+      PT_BURSTS: begin
+        if (pt_run_left == 0) begin
+          pt_in_burst = !pt_in_burst;
+          pt_run_left = pt_in_burst ? 1 + int'(rand32() % 24) : 1 + int'(rand32() % 6);
+        end
+        pt_run_left--;
+        return pt_in_burst;
+      end
+      default: return chance(50);
+    endcase
+  endfunction
+
+  // The window counts words by the cycle in which they were driven. It closes eight cycles after
+  // the first rise of rst_n that follows its start.
+  function automatic bit pt_in_window(longint driven);
+    if (pt_window_from < 0 || driven < pt_window_from) return 1'b0;
+    return rst_rise_cycle < pt_window_from || driven <= rst_rise_cycle + 8;
   endfunction
 
 
@@ -497,6 +526,7 @@
     if (!checks_on) return;
     slot = int'((cycle + 1) % 4);
     if ($isunknown(pt_out_valid)) error("pt_out_valid is unknown");
+    if (pt_out_valid === 1'b1 && pt_in_window(cycle - 3)) pt_window_delivered++;
     if (pt_out_valid !== pt_history_valid[slot]) begin
       error($sformatf("pt_out_valid %0d, expected %0d", pt_out_valid, pt_history_valid[slot]));
     end else if (pt_history_known[slot] && pt_out_data !== pt_history_data[slot]) begin
@@ -507,7 +537,7 @@
   function automatic void drive_pass_through();
     int slot;
     if (pt_traffic) begin
-      pt_in_valid = !pt_hold() && chance(50);
+      pt_in_valid = pt_offer();
       pt_in_data = rand288();
     end else begin
       pt_in_valid = 1'b0;
@@ -515,6 +545,7 @@
     if (pt_in_valid) begin
       pt_last_data = pt_in_data;
       pt_last_known = 1'b1;
+      if (pt_in_window(cycle)) pt_window_offered++;
     end
     slot = int'(cycle % 4);
     pt_history_valid[slot] = pt_in_valid;
@@ -536,10 +567,9 @@
 
   function automatic void watch_outputs();
     logic [458:0] outputs;
-    if (in_reset_window() && (s_axis_tready !== 1'b0 || rnd_ready !== 1'b0
-                              || m_axis_tvalid !== 1'b0 || pt_out_valid !== 1'b0)) begin
-      error($sformatf("stream port active in reset: s_axis_tready %0d rnd_ready %0d m_axis_tvalid %0d pt_out_valid %0d",
-                      s_axis_tready, rnd_ready, m_axis_tvalid, pt_out_valid));
+    if (in_reset_window() && (s_axis_tready !== 1'b0 || rnd_ready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
+      error($sformatf("stream port active in reset: s_axis_tready %0d rnd_ready %0d m_axis_tvalid %0d",
+                      s_axis_tready, rnd_ready, m_axis_tvalid));
     end
     outputs = {s_axis_tready, m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid, rnd_ready,
                pt_out_data, pt_out_valid, cfg_ack, cfg_err, cfg_rdata, cfg_irq};
@@ -956,7 +986,7 @@
 
   // Ends a pass with rst_n. Pending input beats are drained first unless keep_input is set,
   // and the random source is stopped at a beat boundary unless keep_random is set.
-  task automatic abandon_pass(bit keep_input = 1'b0, bit keep_random = 1'b0);
+  task automatic abandon_pass(bit keep_input = 1'b0, bit keep_random = 1'b0, int length = 32);
     longint start;
     if (!keep_random) rnd_on = 1'b0;
     start = cycle;
@@ -964,7 +994,7 @@
       @(posedge clk);
       if (cycle - start > 20000) fatal("input beats not taken before the reset");
     end
-    pulse_rst(32);
+    pulse_rst(length);
     rnd_allow_after = -1;
     s_hold_after = -1;
     clk_wait(8);
@@ -1790,6 +1820,99 @@
   endtask
 
   //--------------------------------------------------------------------
+  // Pass-through across compute resets
+
+  // Resets the compute domain for length cycles with pass-through traffic running, and counts
+  // the words offered from the next cycle until eight cycles after the rise of rst_n
+  task automatic pass_through_reset(string where, int length, bit keep_input = 1'b0, bit keep_random = 1'b0);
+    string traffic;
+    traffic = "burst";
+    if (pt_pattern == PT_STEADY) traffic = "steady";
+    pt_window_from = cycle + 1;
+    pt_window_offered = 0;
+    pt_window_delivered = 0;
+    $display("t=%0.3f ns: rst_n for %0d cycles %s, %s traffic", $realtime, length, where, traffic);
+    abandon_pass(keep_input, keep_random, length);
+
+    // wait for the last counted word
+    while (cycle < rst_rise_cycle + 12) clk_wait(1);
+    $display("t=%0.3f ns: %0d pass-through words offered, %0d delivered", $realtime, pt_window_offered,
+             pt_window_delivered);
+    if (pt_window_delivered != pt_window_offered)
+      error($sformatf("%0d pass-through words lost in a reset of %0d cycles", pt_window_offered - pt_window_delivered,
+                      length));
+    pt_window_from = -1;
+    reg_expect(ADDR_STATUS, 32'h1);
+  endtask
+
+  task automatic start_pass1(string name);
+    case_t c;
+    load_case(name, c);
+    configure(c);
+    sink_clear();
+    extra_rows_ok = 1'b1;
+    rnd_start(c);
+    rnd_allow_after = push_limb();
+    s_hold_after = rnd_allow_after;
+  endtask
+
+  task automatic start_pass2(string name);
+    case_t c;
+    load_case(name, c);
+    configure(c);
+    sink_clear();
+    expect_case_rows(c, 3);
+    void'(push_limb());
+    push_schedule(c, 2);
+  endtask
+
+  // Pauses the input at a beat boundary and drops what is left of the schedule
+  task automatic reset_in_pass2(int length);
+    s_pause = 1'b1;
+    while (s_axis_tvalid) clk_wait(1);
+    pass_through_reset($sformatf("in pass 2 row %0d beat %0d", expect_row_number[rows_done], beat_in_row),
+                       length, 1'b1, 1'b1);
+    s_queue.delete();
+    s_pause = 1'b0;
+  endtask
+
+  task automatic test_passthrough();
+    longint stop_at;
+    pt_traffic = 1'b1;
+
+    // idle
+    pt_pattern = PT_STEADY;
+    clk_wait(20);
+    pass_through_reset("while idle", 32);
+
+    // pass 1, rows framed only since the sampler table is not loaded
+    pt_pattern = PT_BURSTS;
+    start_pass1("p1_k20");
+    stop_at = 300 + rand32() % 200;
+    while (rnd_position < stop_at) clk_wait(1);
+    pass_through_reset($sformatf("in pass 1 at random beat %0d", rnd_position), 32);
+    pt_pattern = PT_STEADY;
+    start_pass1("p1_k20");
+    while (extra_beats < 20) clk_wait(1);
+    pass_through_reset($sformatf("in pass 1 row 0 beat %0d", extra_beats), 33, 1'b0, 1'b1);
+
+    // pass 2 while a result row is sent, with a random beat offered that must not be taken
+    pt_pattern = PT_BURSTS;
+    start_pass2("p2_k20");
+    wait_rows(1, row_limit(1));
+    while (beat_in_row < 10) clk_wait(1);
+    reset_in_pass2(40);
+    pt_pattern = PT_STEADY;
+    start_pass2("p2_k30");
+    while (beat_in_row < 40) clk_wait(1);
+    reset_in_pass2(300);
+
+    // idle again, long reset
+    pt_pattern = PT_BURSTS;
+    pass_through_reset("while idle", 257, 1'b0, 1'b1);
+  endtask
+
+  //--------------------------------------------------------------------
   // Whole limb
 
   function automatic void limb_input_beat();
@@ -1963,6 +2086,7 @@
       "quarter": test_quarter();
       "idle": test_idle();
       "index_lock": test_index_lock();
+      "passthrough": test_passthrough();
       "limb": test_limb();
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
