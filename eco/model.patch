diff -ruN -x __pycache__ a/model/test_top.py b/model/test_top.py
--- a/model/test_top.py
+++ b/model/test_top.py
@@ -192,6 +192,50 @@
             quadrant.take_word(TAG_START_OF_FRAME, 0)
 
 
+class ErrorClear(unittest.TestCase):
+    def broken_rotation(self, top, quadrant):
+        for tag in (0, 1, 0):
+            top.push(quadrant, tag, pack_tile([100] * 8))
+
+    def test_clear_by_first_register(self):
+        top = Top(1, False)
+        self.broken_rotation(top, 0)
+        self.assertTrue(top.error)
+        configure(top, 0, 0x01, 0)
+        self.assertTrue(top.error)
+        configure(top, 0, 0x01, 1)
+        self.assertFalse(top.error)
+
+    def test_clear_by_second_of_pair(self):
+        top = Top(1, False)
+        self.broken_rotation(top, 0)
+        configure(top, 0, 0x00, 0, 0xFFFFFFFE)
+        self.assertTrue(top.error)
+        configure(top, 0, 0x00, 0, 1)
+        self.assertFalse(top.error)
+
+    def test_clear_keeps_pair_write(self):
+        top = Top(1, False)
+        self.broken_rotation(top, 0)
+        configure(top, 0, 0x01, 1, 0x4000)
+        self.assertFalse(top.error)
+        self.assertEqual(top.quadrants[0].staged[0x02], 0x4000)
+        self.assertEqual(top.quadrants[0].active[0x02], 0)
+
+    def test_cause_after_clear_sets_again(self):
+        top = Top(1, False)
+        self.broken_rotation(top, 0)
+        configure(top, 0, 0x01, 1)
+        top.push(0, 0, pack_tile([100] * 8))
+        self.assertTrue(top.error)
+
+    def test_clear_from_other_quadrant(self):
+        top = Top(1, False)
+        self.broken_rotation(top, 2)
+        configure(top, 1, 0x01, 1)
+        self.assertFalse(top.error)
+
+
 class SegmentsDecodeAlone(unittest.TestCase):
     def test_every_segment_decodes_alone(self):
         rng = random.Random(12)
diff -ruN -x __pycache__ a/model/top.py b/model/top.py
--- a/model/top.py
+++ b/model/top.py
@@ -9,6 +9,7 @@
 ROW_MASK = 0xFFFFFFC0
 RESPONSE_OKAY = 0
 
+REG_ERROR_CLEAR = 0x01
 REG_LINE_PITCH = 0x02
 REG_FRAME_SEGMENTS = 0x03
 REG_BASE_LO = (0x04, 0x06, 0x08)
@@ -42,10 +43,15 @@
         self.answered = 0
         self.frame_done = False
         self.errors = []
+        self.cleared = 0
+        self.clear_errors = self.clear
 
     @property
     def error(self):
-        return bool(self.errors)
+        return len(self.errors) > self.cleared
+
+    def clear(self):
+        self.cleared = len(self.errors)
 
     def take_word(self, tag, word):
         if beat_kind(tag) == KIND_CONFIG:
@@ -71,6 +77,8 @@
             self.write_staged(address + 1, next_value)
 
     def write_staged(self, address, value):
+        if address == REG_ERROR_CLEAR and value & 1:
+            self.clear_errors()
         if address in self.staged:
             self.staged[address] = value
 
@@ -144,6 +152,8 @@
     def __init__(self, candidates, two_level_revision, answer_writes=True):
         self.lanes = [Lane(candidates, two_level_revision) for _ in range(LANES)]
         self.quadrants = [Quadrant(answer_writes) for _ in range(LANES)]
+        for quadrant in self.quadrants:
+            quadrant.clear_errors = self.clear_errors
 
     def push(self, quadrant, tag, data):
         output = self.lanes[quadrant].push(tag, data)
@@ -155,6 +165,11 @@
     def error(self):
         return any(quadrant.error for quadrant in self.quadrants)
 
+    # the flag is one for the whole block, so a clear from any quadrant clears every cause
+    def clear_errors(self):
+        for quadrant in self.quadrants:
+            quadrant.clear()
+
     @property
     def frame_done(self):
         return sum(int(quadrant.frame_done) << k for k, quadrant in enumerate(self.quadrants))
