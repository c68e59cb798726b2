--- a/model/pfs_model.py
+++ b/model/pfs_model.py
@@ -331,7 +331,12 @@
         self.buffers = []
         self.tag_errors = 0
 
+        # sticky status
+        self.lock_lost = False
+        self.clearing = False
+
         # head only
+        self.takes = {}
         self.scheduled = {}
         self.last_issue = None
         self.stop_pending = False
@@ -362,6 +367,19 @@
     def outputs(self, t):
         return self.sum_out(t), self.dec_out, self.rsm
 
+    # RESET AND CLEAR
+
+    def reset(self):
+        self.__init__(self.config, self.hypotheses)
+
+    def clear(self):
+        """CONTROL.CLEAR as it reaches the core, taken at the next clock edge."""
+        self.clearing = True
+
+    @property
+    def started(self):
+        return self.state != IDLE
+
     # LANE ASSIGNMENT
 
     def sweep_lanes(self, pass_index):
@@ -497,14 +515,11 @@
                 self.peak, self.peak_pair = update_peak(self.peak, self.peak_pair, bus.energy,
                                                         (bus.lane, bus.offset))
             if readout.hypothesis == self.hypotheses - 1 and dwell.last:
-                self.last_peak = self.peak
                 if self.peak >= self.config.threshold:
-                    self.phase = 0
-                    self.integ = 0
-                    decision = Decision(1, LOCK, pack_pair(self.peak_pair), 0, 0)
+                    decision, loop = Decision(1, LOCK, pack_pair(self.peak_pair), 0, 0), (0, 0)
                 else:
-                    decision = Decision(1, SWEEP_START, 0, 0, 0)
-                self.scheduled[t + 8] = decision
+                    decision, loop = Decision(1, SWEEP_START, 0, 0, 0), None
+                self.takes[t + 6] = (decision, loop, self.peak)
             return
 
         if bus.valid:
@@ -515,9 +530,20 @@
         if self.eligible_from is None or dwell.start < self.eligible_from:
             return
 
-        decision, self.phase, self.integ = tracking_decision(
+        decision, phase, integ = tracking_decision(
             sums, dwell.pair, self.phase, self.integ, self.config)
-        self.scheduled[t + 8] = decision
+        self.takes[t + 6] = (decision, (phase, integ), None)
+
+    def head_take(self, t, sent):
+        # Drop a take in a cycle in which the head sends a decision of its own, because
+        # the result would arrive right behind that decision and was measured before it.
+        take = self.takes.pop(t, None)
+        if take is None or sent.valid or self.stop_pending:
+            return
+        decision, loop, peak = take
+        if peak is not None:
+            self.last_peak = peak
+        self.scheduled[t + 2] = (decision, loop)
 
     # CLOCK EDGE AT THE END OF CYCLE t
 
@@ -548,20 +574,29 @@
         self.arrivals[t] = self.arrival
         applied = self.arrivals.get(t - 2 * self.position, NO_DECISION)
         next_rsm = ResamplerPins(0, 0, 0, self.rsm_phase)
-        if applied.valid:
+        lost = applied.valid and applied.kind in (SWEEP_START, UNLOCK) and self.state == TRACK
+        # A copy takes no lock, phase update or slip until its first sweep start
+        # or unlock, because its word count restarted at the reset.
+        if applied.valid and (self.started or applied.kind in (SWEEP_START, UNLOCK)):
             next_rsm = self.apply(t, applied)
+        self.lock_lost = lost or (self.lock_lost and not self.clearing)
+        self.clearing = False
 
         # next arrival
         if self.head:
             self.head_decide(t, bus)
-            next_arrival = self.scheduled.pop(t + 1, NO_DECISION)
+            next_arrival, loop = self.scheduled.pop(t + 1, (NO_DECISION, None))
             window = self.last_issue is not None and t + 1 <= self.last_issue + 4 * self.length + 8
             if self.resync_out and not window:
-                next_arrival = Decision(1, SWEEP_START, 0, 0, 0)
+                next_arrival, loop = Decision(1, SWEEP_START, 0, 0, 0), None
+            if loop is not None:
+                self.phase, self.integ = loop
             if next_arrival.valid and next_arrival.kind in (SWEEP_START, UNLOCK):
                 self.last_issue = t + 1
                 self.stop_pending = True
+                self.takes.clear()
                 self.scheduled.clear()
+            self.head_take(t, next_arrival)
         else:
             next_arrival = dec_pin if dec_pin.valid else NO_DECISION
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,8 +5,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from channel import Channel, Resampler, Transmitter  # noqa: E402
-from pfs_model import (DROP, LOCK, PILOT, REPEAT, SLIP, SWEEP_START,  # noqa: E402
-                       UNLOCK, Column, Config, Copy, Decision, ElasticBuffer, ResamplerPins,
+from pfs_model import (DROP, IDLE, LOCK, PILOT, REPEAT, SLIP, SWEEP, SWEEP_START,  # noqa: E402
+                       TRACK, UNLOCK, Column, Config, Copy, Decision, ElasticBuffer, ResamplerPins,
                        derotate, earlier, later, loop_update, pack_pair,
                        partial_energy, tracking_decision, unpack_pair, update_peak)
 
@@ -142,6 +142,156 @@
     assert False
 
 
+# LOCK LOST
+
+def first_copy():
+    return Copy(Config(chain=0x200))
+
+
+def apply_decision(copy, t, kind, clear=False):
+    """A first copy applies a decision in the cycle after it reaches its pins."""
+    pair = pack_pair((5, 9)) if kind in (LOCK, SLIP) else 0
+    copy.update(t, 0, None, dec_pin=Decision(1, kind, pair, 0, 0))
+    if clear:
+        copy.clear()
+    copy.update(t + 1, 0, None)
+    return t + 2
+
+
+def lock(copy, t):
+    t = apply_decision(copy, t, SWEEP_START)
+    t = apply_decision(copy, t, LOCK)
+    assert copy.state == TRACK
+    return t
+
+
+def test_lock_lost_on_unlock():
+    copy = first_copy()
+    t = lock(copy, 0)
+    t = apply_decision(copy, t, LOCK)
+    t = apply_decision(copy, t, SLIP)
+    assert not copy.lock_lost
+    apply_decision(copy, t, UNLOCK)
+    assert copy.lock_lost and copy.state == SWEEP
+
+
+def test_lock_lost_on_sweep_start_while_locked():
+    copy = first_copy()
+    t = lock(copy, 0)
+    assert not copy.lock_lost
+    apply_decision(copy, t, SWEEP_START)
+    assert copy.lock_lost and copy.state == SWEEP
+
+
+def test_no_lock_lost_before_first_lock():
+    copy = first_copy()
+    t = 0
+    for _ in range(3):
+        t = apply_decision(copy, t, SWEEP_START)
+        assert copy.state == SWEEP and not copy.lock_lost
+
+
+def test_lock_lost_held_until_clear():
+    copy = first_copy()
+    t = lock(copy, 0)
+    t = apply_decision(copy, t, UNLOCK)
+    t = lock(copy, t)
+    for cycle in range(t, t + 50):
+        copy.update(cycle, 0, None)
+    assert copy.lock_lost and copy.state == TRACK
+
+    copy.clear()
+    assert copy.lock_lost
+    copy.update(t + 50, 0, None)
+    assert not copy.lock_lost
+    copy.update(t + 51, 0, None)
+    assert not copy.lock_lost
+
+
+def test_clear_and_loss_in_one_cycle():
+    copy = first_copy()
+    t = lock(copy, 0)
+    t = apply_decision(copy, t, UNLOCK, clear=True)
+    assert copy.lock_lost
+    t = lock(copy, t)
+    apply_decision(copy, t, SWEEP_START, clear=True)
+    assert copy.lock_lost
+
+
+def test_reset_clears_lock_lost():
+    copy = first_copy()
+    t = lock(copy, 0)
+    t = apply_decision(copy, t, UNLOCK)
+    t = lock(copy, t)
+    assert copy.lock_lost
+    copy.reset()
+    assert not copy.lock_lost and copy.state == IDLE and copy.request == 1
+    apply_decision(copy, t, SWEEP_START)
+    assert not copy.lock_lost
+
+
+# DECISIONS BEFORE THE FIRST SWEEP START
+
+def test_lock_and_slip_ignored_until_started():
+    fresh = first_copy()
+    restarted = first_copy()
+    lock(restarted, 0)
+    restarted.reset()
+
+    for copy in (fresh, restarted):
+        t = 100
+        for kind in (LOCK, SLIP, LOCK):
+            decision = Decision(1, kind, pack_pair((5, 9)), 0x1234, REPEAT if kind == SLIP else 0)
+            copy.update(t, 0, None, dec_pin=decision)
+            copy.update(t + 1, 0, None)
+            assert copy.dec_out == decision
+            assert copy.rsm == ResamplerPins()
+            assert not copy.started and copy.state == IDLE
+            assert copy.pair is None and copy.pending_slip is None and not copy.buffers
+            t += 2
+
+        t = apply_decision(copy, t, SWEEP_START)
+        assert copy.started and copy.rsm == ResamplerPins(1, 0, 0, 0)
+        lock(copy, t)
+        assert copy.pair == (5, 9)
+
+
+def test_column_copy_reset_before_a_phase_update():
+    length = 3
+    configs = [Config(chain=(length << 8) | p, dwell=64, depth=10, slip_latency=9)
+               for p in range(length)]
+    column = Column(configs)
+    first = column.copies[0]
+    channel = Channel(Transmitter(40, h0=9, k0=20, seed=3), 0.0, tau0=0.2)
+    reset_at = started_at = update = None
+    relayed = []
+    pulses = []
+    for t in range(4600):
+        outputs = column.outputs(t)
+
+        # reset the first copy as a phase update leaves its neighbour
+        passing = outputs[1][1]
+        if reset_at is None and first.state == TRACK and passing.valid and passing.kind == LOCK:
+            first.reset()
+            reset_at, update = t, passing
+        if reset_at is not None:
+            if outputs[0][1].valid:
+                relayed.append((t, outputs[0][1]))
+            if outputs[0][2].phase_valid:
+                pulses.append((t, outputs[0][2]))
+            assert first.state != TRACK and not first.buffers
+
+        column.update(t, outputs, 1, [channel.word(t, 0)] * length)
+        if reset_at is not None and started_at is None and first.state == SWEEP:
+            started_at = t
+        if started_at is not None and t == started_at + 2:
+            break
+
+    assert started_at is not None and first.started
+    assert relayed == [(reset_at + 2, update), (started_at + 1, Decision(1, SWEEP_START, 0, 0, 0))]
+    assert pulses == [(started_at + 1, ResamplerPins(1, 0, 0, 0))]
+
+
 # ELASTIC BUFFER
 
 def bank_reference(alignments, words, extra_at=None):
@@ -322,3 +472,51 @@
     assert decisions[1] == (t_s + 9, Decision(1, LOCK, pack_pair((21, 37)), 0, 0))
     assert pulses == [3, t_s + 9]
     assert column.copies[0].last_peak > 0x8000
+
+
+# RESYNC NEXT TO A HEAD DECISION
+
+def run_head(config, cycles, restart=None):
+    """Decisions of a column of one by arrival cycle, with RESTART taken at the edge of restart."""
+    column = Column([config])
+    head = column.copies[0]
+    channel = Channel(Transmitter(40, h0=21, k0=37, seed=5), 30.0, tau0=0.3)
+    decisions = []
+    for t in range(cycles):
+        outputs = column.outputs(t)
+        if outputs[0][1].valid:
+            decisions.append((t - 1, outputs[0][1]))
+        if t == restart:
+            head.request = 1
+        column.update(t, outputs, 1, [channel.word(t, 0)])
+    return head, decisions
+
+
+def test_no_loop_decision_after_resync_start():
+    config = Config(chain=0x100, dwell=64, depth=38, threshold=0x5F10, loop=0x70201,
+                    slip_latency=8)
+    _, decisions = run_head(config, 4600)
+    locked = next(n for n, (_, d) in enumerate(decisions) if d.kind == LOCK)
+    (_, previous), (due, dropped) = decisions[locked + 2:locked + 4]
+    assert previous.kind == dropped.kind == LOCK and dropped.phase != previous.phase
+
+    # the sweep start reaches the arrival register one cycle before the update
+    head, decisions = run_head(config, due + 20, restart=due - 3)
+    assert [entry for entry in decisions if entry[0] >= due - 1] == \
+        [(due - 1, Decision(1, SWEEP_START, 0, 0, 0))]
+    assert (head.phase >> 8) & 0xFFFF == previous.phase
+    assert head.state == SWEEP and head.word_count == 20
+
+
+def test_no_sweep_end_decision_after_resync_start():
+    config = Config(chain=0x100, dwell=64, depth=9, threshold=0x7E90, loop=0x70201,
+                    slip_latency=8)
+    _, decisions = run_head(config, 4200)
+    due = next(cycle for cycle, d in decisions if d.kind == LOCK)
+
+    # only a take before the sweep start is sent loads the peak
+    for spacing in range(4):
+        head, decisions = run_head(config, due + 20, restart=due - 2 - spacing)
+        assert [entry for entry in decisions if entry[0] >= due - spacing] == \
+            [(due - spacing, Decision(1, SWEEP_START, 0, 0, 0))]
+        assert (head.last_peak is not None) == (spacing == 0), spacing
