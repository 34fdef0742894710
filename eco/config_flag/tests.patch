--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -78,6 +78,12 @@
 OLD_NEAR = config_from(COMMIT_OLD, threshold=6, window=[20, 60, 20, 120, 24, 150, 24, 150],
                        weight=[8, 4, 6, 8, 10, 12, 3, 15])
 
+# Sets of the load test. The second commit of a pair changes only the threshold, so events after the
+# pair show whether it was loaded.
+LOADS_FIRST = RESET_NEAR
+LOADS_SECOND = config_from(RESET_NEAR, window=[16, 120, 20, 160, 24, 120, 16, 160])
+LOADS_THIRD = config_from(LOADS_SECOND, threshold=3)
+
 
 def writes(before, after):
     """Ring writes that turn one staging set into another."""
@@ -588,12 +594,16 @@
         self.slots = slots
         self.events = []
         self.configs = []
+        self.loaded = []
         self.ring = []
         self.meta = {}
 
-    def add(self, event, first, second=None):
+    def add(self, event, first, second=None, loaded=False):
+        """loaded marks an event that a configuration load comes before. The first event of every case
+        follows the load after power-up."""
         self.events.append(event)
         self.configs.append((first, second if second is not None else first))
+        self.loaded.append(loaded or len(self.events) == 1)
 
     def ring_set(self, number, before, after, check=True, extra=()):
         """Writes that turn one staging set into another, then reads of every register."""
@@ -613,10 +623,10 @@
     def write(self, directory):
         words = []
         expected = ([], [])
-        for event, configs in zip(self.events, self.configs):
+        for event, configs, loaded in zip(self.events, self.configs, self.loaded):
             words += event
             for index in range(2):
-                result = model.process_event(event, configs[index], 0, self.slots)
+                result = model.process_event(event, configs[index], 0, self.slots, loaded)
                 expected[index].extend(result.words)
         meta = [0] * META_WORDS
         meta[0] = self.slots
@@ -638,8 +648,10 @@
                     handle.write("%0*x\n" % (digits, value))
 
         dump("seg", words, 8, "segment words of every event in order")
-        dump("exp0", expected[0], 16, "expected words under each event's first configuration, event number 0")
-        dump("exp1", expected[1], 16, "expected words under each event's second configuration, event number 0")
+        dump("exp0", expected[0], 16,
+             "expected words under each event's first configuration, event number 0, flag after the case's loads")
+        dump("exp1", expected[1], 16,
+             "expected words under each event's second configuration, event number 0, flag after the case's loads")
         dump("meta", meta, 8, "sizes, phase marks and ring entries (kind, set, address, data)")
         return words, expected
 
@@ -769,6 +781,31 @@
     case.meta[8] = sweep
     cases.append(case)
 
+    # loads: two events after each load, the flag on the first. A commit while idle, two commits with no
+    # event between, a commit while a full event comes in, a ring reset and a core reset.
+    rng = random.Random(114)
+    case = Case("loads", slots)
+    case.ring_set(1, DEFAULT, LOADS_FIRST, check=False)
+    case.ring_set(2, LOADS_FIRST, LOADS_SECOND, check=False)
+    case.ring_set(3, LOADS_SECOND, LOADS_THIRD, check=False)
+    case.ring_set(4, LOADS_THIRD, COMMIT_OLD, check=False)
+
+    def loads_event(config, loaded=False):
+        case.add(random_event(rng, config, rng.randint(1, 4), rng.randint(5, 30)), config, loaded=loaded)
+
+    for config in (DEFAULT, LOADS_FIRST, LOADS_THIRD):
+        loads_event(config, loaded=True)
+        loads_event(config)
+    case.add(full_event(rng, LOADS_THIRD, rng.randint(2, 4)), LOADS_THIRD)
+    loads_event(COMMIT_OLD, loaded=True)
+    # the ring reset's load is the only one before an empty event, so its flag stands alone in the trailer
+    case.add([end_word(rng)], DEFAULT, loaded=True)
+    loads_event(DEFAULT)
+    loads_event(DEFAULT, loaded=True)
+    loads_event(DEFAULT)
+    case.meta[6] = 6
+    cases.append(case)
+
     # test exit: traffic under the reset values after scan shifting
     rng = random.Random(113)
     case = Case("test_exit", slots)
