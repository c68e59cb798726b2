--- a/tb/tadley_pfs_tb.sv
+++ b/tb/tadley_pfs_tb.sv
@@ -1251,8 +1251,9 @@
     wait_resync(600);
   endtask
 
-  task automatic expect_status(bit locked);
-    expect_register(ADDR_STATUS, {22'b0, 2'b00, 4'b0, 1'b0, 1'b0, 1'b0, locked}, 32'hFFFF_FFFF);
+  task automatic expect_status(bit locked, bit lost = 1'b0);
+    expect_register(ADDR_STATUS, {21'b0, lost, 2'b00, 4'b0, 1'b0, 1'b0, 1'b0, locked},
+                    32'hFFFF_FFFF);
   endtask
 
   task automatic drain_stream();
@@ -1313,7 +1314,7 @@
     slip_on_word(1'b1, last_slip_word + 64, 1'b1);
     wait_words(40);
     wait_snapshot();
-    expect_register(ADDR_STATUS, 32'h9, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h9, 32'h0000_070F);
     expect_register(ADDR_PAIR, {18'b0, 6'(pair_k), 3'b0, 5'(pair_h)});
     expect_register(ADDR_PHASE, {16'b0, phase_now});
 
@@ -1333,7 +1334,7 @@
     stream_pause();
     wait_readouts();
     wait_snapshot();
-    expect_status(1'b0);
+    expect_status(1'b0, 1'b1);
     expect_register(ADDR_ACTIVE, {2'b0, 6'd5, 1'b0, 7'd120, 4'b0, 12'd64});
     expect_register(ADDR_COUNTS, {16'd2, 16'd65});
 
@@ -1361,7 +1362,7 @@
       fail($sformatf("bench: a = %0d after the plan, %0d drops at 0, %0d repeats at 31, %0d extra words",
                      pair_h, drops_at_zero, repeats_at_end, extra_words_seen));
     wait_snapshot();
-    expect_status(1'b1);
+    expect_status(1'b1, 1'b1);
     expect_register(ADDR_PAIR, {18'b0, 6'(pair_k), 3'b0, 5'(pair_h)});
     expect_register(ADDR_COUNTS, {16'd3, 16'(65 + plan.len())});
     if (sweeps_applied != 3 || slips_applied != 65 + plan.len())
@@ -1395,7 +1396,7 @@
       fail($sformatf("smp_out_valid had %0d gaps in tracking, expected %0d (one per 32 repeats)",
                      out_gaps, expected_gaps));
     wait_snapshot();
-    expect_register(ADDR_STATUS, 32'h1, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h1, 32'h0000_070F);
     expect_register(ADDR_COUNTS, {16'd1, 16'd600});
     report_run();
   endtask
@@ -1439,7 +1440,7 @@
       wait_resync(600);
     join
     wait_snapshot();
-    expect_register(ADDR_STATUS, 32'h8, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h8, 32'h0000_070F);
     sweep_start();
     stream_words(72 * 2);
     wait_readouts();
@@ -1473,7 +1474,7 @@
     presetn = 1'b1;
     apb_first_after_reset = 1'b1;
     apb_access(1'b0, ADDR_ID, '0, data, error);
-    if (data != 32'h5046_5301 || error)
+    if (data != 32'h5046_5302 || error)
       fail($sformatf("ID read in the first cycle after presetn release: %h err %0d", data, error));
     cfg_chain = 32'h100;
     cfg_dwell = 128;
@@ -1528,13 +1529,13 @@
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
@@ -1544,17 +1545,17 @@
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
@@ -1631,7 +1632,7 @@
     wait_snapshot();
     expect_register(ADDR_PEAK, PILOT_ENERGY >> 4);
     expect_register(ADDR_PAIR, {18'b0, pair[10:5], 3'b0, pair[4:0]});
-    expect_register(ADDR_STATUS, 32'h7, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h7, 32'h0000_070F);
     if (!smp_out_locked)
       fail("smp_out_locked low after the lock");
 
@@ -1659,7 +1660,7 @@
     if (smp_out_locked)
       fail("smp_out_locked high without a lock");
     wait_snapshot();
-    expect_register(ADDR_STATUS, 32'h6, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h406, 32'h0000_070F);
     expect_register(ADDR_COUNTS, {16'd3, 16'd0}, 32'hFFFF_0000);
 
     // third sweep locks again at the old threshold
@@ -1682,7 +1683,7 @@
     wait_snapshot();
     expect_register(ADDR_PEAK, PILOT_ENERGY >> 4);
     expect_register(ADDR_PAIR, {18'b0, pair[10:5], 3'b0, pair[4:0]});
-    expect_register(ADDR_STATUS, 32'h7, 32'h0000_030F);
+    expect_register(ADDR_STATUS, 32'h407, 32'h0000_070F);
     expect_register(ADDR_COUNTS, {16'd3, 16'd0});
     if (!smp_out_locked)
       fail("smp_out_locked low after the third lock");
@@ -1699,7 +1700,7 @@
     unmapped = '{12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC};
 
     // reset values, core held in reset
-    expect_register(ADDR_ID, 32'h5046_5301);
+    expect_register(ADDR_ID, 32'h5046_5302);
     expect_register(ADDR_CONTROL, 0);
     expect_register(ADDR_CHAIN, 32'h100);
     expect_register(ADDR_DWELL, 128);
@@ -1732,7 +1733,7 @@
 
     // read-only registers ignore writes without an error
     apb_write(ADDR_ID, 32'hFFFF_FFFF);
-    expect_register(ADDR_ID, 32'h5046_5301);
+    expect_register(ADDR_ID, 32'h5046_5302);
     foreach (read_only[i]) begin
       if (read_only[i] == ADDR_CONTROL)
         continue;
@@ -1809,6 +1810,226 @@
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
@@ -2076,6 +2297,7 @@
       "long_dwell": run_long_dwell();
       "gaps": run_gaps();
       "head": run_head();
+      "lock_lost": run_lock_lost();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     step(4);
