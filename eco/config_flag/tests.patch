--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -78,6 +78,12 @@
 OLD_NEAR = config_from(COMMIT_OLD, threshold=6, window=[20, 60, 20, 120, 24, 150, 24, 150],
                        weight=[8, 4, 6, 8, 10, 12, 3, 15])
 
+# Sets of the load test. The second commit of a pair changes only the threshold, so events after the
+# pair show whether it was loaded.
+LOADS_FIRST = RESET_NEAR
+LOADS_SECOND = config_from(RESET_NEAR, window=[16, 120, 20, 160, 100, 120, 16, 160])
+LOADS_THIRD = config_from(LOADS_SECOND, threshold=3)
+
 
 def writes(before, after):
     """Ring writes that turn one staging set into another."""
@@ -229,6 +235,99 @@
     return finish(rng, segments + pair, shuffle=False)
 
 
+def wrapped_row_event(rng, config, quadrant):
+    """A count-4 candidate at (0, 0) of a quadrant and a count-4 entry at (31, 127) across its low
+    edge. Row 0 has no row above it, so the entry at row 31 must not remove the candidate."""
+    neighbour = (quadrant - 1) % 4
+    for _ in range(20000):
+        segments = track_segments(rng, config, 0, 128 * quadrant, stereo=())
+        segments += track_segments(rng, config, 31, (128 * quadrant - 1) % 512, stereo=())
+        event = finish(rng, segments)
+        result = model.process_event(event, config)
+        if (quadrant, 0, 0, 4) not in result.candidates[quadrant] or len(result.slots) != 2:
+            continue
+        table = edge_entries(result, neighbour, 1)
+        if table[31] == 4 and table[0] == 0 and table[1] == 0:
+            return event
+    sys.exit("gen_cases: no wrapped row event found")
+
+
+def scan_pair_event(rng, config, cells):
+    """Count-3 bins at cells and no other bin of 3 or more, so that only the first cell in scan
+    order is a maximum."""
+    banks = [0, 2, 4, 6]
+    for _ in range(200000):
+        segments = []
+        for layer in banks:
+            for _ in range(rng.randint(1, 3)):
+                target_row, target_bin = rng.choice(cells)
+                azimuth = 8 * target_bin + rng.randrange(8) + (2 * target_row - 31) * config.slope[layer]
+                segments.append(model.segment_word(layer, azimuth, 7))
+        result = model.process_event(segments + [model.END_WORD], config)
+        high = {key: value for key, value in result.counts.items() if value >= 3}
+        if high == {key: 3 for key in cells} and len(result.slots) == 1:
+            return finish(rng, segments, shuffle=False)
+    sys.exit("gen_cases: no pair of count-3 bins found")
+
+
+def queue_entry_event(rng, config, slots, entry):
+    """Queue entry = (quadrant, bank, class, position) holds a segment of a count-3 track, and the
+    segments after it in the event are far from it, so a stale or lost entry changes the output."""
+    quadrant, bank, klass, position = entry
+    layer = 2 * bank
+    reach = 31 * config.slope[layer]
+    for _ in range(20000):
+        fillers = []
+        while len(fillers) < position:
+            if klass == model.CLASS_UPPER:
+                azimuth = 1024 * ((quadrant + 1) % 4) + rng.randrange(reach)
+            elif klass == model.CLASS_LOWER:
+                azimuth = 1024 * quadrant - 1 - rng.randrange(reach)
+            else:
+                azimuth = 1024 * quadrant + rng.randrange(reach, 1024 - reach)
+            fillers.append(model.segment_word(layer, azimuth % 4096, rng.randint(1, 15)))
+        row = rng.randrange(32)
+        global_bin = 128 * quadrant + rng.randrange(128)
+        axial = [layer] + [other for other in (0, 2, 4, 6) if other != layer][:2]
+        track = track_segments(rng, config, row, global_bin, axial, stereo=())
+        fields = model.segment_fields(track[0])
+        if model.bank_class(quadrant, fields["azimuth"], config.slope[layer]) != klass:
+            continue
+        event = fillers + track + [noise_segment(rng, [1, 3, 5, 7]) for _ in range(4)] + [end_word(rng)]
+        result = model.process_event(event, config, 0, slots)
+        if any(result.bank_overflow) or len(result.slots) == 0:
+            continue
+        words, occupancy = fill_without(event, config, slots, entry)
+        if occupancy.get(entry[:3], 0) == position + 1 and words != result.words:
+            return event
+    sys.exit("gen_cases: no queue entry event found")
+
+
+def far_link_event(rng, config, slots):
+    """Count-4 tracks in quadrants 0 and 1 and a count-3 track in quadrant 2, whose superlayer 4 links
+    a segment 64 units or more from its prediction, so that bit 6 of slot 2's distance reaches the fit."""
+    for _ in range(20000):
+        segments = []
+        for quadrant in range(3):
+            row = rng.randrange(32)
+            global_bin = 128 * quadrant + rng.randrange(12, 116)
+            if quadrant < 2:
+                segments += track_segments(rng, config, row, global_bin, stereo=(1, 3))
+                continue
+            segments += track_segments(rng, config, row, global_bin, (0, 2, 6), stereo=(5, 7))
+            distance = rng.choice([-1, 1]) * rng.randint(64, min(config.window[4], 127))
+            azimuth = 8 * global_bin + 4 + (2 * row - 31) * config.slope[4] + distance
+            segments.append(model.segment_word(4, azimuth % 4096, rng.randint(1, 15)))
+        event = finish(rng, segments)
+        result = model.process_event(event, config, 0, slots)
+        if len(result.tracks) < 3 or result.tracks[2]["bin"] >> 7 != 2:
+            continue
+        link = result.tracks[2]["links"][4]
+        if link is not None and abs(link[1]) & 64 and result.tracks[2]["circle_valid"]:
+            return event
+    sys.exit("gen_cases: no far link event found")
+
+
 def edge_table_event(rng, config, rows, first):
     """Pairs across every quadrant edge whose outcome turns on one edge entry's count."""
     segments = []
@@ -311,6 +410,14 @@
     events.append(right_edge_event(rng, config, slots))
     events.append(forward_event(rng, config))
 
+    # a row 0 candidate against row 31 across the edge, an above neighbour at word bit 23 in
+    # quadrant 2, and a track through the sixth upper-class entry of quadrant 2's bank 0 in half 0
+    events.append(wrapped_row_event(rng, config, 2))
+    events.append(scan_pair_event(rng, config, [(9, 311), (10, 312)]))
+    if len(events) % 2:
+        events.append(random_event(rng, config, rng.randint(1, 4), rng.randint(5, 40)))
+    events.append(queue_entry_event(rng, config, slots, (2, 0, model.CLASS_UPPER, 5)))
+
     # ordinary events after the edge cases
     for _ in range(3):
         events.append(random_event(rng, config, rng.randint(1, 4), rng.randint(5, 40)))
@@ -588,12 +695,16 @@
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
@@ -613,10 +724,10 @@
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
@@ -638,8 +749,10 @@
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
 
@@ -769,12 +882,53 @@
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
+        if config is LOADS_THIRD:
+            case.add(far_link_event(rng, config, slots), config)
+        else:
+            loads_event(config)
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
     case.ring_set(1, DEFAULT, COMMIT_OLD, check=False)
     for _ in range(6):
         case.add(random_event(rng, DEFAULT, rng.randint(2, 5), rng.randint(10, 60)), DEFAULT)
+
+    # With test_mode high: two events after a core reset, then an event of axial segments alone that
+    # a core reset pulse cuts, and an event with eight bank 0 segments in quadrant 0's own class.
+    # A broadcast word left valid by the pulse would overflow that class.
+    case.add(random_event(rng, DEFAULT, rng.randint(2, 5), rng.randint(10, 60)), DEFAULT, loaded=True)
+    case.add(random_event(rng, DEFAULT, rng.randint(2, 5), rng.randint(10, 60)), DEFAULT)
+    case.add(finish(rng, [noise_segment(rng, [0, 2, 4, 6], quality=rng.randint(1, 15)) for _ in range(80)]),
+             DEFAULT)
+    reach = 31 * DEFAULT.slope[0]
+    segments = [model.segment_word(0, rng.randrange(reach, 1024 - reach), rng.randint(1, 15)) for _ in range(8)]
+    segments += track_segments(rng, DEFAULT, rng.randrange(32), 128 + rng.randrange(128))
+    case.add(finish(rng, segments), DEFAULT, loaded=True)
+    case.meta[6] = 6
     cases.append(case)
     return cases
 
