--- a/tb/tadley_pfs_tb.sv
+++ b/tb/tadley_pfs_tb.sv
@@ -393,6 +393,7 @@
   bit          skip_sum_check [longint];
   bit          resync_pulse_request = 1'b0;
   bit          corrupt_next_upstream = 1'b0;
+  bit          start_since_reset = 1'b0;   // a sweep start or unlock sent since the core reset
 
   // expected outputs
   bit          check_casc = 1'b0;
@@ -686,6 +687,16 @@
   task automatic schedule_decision(dec_bus_t decision);
     pending_t   entry;
     rsm_event_t event_entry;
+
+    // Until its first sweep start or unlock since the core reset, the copy takes no lock or
+    // slip, because its word count restarted at the reset.
+    if (int'(decision.kind) == KIND_SWEEP || int'(decision.kind) == KIND_UNLOCK)
+      start_since_reset = 1'b1;
+    else if (!start_since_reset) begin
+      last_apply = cycle + 1 + 2 * position;
+      return;
+    end
+
     entry.decision = decision;
     entry.apply = cycle + 1 + 2 * position;
     entry.started = 1'b0;
@@ -854,7 +865,7 @@
       sum_sent.delete(cycle - 2);
       expected_sum = own_readout.exists(cycle) ? own_readout[cycle] : '0;
       own_readout.delete(cycle);
-      if (upstream.valid != expected_sum.valid)
+      if (position > 0 && upstream.valid != expected_sum.valid)
         fail($sformatf("bench: upstream valid %0d against own readout valid %0d",
                        upstream.valid, expected_sum.valid));
       if (position > 0 && upstream.valid)
@@ -1217,6 +1228,7 @@
     slip_armed = 1'b0;
     sweeps_applied = 0;
     slips_applied = 0;
+    start_since_reset = 1'b0;
   endtask
 
   task automatic leave_reset();
@@ -1251,8 +1263,9 @@
     wait_resync(600);
   endtask
 
-  task automatic expect_status(bit locked);
-    expect_register(ADDR_STATUS, {22'b0, 2'b00, 4'b0, 1'b0, 1'b0, 1'b0, locked}, 32'hFFFF_FFFF);
+  task automatic expect_status(bit locked, bit lost = 1'b0);
+    expect_register(ADDR_STATUS, {21'b0, lost, 2'b00, 4'b0, 1'b0, 1'b0, 1'b0, locked},
+                    32'hFFFF_FFFF);
   endtask
 
   task automatic drain_stream();
@@ -1313,7 +1326,7 @@
     slip_on_word(1'b1, last_slip_word + 64, 1'b1);
     wait_words(40);
     wait_snapshot();
-    expect_register(ADDR_STATUS, 32'h9, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h9, 32'h0000_070F);
     expect_register(ADDR_PAIR, {18'b0, 6'(pair_k), 3'b0, 5'(pair_h)});
     expect_register(ADDR_PHASE, {16'b0, phase_now});
 
@@ -1333,7 +1346,7 @@
     stream_pause();
     wait_readouts();
     wait_snapshot();
-    expect_status(1'b0);
+    expect_status(1'b0, 1'b1);
     expect_register(ADDR_ACTIVE, {2'b0, 6'd5, 1'b0, 7'd120, 4'b0, 12'd64});
     expect_register(ADDR_COUNTS, {16'd2, 16'd65});
 
@@ -1361,7 +1374,7 @@
       fail($sformatf("bench: a = %0d after the plan, %0d drops at 0, %0d repeats at 31, %0d extra words",
                      pair_h, drops_at_zero, repeats_at_end, extra_words_seen));
     wait_snapshot();
-    expect_status(1'b1);
+    expect_status(1'b1, 1'b1);
     expect_register(ADDR_PAIR, {18'b0, 6'(pair_k), 3'b0, 5'(pair_h)});
     expect_register(ADDR_COUNTS, {16'd3, 16'(65 + plan.len())});
     if (sweeps_applied != 3 || slips_applied != 65 + plan.len())
@@ -1395,11 +1408,158 @@
       fail($sformatf("smp_out_valid had %0d gaps in tracking, expected %0d (one per 32 repeats)",
                      out_gaps, expected_gaps));
     wait_snapshot();
-    expect_register(ADDR_STATUS, 32'h1, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h1, 32'h0000_070F);
     expect_register(ADDR_COUNTS, {16'd1, 16'd600});
     report_run();
   endtask
 
+  // CORE RESET WHILE TRACKING
+
+  // rst_n reaches the synchronous resets through its synchronizer and two more flip-flops, so
+  // smp_out_locked and rsm_* must be low from the third clk edge after the fall. The quiet check
+  // of enter_reset covers the cycles from the eighth on.
+  task automatic enter_reset_tracking();
+    longint fall;
+    enter_reset();
+    fall = cycle;
+    if (!smp_out_locked)
+      fail("bench: resets, copy not locked when rst_n falls");
+    repeat (3) @(posedge clk);
+    repeat (6) begin
+      @(negedge clk);
+      if (smp_out_locked || rsm_phase_valid || rsm_slip_req || rsm_slip_dir || rsm_phase != 0)
+        fail($sformatf("resets, clk edge %0d after rst_n fell: smp_out_locked %b rsm %b%b%b %h, expected low",
+                       cycle - fall, smp_out_locked, rsm_phase_valid, rsm_slip_req, rsm_slip_dir,
+                       rsm_phase));
+    end
+  endtask
+
+  // CORE RESET AHEAD OF THE RESYNC SWEEP START
+
+  // The release of rst_n passes four flip-flops, so the copy leaves its core reset in the fourth
+  // cycle after it and reloads its configuration in the fifth.
+  task automatic reset_ahead_of_start(int new_position, int after, bit slip_kind);
+    dec_bus_t    decision;
+    longint      reload;
+    bit          done;
+    int          pulses;
+    int          phase_cycles;
+    int          locked_cycles;
+    int          words;
+    longint      first_pulse;
+    longint      first_phase;
+    longint      first_locked;
+    longint      first_word;
+    logic [15:0] stray_phase;
+    string       kind;
+    string       label;
+    if (slip_kind) begin
+      kind = "slip";
+      decision = slip_decision(1'b1);
+    end else begin
+      kind = "phase update";
+      decision = '0;
+      decision.kind = 2'(KIND_LOCK);
+      decision.pair = {6'(pair_k), 5'(pair_h)};
+      decision.phase = 16'($urandom);
+    end
+    label = $sformatf("resets, %s in the arrival register %0d cycle(s) after the reload, position %0d",
+                      kind, after, new_position);
+
+    // core reset alone while the copy tracks
+    // Until the sweep start, counts below take the place of the per-cycle checks of rsm_* and
+    // the output, so that a copy that tracks too early gives one line per signal.
+    enter_reset();
+    check_rsm = 1'b0;
+    check_out = 1'b0;
+    if (new_position != position) begin
+      apb_write(ADDR_CHAIN, 32'h400 | new_position);
+      position = new_position;
+    end
+    step(10);
+    leave_reset();
+    reload = cycle + 5;
+
+    // decision of the head, then its sweep start for the copy's resync
+    done = 1'b0;
+    pulses = 0;
+    phase_cycles = 0;
+    locked_cycles = 0;
+    words = 0;
+    fork
+      begin
+        step(4 + after);
+        send(decision);
+        if (last_apply - 2 * position != reload + after)
+          fail($sformatf("bench: %s, arrival in %0d for a reload in %0d", label,
+                         last_apply - 2 * position, reload));
+        step(20);
+        stream_pause();
+        sweep_start();
+        done = 1'b1;
+      end
+      while (!done) begin
+        @(negedge clk);
+        if (rsm_events.exists(cycle)) begin
+          rsm_events.delete(cycle);
+          if (!rsm_phase_valid || rsm_slip_req || rsm_phase != 0)
+            fail($sformatf("%s: sweep start not on rsm_* (%b%b %h)", label, rsm_phase_valid,
+                           rsm_slip_req, rsm_phase));
+        end else begin
+          if (rsm_phase_valid || rsm_slip_req) begin
+            if (pulses == 0)
+              first_pulse = cycle;
+            pulses++;
+          end
+          if (rsm_phase != 0) begin
+            if (phase_cycles == 0) begin
+              first_phase = cycle;
+              stray_phase = rsm_phase;
+            end
+            phase_cycles++;
+          end
+        end
+        if (smp_out_locked) begin
+          if (locked_cycles == 0)
+            first_locked = cycle;
+          locked_cycles++;
+        end
+        if (smp_out_valid) begin
+          if (words == 0)
+            first_word = cycle;
+          words++;
+        end
+      end
+    join
+    step();
+    check_rsm = 1'b1;
+    check_out = 1'b1;
+    if (pulses > 0)
+      fail($sformatf("%s: rsm_phase_valid or rsm_slip_req in %0d cycle(s) from reload + %0d before the sweep start",
+                     label, pulses, first_pulse - reload));
+    if (phase_cycles > 0)
+      fail($sformatf("%s: rsm_phase %h from reload + %0d before the sweep start", label, stray_phase,
+                     first_phase - reload));
+    if (locked_cycles > 0)
+      fail($sformatf("%s: smp_out_locked high in %0d cycle(s) from reload + %0d before the sweep start",
+                     label, locked_cycles, first_locked - reload));
+    if (words > 0)
+      fail($sformatf("%s: smp_out_valid high in %0d cycle(s) from reload + %0d before the sweep start",
+                     label, words, first_word - reload));
+
+    // first dwell of the sweep, then lock and track
+    stream_words(64);
+    wait_readouts();
+    wait_snapshot();
+    expect_register(ADDR_STATUS, {29'b0, position == 0, 2'b0}, 32'h0000_070F);
+    expect_register(ADDR_PAIR, 32'h0);
+    expect_register(ADDR_COUNTS, {16'd1, 16'd0});
+    expect_register(ADDR_ACTIVE, {2'b0, 6'd9, 1'b0, 7'd10, 4'b0, 12'd64});
+    lock_on_stream();
+    stream_free();
+    wait_words(100);
+  endtask
+
   task automatic run_resets();
     logic [31:0] data;
     bit          error;
@@ -1416,7 +1576,7 @@
     wait_words(100);
 
     // core reset alone, with traffic and cascade inputs that must be ignored
-    enter_reset();
+    enter_reset_tracking();
     step(20);
     decision_queue.push_back('{valid: 1'b1, kind: 2'(KIND_SWEEP), default: '0});
     step(4);
@@ -1439,7 +1599,7 @@
       wait_resync(600);
     join
     wait_snapshot();
-    expect_register(ADDR_STATUS, 32'h8, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h8, 32'h0000_070F);
     sweep_start();
     stream_words(72 * 2);
     wait_readouts();
@@ -1473,7 +1633,7 @@
     presetn = 1'b1;
     apb_first_after_reset = 1'b1;
     apb_access(1'b0, ADDR_ID, '0, data, error);
-    if (data != 32'h5046_5301 || error)
+    if (data != 32'h5046_5302 || error)
       fail($sformatf("ID read in the first cycle after presetn release: %h err %0d", data, error));
     cfg_chain = 32'h100;
     cfg_dwell = 128;
@@ -1499,6 +1659,16 @@
     wait_snapshot();
     expect_register(ADDR_COUNTS, {16'd1, 16'd1});
     expect_status(1'b1);
+
+    // core resets with a decision of the head ahead of the resync sweep start
+    configure(32'h0000_0401, 64, 10, 9);
+    stream_free();
+    wait_words(100);
+    reset_ahead_of_start(1, 1, 1'b0);
+    reset_ahead_of_start(1, 2, 1'b1);
+    reset_ahead_of_start(0, 1, 1'b0);
+    reset_ahead_of_start(0, 2, 1'b0);
+    drain_stream();
     report_run();
   endtask
 
@@ -1528,13 +1698,13 @@
     stream_pause();
     wait_readouts();
     wait_snapshot();
-    expect_register(ADDR_STATUS, 32'h9, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h9, 32'h0000_070F);
     sweep_start();
     stream_words(96 * 2);
     wait_readouts();
     wait_snapshot();
     expect_register(ADDR_ACTIVE, {2'b0, 6'd4, 1'b0, 7'd8, 4'b0, 12'd96});
-    expect_status(1'b0);
+    expect_status(1'b0, 1'b1);
     lock_on_stream();
     stream_free();
     wait_words(96 * 3);
@@ -1544,17 +1714,17 @@
     corrupt_next_upstream = 1'b1;
     wait_resync(600);
     wait_snapshot();
-    expect_register(ADDR_STATUS, 32'h209, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h609, 32'h0000_070F);
     apb_write(ADDR_CONTROL, 32'h2);
     wait_snapshot();
-    expect_register(ADDR_STATUS, 32'h9, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h9, 32'h0000_070F);
     stream_pause();
     wait_readouts();
     sweep_start();
     stream_words(96);
     wait_readouts();
     wait_snapshot();
-    expect_register(ADDR_STATUS, 32'h0, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h400, 32'h0000_070F);
     expect_register(ADDR_COUNTS, {16'd3, 16'd0});
     report_run();
   endtask
@@ -1631,7 +1801,7 @@
     wait_snapshot();
     expect_register(ADDR_PEAK, PILOT_ENERGY >> 4);
     expect_register(ADDR_PAIR, {18'b0, pair[10:5], 3'b0, pair[4:0]});
-    expect_register(ADDR_STATUS, 32'h7, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h7, 32'h0000_070F);
     if (!smp_out_locked)
       fail("smp_out_locked low after the lock");
 
@@ -1659,7 +1829,7 @@
     if (smp_out_locked)
       fail("smp_out_locked high without a lock");
     wait_snapshot();
-    expect_register(ADDR_STATUS, 32'h6, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h406, 32'h0000_070F);
     expect_register(ADDR_COUNTS, {16'd3, 16'd0}, 32'hFFFF_0000);
 
     // third sweep locks again at the old threshold
@@ -1682,11 +1852,199 @@
     wait_snapshot();
     expect_register(ADDR_PEAK, PILOT_ENERGY >> 4);
     expect_register(ADDR_PAIR, {18'b0, pair[10:5], 3'b0, pair[4:0]});
-    expect_register(ADDR_STATUS, 32'h7, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h407, 32'h0000_070F);
     expect_register(ADDR_COUNTS, {16'd3, 16'd0});
     if (!smp_out_locked)
       fail("smp_out_locked low after the third lock");
     $display("head: a lock, a sweep below the threshold, then a lock on %h", pair);
+    run_head_resync();
+  endtask
+
+  // HEAD RESYNC AGAINST A DUE DECISION
+
+  longint head_restart_latency = -1;   // pclk falling edge before the RESTART write to the resync rise
+  longint head_pclk_phase = 0;
+
+  // Called on a pclk falling edge.
+  task automatic head_restart();
+    head_resync_rise = -1;
+    apb_write(ADDR_CONTROL, 32'h1);
+  endtask
+
+  task automatic head_pause(int count);
+    step();
+    stream_pause();
+    step(count);
+    stream_free();
+  endtask
+
+  // Idle input cycles that put a decision expected on casc_dec_out in cycle due on the pclk grid.
+  // A RESTART is written on a pclk edge, so its resync rise moves in steps of ten cycles.
+  function automatic int head_idle_needed(longint due);
+    return int'(((head_pclk_phase - (due - 3 - head_restart_latency)) % 10 + 10) % 10);
+  endfunction
+
+  task automatic head_dwell_readout(output longint last_word, output int dwell);
+    do
+      @(negedge clk);
+    while (!casc_sum_out_valid ||
+           !(casc_sum_out_lane == 0 || (hypotheses < 32 && casc_sum_out_lane == hypotheses)));
+    dwell = int'(casc_sum_out_offset) + (casc_sum_out_lane == 0 ? 0 : 64);
+    last_word = cycle - 10;
+  endtask
+
+  task automatic head_loop_decision(output longint when);
+    head_decision_t decision;
+    do
+      wait_head_decision(600, decision);
+    while (decision.kind != KIND_LOCK && decision.kind != KIND_SLIP);
+    when = decision.when;
+  endtask
+
+  // The RESTART is timed so that casc_sum_out_resync rises in cycle due - 3 and the sweep start
+  // shows on casc_dec_out in due - 1, one cycle ahead of the decision expected in cycle due.
+  task automatic head_restart_before(string variant, longint due);
+    longint target;
+    bit     stray_decision;
+    bit     stray_phase;
+    bit     stray_locked;
+    target = due - 3 - head_restart_latency;
+    if (target <= cycle + 1)
+      fail($sformatf("bench: %s, RESTART edge %0d already passed", variant, target));
+    do
+      @(negedge pclk);
+    while (cycle < target);
+    if (cycle != target)
+      fail($sformatf("bench: %s, pclk edge in %0d, planned %0d", variant, cycle, target));
+    head_decisions.delete();
+    fork
+      head_restart();
+      begin
+        do
+          @(negedge clk);
+        while (cycle < due - 1);
+        if (head_resync_rise != due - 3 || !casc_dec_out_valid || casc_dec_out_kind != KIND_SWEEP)
+          fail($sformatf("bench: %s, resync rose in %0d and casc_dec_out kind %0d valid %0d in %0d, expected %0d and a sweep start",
+                         variant, head_resync_rise, casc_dec_out_kind, casc_dec_out_valid, cycle,
+                         due - 3));
+        stray_decision = 1'b0;
+        stray_phase = 1'b0;
+        stray_locked = 1'b0;
+        for (int n = 1; n <= 12; n++) begin
+          @(negedge clk);
+          if (casc_dec_out_valid && !stray_decision) begin
+            stray_decision = 1'b1;
+            fail($sformatf("head, %s: casc_dec_out kind %0d pair %h phase %h %0d cycle(s) after the resync sweep start",
+                           variant, casc_dec_out_kind, casc_dec_out_pair, casc_dec_out_phase, n));
+          end
+          if (rsm_phase_valid && !stray_phase) begin
+            stray_phase = 1'b1;
+            fail($sformatf("head, %s: rsm_phase_valid with phase %h %0d cycle(s) after the resync sweep start",
+                           variant, rsm_phase, n));
+          end
+          if (smp_out_locked && !stray_locked) begin
+            stray_locked = 1'b1;
+            fail($sformatf("head, %s: smp_out_locked high %0d cycle(s) after the resync sweep start",
+                           variant, n));
+          end
+        end
+      end
+    join
+  endtask
+
+  // A lock that follows a sweep start or unlock by a whole sweep ends that sweep. Its pair is
+  // checked only when no other decision came between the RESTART's sweep start and the lock.
+  task automatic head_sweep_lock(string variant, longint start, output logic [10:0] pair);
+    head_decision_t decision;
+    head_decision_t previous;
+    longint         word0;
+    longint         pilot;
+    previous = '{-1, -1, '0};
+    forever begin
+      wait_head_decision(2 * 64 * 64 * passes + 2000, decision);
+      if (decision.kind == KIND_LOCK && (previous.kind == KIND_SWEEP || previous.kind == KIND_UNLOCK) &&
+          decision.when - previous.when >= 64 * 64 * passes)
+        break;
+      previous = decision;
+    end
+    word0 = head_word0_instant;
+    pilot = word0 + (32 - word0 % 32) % 32;
+    pair = {6'((64 - mod64(pilot / 32)) % 64), 5'(pilot - word0)};
+    if (previous.when != start)
+      $display("head, %s: the sweep that locked began in cycle %0d, not with the sweep start of %0d",
+               variant, previous.when, start);
+    else if (decision.pair != pair)
+      fail($sformatf("head, %s: lock on %h after the new sweep, expected %h", variant, decision.pair,
+                     pair));
+  endtask
+
+  task automatic run_head_resync();
+    head_decision_t decision;
+    longint         restart_edge;
+    longint         last_word;
+    longint         due;
+    longint         previous;
+    longint         update;
+    longint         period;
+    int             dwell;
+    int             idle;
+    logic [10:0]    pair;
+    watchdog_cycles = cycle + 40000;
+
+    // RESTART latency, on a copy that tracks
+    @(negedge pclk);
+    restart_edge = cycle;
+    head_restart();
+    do
+      wait_head_decision(600, decision);
+    while (decision.kind != KIND_SWEEP);
+    head_restart_latency = head_resync_rise - restart_edge;
+    head_pclk_phase = restart_edge % 10;
+
+    // Readouts of the tracking dwell under way at the sweep start can still come out, so the
+    // sweep's own dwells are timed from a later one.
+    step(200);
+
+    // sweep start one cycle ahead of the sweep-end lock
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      head_dwell_readout(last_word, dwell);
+      due = last_word + 64 * (64 * passes - 1 - dwell) + hypotheses + 18;
+      idle = head_idle_needed(due);
+      if (idle == 0)
+        break;
+      head_pause(idle);
+    end
+    if (idle != 0)
+      fail("bench: sweep end not moved onto the pclk grid");
+    head_restart_before("sweep end", due);
+    head_sweep_lock("sweep end", due - 1, pair);
+
+    // sweep start one cycle ahead of a loop update
+    // The idle cycles go in two updates ahead of the one that is hit, because an update period
+    // of 128 cycles is not a whole number of pclk cycles.
+    head_loop_decision(previous);
+    head_loop_decision(update);
+    period = update - previous;
+    due = update + 2 * period;
+    idle = head_idle_needed(due);
+    if (idle > 0)
+      head_pause(idle);
+    due += idle;
+    head_loop_decision(update);
+    if (period != 128 || update != due - period)
+      fail($sformatf("bench: loop updates %0d cycles apart, then one in %0d, expected in %0d", period,
+                     update, due - period));
+    head_restart_before("loop update", due);
+    head_sweep_lock("loop update", due - 1, pair);
+
+    wait_snapshot();
+    expect_register(ADDR_PAIR, {18'b0, pair[10:5], 3'b0, pair[4:0]});
+    expect_register(ADDR_STATUS, 32'h407, 32'h0000_070F);
+    expect_register(ADDR_COUNTS, {16'd6, 16'd0});
+    if (!smp_out_locked)
+      fail("smp_out_locked low after the lock that ends the RESTART's sweep");
+    $display("head: RESTART %0d cycles after its pclk edge, sweep starts one cycle ahead of a sweep end and of a loop update",
+             head_restart_latency);
   endtask
 
   task automatic register_map();
@@ -1699,7 +2057,7 @@
     unmapped = '{12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC};
 
     // reset values, core held in reset
-    expect_register(ADDR_ID, 32'h5046_5301);
+    expect_register(ADDR_ID, 32'h5046_5302);
     expect_register(ADDR_CONTROL, 0);
     expect_register(ADDR_CHAIN, 32'h100);
     expect_register(ADDR_DWELL, 128);
@@ -1732,7 +2090,7 @@
 
     // read-only registers ignore writes without an error
     apb_write(ADDR_ID, 32'hFFFF_FFFF);
-    expect_register(ADDR_ID, 32'h5046_5301);
+    expect_register(ADDR_ID, 32'h5046_5302);
     foreach (read_only[i]) begin
       if (read_only[i] == ADDR_CONTROL)
         continue;
@@ -1809,6 +2167,226 @@
     report_run();
   endtask
 
+  // LOCK LOST RUN
+
+  longint resync_rise = -1;
+  int     clear_writes = 0;
+
+  task automatic write_control(logic [31:0] data);
+    apb_write(ADDR_CONTROL, data);
+    if (data[1])
+      clear_writes++;
+  endtask
+
+  task automatic unlock();
+    dec_bus_t decision;
+    resync_expect = -1;
+    decision = '0;
+    decision.kind = 2'(KIND_UNLOCK);
+    send(decision);
+    resync_check_from = last_apply + 4;
+    wait_apply();
+  endtask
+
+  task automatic relock();
+    stream_pause();
+    wait_readouts();
+    sweep_start();
+    stream_words(64);
+    wait_readouts();
+    lock_on_stream();
+    stream_free();
+    wait_words(80);
+  endtask
+
+  task automatic raise_tag_error();
+    resync_expect = -1;
+    corrupt_next_upstream = 1'b1;
+    wait_resync(600);
+  endtask
+
+  task automatic watch_resync(int limit);
+    resync_rise = -1;
+    if (casc_sum_out_resync)
+      fail("bench: casc_sum_out_resync already high before the marker");
+    for (int waited = 0; waited < limit && resync_rise < 0; waited++) begin
+      @(negedge clk);
+      if (casc_sum_out_resync)
+        resync_rise = cycle;
+    end
+    if (resync_rise < 0)
+      fail($sformatf("casc_sum_out_resync not raised within %0d cycles", limit));
+  endtask
+
+  task automatic run_lock_lost();
+    logic [31:0] data;
+    bit          error;
+    longint      start;
+    int          restart_latency;
+    int          same_cycle;
+    int          outcomes [2];
+    string       sweep_log;
+    sample_kind = SAMPLES_COUNT;
+    next_instant = 2048 * 64 + 11;
+    bring_up(64, 8, 4);
+
+    // sweeps and an unlock before the first lock
+    sweep_start();
+    stream_words(64);
+    wait_readouts();
+    unlock();
+    stream_words(64);
+    wait_readouts();
+    sweep_start();
+    stream_words(64);
+    wait_readouts();
+    wait_snapshot();
+    expect_status(1'b0);
+    lock_on_stream();
+    stream_free();
+    wait_words(100);
+    wait_snapshot();
+    expect_status(1'b1);
+
+    // unlock decision, held over reads and a relock
+    unlock();
+    wait_words(40);
+    wait_snapshot();
+    expect_status(1'b0, 1'b1);
+    expect_status(1'b0, 1'b1);
+    relock();
+    wait_snapshot();
+    expect_status(1'b1, 1'b1);
+    wait_words(100);
+    expect_status(1'b1, 1'b1);
+    write_control(32'h2);
+    wait_snapshot();
+    expect_status(1'b1);
+
+    // RESTART on a locked copy, then the sweep start that ends tracking
+    resync_expect = -1;
+    @(negedge pclk);
+    start = cycle;
+    fork
+      write_control(32'h1);
+      watch_resync(600);
+    join
+    restart_latency = int'(resync_rise - start);
+    wait_snapshot();
+    expect_register(ADDR_STATUS, 32'h9);
+    sweep_start();
+    wait_words(40);
+    wait_snapshot();
+    expect_status(1'b0, 1'b1);
+    relock();
+    wait_snapshot();
+    expect_status(1'b1, 1'b1);
+    write_control(32'h2);
+    wait_snapshot();
+    expect_status(1'b1);
+
+    // CLEAR against an unlock, one cycle apart over seven offsets
+    // RESTART rides in the CLEAR write as a marker. Both toggles flip on one pclk edge and
+    // cross alike, so casc_sum_out_resync rises two cycles after the cycle in which CLEAR acts.
+    same_cycle = 0;
+    outcomes = '{0, 0};
+    sweep_log = "";
+    for (int offset = -3; offset <= 3; offset++) begin
+      dec_bus_t decision;
+      longint   clear_cycle;
+      longint   loss_cycle;
+      bit       lost;
+      decision = '0;
+      decision.kind = 2'(KIND_UNLOCK);
+      resync_expect = -1;
+      @(negedge pclk);
+      fork
+        write_control(32'h3);
+        begin
+          // applied offset cycles after the cycle in which CLEAR acts
+          step(restart_latency - 3 - 2 * position + offset);
+          send(decision);
+        end
+        watch_resync(600);
+      join
+      clear_cycle = resync_rise - 2;
+      loss_cycle = last_apply;
+      lost = clear_cycle <= loss_cycle;
+      if (clear_cycle == loss_cycle)
+        same_cycle++;
+      outcomes[lost]++;
+      wait_snapshot();
+      apb_read(ADDR_STATUS, data);
+      if ((data & 32'h0000_0707) != {21'b0, lost, 10'b0})
+        fail($sformatf("STATUS %h with CLEAR %0d cycles after the unlock, expected LOCK_LOST %0d",
+                       data, clear_cycle - loss_cycle, lost));
+      sweep_log = {sweep_log, $sformatf(" %0d:%0d", clear_cycle - loss_cycle, data[10])};
+      relock();
+    end
+    $display("lock_lost: CLEAR cycle minus unlock cycle, and LOCK_LOST read:%s", sweep_log);
+    if (same_cycle == 0 || outcomes[0] == 0 || outcomes[1] == 0)
+      fail($sformatf("CLEAR sweep: %0d same-cycle cases, %0d cleared, %0d kept", same_cycle,
+                     outcomes[0], outcomes[1]));
+
+    // core reset alone in traffic, with LOCK_LOST and TAG_ERROR set
+    unlock();
+    wait_words(40);
+    relock();
+    raise_tag_error();
+    wait_snapshot();
+    expect_register(ADDR_STATUS, 32'h609);
+    enter_reset();
+    step(40);
+    stream_pause();
+    step(10);
+    leave_reset();
+    fork
+      begin
+        apb_access(1'b0, ADDR_ID, '0, data, error);
+        if (data != 32'h5046_5302 || error)
+          fail($sformatf("ID read in the first cycle after rst_n release: %h err %0d", data,
+                         error));
+      end
+      wait_resync(600);
+    join
+    wait_snapshot();
+    expect_register(ADDR_STATUS, 32'h8);
+    relock();
+    wait_snapshot();
+    expect_status(1'b1);
+
+    // APB reset alone in traffic, with LOCK_LOST and TAG_ERROR set
+    // The CLEAR toggle is left high, so the APB reset flips it back, and the core must not take
+    // that flip for a CLEAR.
+    if (clear_writes % 2 == 0)
+      fail("bench: the CLEAR toggle is low before the APB reset");
+    unlock();
+    wait_words(40);
+    relock();
+    raise_tag_error();
+    wait_snapshot();
+    expect_register(ADDR_STATUS, 32'h609);
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (8) @(negedge pclk);
+    presetn = 1'b1;
+    apb_first_after_reset = 1'b1;
+
+    // The first read can come before the first snapshot after the release, so the reset value
+    // of STATUS is accepted there.
+    apb_access(1'b0, ADDR_STATUS, '0, data, error);
+    if ((data != 32'h0 && data != 32'h609) || error)
+      fail($sformatf("STATUS read in the first cycle after presetn release: %h err %0d", data,
+                     error));
+    wait_snapshot();
+    expect_register(ADDR_STATUS, 32'h609);
+    write_control(32'h2);
+    wait_snapshot();
+    expect_register(ADDR_STATUS, 32'h9);
+    drain_stream();
+    report_run();
+  endtask
+
   // VECTOR RUNS
 
   logic [31:0]  vec_config [16];
@@ -2076,6 +2654,7 @@
       "long_dwell": run_long_dwell();
       "gaps": run_gaps();
       "head": run_head();
+      "lock_lost": run_lock_lost();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     step(4);
