--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -767,6 +767,23 @@
     return count
 
 
+def traffic_phases(case, rng, first_set, phase_events):
+    """Ring reset in traffic: three phases of full-rate events, each cut by a long ring reset, after zero,
+    two and one commits of sets first_set and first_set + 1. Every event may use the set committed before
+    the reset or the reset values. The bench offers the first events of a phase up to the reset's end and
+    the rest after it. Meta words 8 to 10 give the first event, first_set and the events offered."""
+    case.ring_set(first_set, DEFAULT, COMMIT_OLD, check=False)
+    case.ring_set(first_set + 1, COMMIT_OLD, COMMIT_NEW, check=False)
+    case.meta[8] = len(case.events)
+    case.meta[9] = first_set
+    case.meta[10] = 30
+    for before, commits in ((DEFAULT, 0), (COMMIT_NEW, 2), (COMMIT_OLD, 1)):
+        for index in range(phase_events):
+            config = rng.choice([before, DEFAULT])
+            case.add(random_event(rng, config, rng.randint(2, 4), rng.randint(5, 30)), before, DEFAULT,
+                     loaded=index == 0 and commits > 0)
+
+
 def build(slots):
     cases = []
 
@@ -883,7 +900,8 @@
     cases.append(case)
 
     # loads: two events after each load, the flag on the first. A commit while idle, two commits with no
-    # event between, a commit while a full event comes in, a ring reset and a core reset.
+    # event between, a commit while a full event comes in, a ring reset and a core reset. Then the ring
+    # reset in traffic on sets 5 and 6, whose first phase has no load before it.
     rng = random.Random(114)
     case = Case("loads", slots)
     case.ring_set(1, DEFAULT, LOADS_FIRST, check=False)
@@ -908,6 +926,15 @@
     loads_event(DEFAULT, loaded=True)
     loads_event(DEFAULT)
     case.meta[6] = 6
+    phase_events = 38
+    traffic_phases(case, random.Random(115), 5, phase_events)
+    case.meta[7] = phase_events
+    cases.append(case)
+
+    # ring reset in traffic: the same phases alone, from power-up
+    case = Case("ring_reset_traffic", slots)
+    traffic_phases(case, random.Random(115), 1, phase_events)
+    case.meta[7] = phase_events
     cases.append(case)
 
     # test exit: traffic under the reset values after scan shifting
