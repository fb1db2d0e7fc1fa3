--- a/model/ipf_model.py
+++ b/model/ipf_model.py
@@ -16,6 +16,7 @@
 TAG_LEAD = 3
 VISIBLE_AFTER = 2
 DROP_APB_CYCLES = 6
+ERROR_APB_CYCLES = 6
 BUSY_APB_CYCLES = 9
 CORE_ASK_APB_CYCLES = 3
 WORD_MAX_NS = 15.0
@@ -84,6 +85,23 @@
         return None
 
 
+class StickyBit:
+    """A STATUS bit held in the core and cleared by a write of 1: the beats
+    that set it, by time and APB edge, and the state of its last clear."""
+
+    def __init__(self, name, position, cause, apb_cycles):
+        self.name = name
+        self.position = position
+        self.cause = cause
+        self.apb_cycles = apb_cycles
+        self.events = []
+        self.clear_start = 0.0
+        self.clear_applied = 0.0
+        self.clear_visible = 0
+        self.clear_waiting = False
+        self.clear_uncertain = False
+
+
 class SlotWorld:
     """One consistent assignment of requests to buffer slots."""
 
@@ -393,12 +411,9 @@
         self.held_req_line = None
         self.held_req_id = None
 
-        self.drops = []
-        self.clear_start = 0.0
-        self.clear_applied = 0.0
-        self.clear_visible = 0
-        self.clear_waiting = False
-        self.clear_uncertain = False
+        self.dropped = StickyBit("FILL_DROPPED", 0, "dropped beat", DROP_APB_CYCLES)
+        self.errored = StickyBit("FILL_ERROR", 2, "accepted beat with l2_fill_error high", ERROR_APB_CYCLES)
+        self.sticky = (self.dropped, self.errored)
         self.settled = False
         self.busy_deadline = None
         self.reset_end_apb = 0
@@ -529,7 +544,8 @@
             model.reset_core(edge)
             self.held_req_line = None
             self.ret_held = 0
-            self.drops = [d for d in self.drops if d[0] > self.edge_time(edge)]
+            for bit in self.sticky:
+                bit.events = [d for d in bit.events if d[0] > self.edge_time(edge)]
             for lookup in self.lookups:
                 if lookup["at"] + LOOKUP_LATENCY >= edge:
                     lookup["skip"] = True
@@ -603,9 +619,11 @@
 
         if "fill" in inputs:
             ident, beat, error, data = inputs["fill"]
+            at = self.edge_time(edge)
             if not model.fill(edge, ident, beat, error, data):
-                at = self.edge_time(edge)
-                self.drops.append((at, self.apb_index(at)))
+                self.dropped.events.append((at, self.apb_index(at)))
+            elif error:
+                self.errored.events.append((at, self.apb_index(at)))
 
         model.tag_catch_up(edge)
         if "tagw" in inputs:
@@ -706,26 +724,28 @@
     # configuration crossing and status
 
     def core_reset_start(self, at):
-        self.clear_start = at
-        self.clear_applied = FAR
-        self.clear_visible = 1 << 30
+        for bit in self.sticky:
+            bit.clear_start = at
+            bit.clear_applied = FAR
+            bit.clear_visible = 1 << 30
         self.settled = False
         self.busy_deadline = None
 
     def core_reset_end(self, at):
         self.reset_end_apb = self.apb_index(at)
-        if not self.clear_waiting:
-            self.clear_applied = at
-        self.clear_visible = self.reset_end_apb + DROP_APB_CYCLES
+        for bit in self.sticky:
+            if not bit.clear_waiting:
+                bit.clear_applied = at
+            bit.clear_visible = self.reset_end_apb + DROP_APB_CYCLES
 
-    def start_transfer(self, done, done_ns, clear):
+    def start_transfer(self, done, done_ns, clears=()):
         if self.settled:
             self.busy_deadline = done + BUSY_APB_CYCLES
             self.confirms.append(done_ns + WORD_MAX_NS)
             self.confirms.sort()
-            if clear:
-                self.clear_applied = done_ns + WORD_MAX_NS
-                self.clear_visible = self.busy_deadline
+            for bit in clears:
+                bit.clear_applied = done_ns + WORD_MAX_NS
+                bit.clear_visible = self.busy_deadline
         else:
             self.busy_deadline = None
         self.settled = False
@@ -741,9 +761,10 @@
                 model.mark_in_range(self.edge, DISTANCE_RESET)
                 self.settled = False
                 self.busy_deadline = None
-                if self.clear_waiting:
-                    self.clear_uncertain = True
-                    self.clear_visible = 1 << 30
+                for bit in self.sticky:
+                    if bit.clear_waiting:
+                        bit.clear_uncertain = True
+                        bit.clear_visible = 1 << 30
             else:
                 self.apb_reset_end = self.apb_index(at)
             self.apb_low = low
@@ -761,14 +782,17 @@
                 model.write_control(wdata)
                 self.config.append((at, model.reg_enable, model.reg_distance))
                 model.mark_in_range(self.edge, self.max_distance(at))
-                self.start_transfer(done, done_ns, False)
-            elif word == 1 and wdata & 1:
-                self.clear_start = at
-                self.clear_applied = FAR
-                self.clear_visible = 1 << 30
-                self.clear_waiting = True
-                self.clear_uncertain = False
-                self.start_transfer(done, done_ns, True)
+                self.start_transfer(done, done_ns)
+            elif word == 1:
+                clears = [bit for bit in self.sticky if (wdata >> bit.position) & 1]
+                for bit in clears:
+                    bit.clear_start = at
+                    bit.clear_applied = FAR
+                    bit.clear_visible = 1 << 30
+                    bit.clear_waiting = True
+                    bit.clear_uncertain = False
+                if clears:
+                    self.start_transfer(done, done_ns, clears)
             return
         if not mapped and rdata != 0:
             self.fail("read of unmapped %03x returned %08x" % (addr, rdata))
@@ -778,10 +802,9 @@
             self.status_read(at, done, rdata)
 
     def status_read(self, at, done, rdata):
-        if rdata >> 2:
+        if rdata >> 3:
             self.fail("STATUS reserved bits read %08x" % rdata)
         busy = (rdata >> 1) & 1
-        dropped = rdata & 1
         self.checked += 1
         if self.busy_deadline is not None and done >= self.busy_deadline and busy:
             self.fail("CONFIG_BUSY reads 1 at %.3f ns, %d APB cycles after the write"
@@ -794,21 +817,24 @@
             self.busy_deadline = None
             self.confirms.append(at)
             self.confirms.sort()
-            if self.clear_waiting:
-                self.clear_waiting = False
-                self.clear_applied = min(self.clear_applied, at)
-                if not self.clear_uncertain:
-                    self.clear_visible = min(self.clear_visible, done)
-
-        drops = [d for d in self.drops if d[0] <= at]
-        must_clear = done >= self.clear_visible and not any(d[0] > self.clear_start for d in drops)
-        must_set = done >= self.apb_reset_end + DROP_APB_CYCLES and \
-            any(d[0] > self.clear_applied and d[1] + DROP_APB_CYCLES <= done for d in drops)
-        self.checked += 1
-        if must_set and not dropped:
-            self.fail("FILL_DROPPED reads 0 at %.3f ns after a dropped beat" % at)
-        if must_clear and dropped:
-            self.fail("FILL_DROPPED reads 1 at %.3f ns with no drop since it was cleared" % at)
+            for bit in self.sticky:
+                if bit.clear_waiting:
+                    bit.clear_waiting = False
+                    bit.clear_applied = min(bit.clear_applied, at)
+                    if not bit.clear_uncertain:
+                        bit.clear_visible = min(bit.clear_visible, done)
+
+        for bit in self.sticky:
+            value = (rdata >> bit.position) & 1
+            events = [d for d in bit.events if d[0] <= at]
+            must_clear = done >= bit.clear_visible and not any(d[0] > bit.clear_start for d in events)
+            setting = [d for d in events if d[0] > bit.clear_applied and d[1] + bit.apb_cycles <= done]
+            must_set = done >= self.apb_reset_end + bit.apb_cycles and setting
+            self.checked += 1
+            if must_set and not value:
+                self.fail("%s reads 0 at %.3f ns after the %s at %.3f ns" % (bit.name, at, bit.cause, setting[0][0]))
+            if must_clear and value:
+                self.fail("%s reads 1 at %.3f ns with no %s since it was cleared" % (bit.name, at, bit.cause))
 
     # lookups, checked once every eviction is known
 
