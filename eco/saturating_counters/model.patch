diff -ruN a/model/dedup_model.py b/model/dedup_model.py
--- a/model/dedup_model.py
+++ b/model/dedup_model.py
@@ -27,6 +27,9 @@
 
 DEFAULT_WINDOW = 0x40
 
+# LOOKUP_COUNT and PACKET_COUNT (the next handle) wrap, DROP_COUNT holds at its top value.
+COUNT_TOP = 0xFFFF
+
 
 def _crc_table():
     table = []
@@ -120,6 +123,14 @@
     return state ^ (packet.length & 0xFFFF)
 
 
+def wrapped(count, events=1):
+    return (count + events) & COUNT_TOP
+
+
+def saturated(count, events=1):
+    return min(count + events, COUNT_TOP)
+
+
 # TIME
 def is_older(first, second):
     difference = (second - first) % TIME_MODULUS
@@ -219,13 +230,15 @@
     def reset(self):
         self.table.clear()
         self.handles = [0] * PORTS
+        self.lookups = 0
+        self.drops = 0
 
     def run_phase(self, streams):
         """Decide one phase, given per-port lists; return decisions in merge order."""
         for stream in streams:
             for packet in stream:
                 packet.handle = self.handles[packet.port]
-                self.handles[packet.port] = (self.handles[packet.port] + 1) & 0xFFFF
+                self.handles[packet.port] = wrapped(self.handles[packet.port])
                 packet.signature = signature(packet, self.mask_ctrl[packet.port])
         merged = merge_order(streams)
         for packet in merged:
@@ -233,6 +246,6 @@
                                              self.window)
             packet.drop = drop
             packet.age = age
-            self.lookups = (self.lookups + 1) & 0xFFFF
-            self.drops = (self.drops + int(drop)) & 0xFFFF
+            self.lookups = wrapped(self.lookups)
+            self.drops = saturated(self.drops, int(drop))
         return merged
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -2,8 +2,9 @@
 import unittest
 
 from model.dedup_model import (
-    KIND_IPV4, KIND_IPV6, KIND_TCP, KIND_UDP, MASK64, TIME_MODULUS, Model, Packet, Table,
-    crc64, crc64_bitwise, is_older, masked_positions, merge_order, signature,
+    COUNT_TOP, KIND_IPV4, KIND_IPV6, KIND_TCP, KIND_UDP, MASK64, PORTS, TIME_MODULUS, Model, Packet,
+    Table, crc64, crc64_bitwise, is_older, masked_positions, merge_order, saturated, signature,
+    wrapped,
 )
 from model.make_cases import CASES, make_content, make_copy
 
@@ -91,6 +92,29 @@
         self.assertEqual(victim, 1)
 
 
+class Counters(unittest.TestCase):
+    def test_limits(self):
+        self.assertEqual(wrapped(COUNT_TOP), 0)
+        self.assertEqual(saturated(0xFFFE), COUNT_TOP)
+        self.assertEqual(saturated(COUNT_TOP), COUNT_TOP)
+        self.assertEqual(saturated(0xFFFB, 4), COUNT_TOP)
+        self.assertEqual(saturated(0xFFFC, 4), COUNT_TOP)
+
+    def test_drops_hold_and_lookups_wrap(self):
+        rng = random.Random(5)
+        model = Model()
+        model.lookups = model.drops = 0xFFFE
+        model.handles[0] = COUNT_TOP
+        content = make_content(rng, 100)
+        streams = [[make_copy(rng, content, port, 1000 + port)] for port in range(PORTS)]
+        model.run_phase(streams)
+        self.assertEqual([stream[0].drop for stream in streams], [False, True, True, True])
+        self.assertEqual((model.drops, model.lookups), (COUNT_TOP, 2))
+        self.assertEqual((streams[0][0].handle, model.handles[0]), (COUNT_TOP, 0))
+        model.reset()
+        self.assertEqual((model.drops, model.lookups, model.handles[0]), (0, 0, 0))
+
+
 class Cases(unittest.TestCase):
     def test_cases_build(self):
         for name, build in CASES.items():
