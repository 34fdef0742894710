--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -867,6 +867,15 @@
     case = Case("edges", slots)
     for event in edge_events(rng, DEFAULT, slots):
         case.add(event, DEFAULT)
+    # The bench times this event alone in the idle block. Two interior tracks in quadrant 0 and two
+    # superlayer 2 segments near its low edge make bank 1 the last to fill row 0.
+    case.meta[6] = len(case.events)
+    segments = []
+    for index, row in enumerate(rng.sample(range(32), 2)):
+        segments += track_segments(rng, DEFAULT, row, 8 + 14 * index)
+    for azimuth in (8, 40):
+        segments.append(model.segment_word(2, azimuth, rng.randint(1, 15), rng.randrange(256)))
+    case.add(finish(rng, segments), DEFAULT)
     cases.append(case)
 
     # commit: set 1 is committed while idle, set 2 in mid-traffic; every event may switch once
