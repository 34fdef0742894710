--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -217,12 +217,12 @@
     sys.exit("gen_cases: no event with %d to %d peak words found" % (low, high))
 
 
-def peak_case(name, slots, rng, low, high):
-    """Seventeen peak events whose busiest quadrant sends low to high peak and edge words, all on the
-    set that one commit of PEAKS gives. Each event's load follows the ring entries in the meta file."""
+def peak_case(name, slots, rng, low, high, events=17):
+    """Peak events whose busiest quadrant sends low to high peak and edge words, all on the set that
+    one commit of PEAKS gives. Each event's load follows the ring entries in the meta file."""
     case = Case(name, slots)
     case.ring_set(1, DEFAULT, PEAKS, check=False)
-    for _ in range(17):
+    for _ in range(events):
         event, words = peak_event(rng, PEAKS, rng.randrange(4), low, high)
         case.add(event, PEAKS)
         case.notes.append(words)
@@ -992,6 +992,9 @@
     # quadrant
     cases.append(peak_case("paced_peaks", slots, random.Random(115), 180, 190))
 
+    # peak load: the same with 240 to 250 peak words, 16 events paced and 16 at full rate
+    cases.append(peak_case("peak_load", slots, random.Random(117), 240, 250, events=32))
+
     # test exit: traffic under the reset values after scan shifting
     rng = random.Random(113)
     case = Case("test_exit", slots)
