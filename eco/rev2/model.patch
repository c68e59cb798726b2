--- a/model/pfs_model.py
+++ b/model/pfs_model.py
@@ -331,6 +331,10 @@ class Copy:
         self.buffers = []
         self.tag_errors = 0
 
+        # sticky status
+        self.lock_lost = False
+        self.clearing = False
+
         # head only
         self.scheduled = {}
         self.last_issue = None
@@ -362,6 +366,15 @@ class Copy:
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
     # LANE ASSIGNMENT
 
     def sweep_lanes(self, pass_index):
@@ -548,8 +561,11 @@ class Copy:
         self.arrivals[t] = self.arrival
         applied = self.arrivals.get(t - 2 * self.position, NO_DECISION)
         next_rsm = ResamplerPins(0, 0, 0, self.rsm_phase)
+        lost = applied.valid and applied.kind in (SWEEP_START, UNLOCK) and self.state == TRACK
         if applied.valid:
             next_rsm = self.apply(t, applied)
+        self.lock_lost = lost or (self.lock_lost and not self.clearing)
+        self.clearing = False
 
         # next arrival
         if self.head:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,8 +5,8 @@ import sys
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from channel import Channel, Resampler, Transmitter  # noqa: E402
-from pfs_model import (DROP, LOCK, PILOT, REPEAT, SLIP, SWEEP_START,  # noqa: E402
-                       UNLOCK, Column, Config, Copy, Decision, ElasticBuffer, ResamplerPins,
+from pfs_model import (DROP, IDLE, LOCK, PILOT, REPEAT, SLIP, SWEEP, SWEEP_START,  # noqa: E402
+                       TRACK, UNLOCK, Column, Config, Copy, Decision, ElasticBuffer, ResamplerPins,
                        derotate, earlier, later, loop_update, pack_pair,
                        partial_energy, tracking_decision, unpack_pair, update_peak)
 
@@ -142,6 +142,94 @@ def test_hypotheses_31_rejected():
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
 # ELASTIC BUFFER
 
 def bank_reference(alignments, words, extra_at=None):
