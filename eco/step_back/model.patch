Release 1.6 reference model and case generator, on release 1.4's: each lane's order in the
event builder and its rule 3 for heads behind the window, its self-tests, two segments of the
firstpause run, a lane falling silent and a fragment lost just before the crossing numbers step
back, and two segments of the errors run, late fragments next to a step back.
--- a/model/ilama_model.py
+++ b/model/ilama_model.py
@@ -442,7 +442,9 @@
     meanwhile. A gap behind a head keeps the fragment after it out of the comparison of rule 3
     until then. How long the builder waits for a late or absent lane is a matter of timing,
     which the cases place with their gaps. Each pass of the loop in run() is the end of one
-    wait, and the late and absent marks of the lanes move on at each."""
+    wait, and the late and absent marks of the lanes move on at each. Each lane's order is the
+    crossing of the last fragment it delivered, sent or dropped as late. It is forgotten once
+    the lane has been absent, and when a crossing at or behind it is sent without the lane."""
 
     def __init__(self, config, previous_number=None, last_sent=None):
         self.config = config
@@ -455,6 +457,7 @@
         self.dropped_since_event = False
         self.late = set()
         self.absent = set()
+        self.order = {}
 
     def heads(self, queues):
         heads = {}
@@ -499,6 +502,9 @@
                 break
             # the marks as they stood before this wait ended decide which lanes are present
             enabled = [lane for lane in range(LANES) if self.config.lane_enable >> lane & 1]
+            for lane in self.absent:
+                self.order.pop(lane, None)
+            known = set(self.order)
             present_missing = [lane for lane in enabled if lane not in heads and lane not in self.absent]
             for lane in enabled:
                 if lane in heads:
@@ -513,12 +519,28 @@
                 last = self.last_sent
                 inside = [lane for lane, r in heads.items() if in_window(r.crossing, last)]
                 ahead = [lane for lane, r in heads.items() if ahead_of_window(r.crossing, last)]
+                # a head behind the window at or behind its lane's order starts a new sequence,
+                # unless the lane's own next fragment lies after that order; until that fragment
+                # is seen the step is unconfirmed and the lane is waited for
+                stepped = []
+                for lane, record in heads.items():
+                    behind = self.behind_head(queues[lane])
+                    if (behind_window(record.crossing, last) and lane in self.order
+                            and (record.crossing - self.order[lane] - 1) % 4096 >= 2048
+                            and not (behind is not None
+                                     and (behind.crossing - self.order[lane] - 1) % 4096 < 2048)):
+                        stepped.append(lane)
+                        if behind is None and lane not in self.absent and lane not in present_missing:
+                            present_missing.append(lane)
                 dropped = []
                 for lane, record in sorted(heads.items()):
-                    if behind_window(record.crossing, last):
-                        # kept only when every head is behind and no present lane waits
-                        if inside or ahead or present_missing:
+                    if behind_window(record.crossing, last) and lane not in stepped:
+                        # a late fragment, kept only when no head is inside or ahead of the
+                        # window, no present lane waits, and, if the lane's order is known, no
+                        # other head starts a new sequence
+                        if inside or ahead or present_missing or (stepped and lane in known):
                             dropped.append(lane)
+                            self.order[lane] = record.crossing
                     elif lane in ahead:
                         # the lane's own next fragment shows a corrupted number
                         behind = self.behind_head(queues[lane])
@@ -564,8 +586,13 @@
                 if lane in heads and heads[lane].crossing == crossing:
                     event.blocks.append((lane, heads[lane]))
                     queues[lane].popleft()
+                    self.order[lane] = crossing
                 else:
                     event.blocks.append((lane, None))
+                    # a crossing sent without the lane, at or behind its order, is one that the
+                    # lane passed after the numbers stepped back
+                    if lane in self.order and (crossing - self.order[lane] - 1) % 4096 >= 2048:
+                        del self.order[lane]
             event.dropped = self.dropped_since_event
             self.dropped_since_event = False
             self.events.append(event)
@@ -839,13 +866,21 @@
         print("corrupted crossing before its next fragment is seen: %s" % events)
         failures += 1
 
-    # a crossing corrupted to 512 before the real one lies behind the window and goes at once
+    # a crossing corrupted to 512 before the real one lies behind the window and behind the
+    # lane's order, so it is kept as a step back until the lane's next slot shows it wrong
     crossings = list(range(10, 15))
     builder, events = run_crossings([crossings, crossings, [10, (11 - 512) % 4096, ("gap", 2)] + crossings[2:], crossings])
-    expected = [(10, 10, [], False), (11, 11, [2], True)] + [(c, c, [], False) for c in crossings[2:]]
+    expected = [(10, 10, [], False), (11, 11, [2], False), (12, 12, [], True)]
+    expected += [(c, c, [], False) for c in crossings[3:]]
     if events != expected or builder.drop_groups != [[2]]:
         print("corrupted crossing behind the window: %s" % events)
         failures += 1
+    # seen with its next slot, it goes at once
+    builder, events = run_crossings([crossings, crossings, [10, (11 - 512) % 4096] + crossings[2:], crossings])
+    expected = [(10, 10, [], False), (11, 11, [2], True)] + [(c, c, [], False) for c in crossings[2:]]
+    if events != expected or builder.drop_groups != [[2]]:
+        print("corrupted crossing behind the window, next slot seen: %s" % events)
+        failures += 1
 
     # one corrupted to 1024 after it is kept ahead until the lane's next slot shows it wrong
     builder, events = run_crossings([crossings, [10, 11 + 1024, ("gap", 4), 14], crossings, crossings])
@@ -865,12 +900,36 @@
             print("step back to %d: %s" % (first, events))
             failures += 1
 
-    # the same step with a present lane still waiting drops the heads behind the window
+    # the same step with a present lane still waiting: the heads start a new sequence in their
+    # lanes' order and are kept, and the waiting lane's 90, which comes after 90 was sent, is late
     builder, events = run_crossings([[100, 101, 90]] * 3 + [[100, 101, ("gap", 3), 90]])
-    if events != [(100, 4, [], False), (101, 5, [], False)] or builder.drop_groups != [[0, 1, 2]]:
+    if events != [(100, 4, [], False), (101, 5, [], False), (90, 10, [3], False)] or builder.drop_groups != [[3]]:
         print("step back with a lane waiting: %s" % events)
         failures += 1
 
+    # a lost fragment just before a step back: the other lanes' crossing leaves with a timeout
+    # block as soon as the lane shows its first fragment after the step, and nothing else is lost
+    after = list(range(2990, 3010))
+    lanes = [[3000, 3001] + after] * 4
+    lanes[2] = [3000, ("lost", 3001)] + after
+    builder, events = run_crossings(lanes)
+    expected = [(3000, 8, [], False), (3001, 9, [2], False)]
+    expected += [(c, 10 + (2990 - 10) % 16 + c - 2990, [], False) for c in after]
+    if events != expected or builder.drop_count:
+        print("lost fragment before a step back: %s" % events)
+        failures += 1
+
+    # a lane silent from just before the step: the heads after the step wait for it once and
+    # leave whole, with timeout blocks for it
+    lanes = [[3000, 3001] + after] * 4
+    lanes[2] = [3000]
+    builder, events = run_crossings(lanes)
+    expected = [(3000, 8, [], False), (3001, 9, [2], False)]
+    expected += [(c, 10 + (2990 - 10) % 16 + c - 2990, [2], False) for c in after]
+    if events != expected or builder.drop_count:
+        print("silent lane before a step back: %s" % events)
+        failures += 1
+
     # lanes 0 to 2 alone on 200, then 201 to 212 on every lane
     crossings = list(range(200, 213))
     builder, events = run_crossings([crossings] * 3 + [[("gap", 1)] + crossings[1:]])
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -676,6 +676,16 @@
     case.act(ACT_RESET)
     case.act(ACT_GO, data=2)
     missing_trailer(case, rng, 1)
+
+    # late fragments next to a step back of the numbers
+    next_segment(case, 3)
+    case.act(ACT_RESET)
+    case.act(ACT_GO, data=3)
+    late_before_step(case, rng, 2)
+    next_segment(case, 4)
+    case.act(ACT_RESET)
+    case.act(ACT_GO, data=4)
+    late_onto_step(case, rng, 3)
     end_all(case)
     return case
 
@@ -1067,6 +1077,144 @@
     case.check(REG_STATUS, 0x000F)
 
 
+# Lane cycles between the crossings before the step back and the first crossing after it, about
+# 10,000 core cycles as after a gap of almost one orbit, and between the crossings after it, about
+# 150 core cycles.
+STEP_GAP = 3412
+STEP_PERIOD = 51
+
+
+def step_crossings(rng, case, lanes, first, after, lost=None):
+    """Crossings 3000 and 3001 (event numbers 0 and 1) at `first`, then after the gap the
+    crossings 2990 to 3009 (event numbers 2 to 21), one every STEP_PERIOD lane cycles. `lanes`
+    gives the lanes that send after 3000; `lost` a lane whose fragment of 3001 has bit 15 of its
+    count word set."""
+    for lane, stream in enumerate(case.lanes):
+        stream.fragments = []
+        stream.pad_to(first)
+        stream.fragment(fragment_words(3000, 0, lane_elements(rng, rng.randrange(4))), 3000, 0)
+        if lane not in lanes:
+            continue
+        elements = lane_elements(rng, rng.randrange(4))
+        if lane == lost:
+            stream.fragment(fragment_words(3001, 1, elements, count_word=0x8000 | len(elements)), 3001, 1)
+        else:
+            stream.fragment(fragment_words(3001, 1, elements), 3001, 1)
+        for i, crossing in enumerate(after):
+            stream.pad_to(first + STEP_GAP + i * STEP_PERIOD)
+            stream.fragment(fragment_words(crossing, 2 + i, lane_elements(rng, rng.randrange(4))), crossing,
+                            (2 + i) & 0xF)
+
+
+def lost_before_step(case, rng, segment):
+    """TIMEOUT 20000. Crossing 3000 on every lane; 3001 on lanes 0, 1 and 3, and on lane 2 with
+    bit 15 of its count word set; after a gap of about 10,000 core cycles, as of almost one
+    orbit, the numbers step back to 2990 to 3009 on every lane. 3001 leaves with a timeout block
+    for lane 2 once lane 2 shows 2990, and 2990 to 3009 leave whole, each crossing in one event."""
+    after = list(range(2990, 3010))
+    step_crossings(rng, case, range(4), 0, after, lost=2)
+    records = [records_of(stream, segment) for stream in case.lanes]
+    assert [r.lost for r in records[2]] == [False, True] + [False] * 20
+    builder = Builder(Config())
+    builder.run([items(r) for r in records])
+    expected = [(3000, 0, [], False), (3001, 1, [2], False)]
+    expected += [(c, 2 + i, [], False) for i, c in enumerate(after)]
+    assert crossing_events(builder) == expected, crossing_events(builder)
+    assert builder.drop_count == 0
+    case.section(builder)
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x000F)
+
+
+def silent_before_step(case, rng, segment):
+    """TIMEOUT 4096. Crossing 3000 on every lane, then lane 2 falls silent; 3001 on lanes 0, 1
+    and 3 leaves after TIMEOUT with a timeout block for lane 2; after a gap of about 10,000 core
+    cycles the numbers step back to 2990 to 3009 on lanes 0, 1 and 3. The first wait after the
+    step ends on TIMEOUT, and 2990 to 3009 leave with timeout blocks for lane 2, none dropped."""
+    after = list(range(2990, 3010))
+    step_crossings(rng, case, (0, 1, 3), 0, after)
+    records = [records_of(stream, segment) for stream in case.lanes]
+    builder = Builder(Config())
+    builder.run([items(r) for r in records])
+    expected = [(3000, 0, [], False), (3001, 1, [2], False)]
+    expected += [(c, 2 + i, [2], False) for i, c in enumerate(after)]
+    assert crossing_events(builder) == expected, crossing_events(builder)
+    assert builder.drop_count == 0
+    case.section(builder)
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x040F)
+
+
+def small_fragment(rng, stream, crossing, event):
+    stream.fragment(fragment_words(crossing, event, lane_elements(rng, rng.randrange(4))), crossing, event & 0xF)
+
+
+def late_before_step(case, rng, segment):
+    """TIMEOUT at its reset value. Crossing 100 and 101 on every lane, then the numbers step
+    back to 90 and 91. Lane 3's fragment of 90 comes about 4,700 core cycles after the other
+    lanes', so 90 leaves after TIMEOUT with a timeout block for lane 3. The step sent without the
+    lane is at or behind its order, so lane 3's 90 is a late fragment and is dropped, and 91
+    leaves whole."""
+    for lane, stream in enumerate(case.lanes):
+        stream.fragments = []
+        small_fragment(rng, stream, 100, 0)
+        small_fragment(rng, stream, 101, 1)
+        stream.pad_to(300 if lane != 3 else 1900)
+        small_fragment(rng, stream, 90, 2)
+        stream.pad_to(2000)
+        small_fragment(rng, stream, 91, 3)
+    records = [records_of(stream, segment) for stream in case.lanes]
+    lane_items = [items(r) for r in records]
+    lane_items[3].insert(2, ("gap", 3))
+    builder = Builder(Config())
+    builder.run(lane_items)
+    expected = [(100, 0, [], False), (101, 1, [], False), (90, 2, [3], False), (91, 3, [], True)]
+    assert crossing_events(builder) == expected, crossing_events(builder)
+    assert builder.drop_groups == [[3]], builder.drop_groups
+    case.section(builder)
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x000F)
+
+
+def late_onto_step(case, rng, segment):
+    """TIMEOUT at its reset value. Crossing 3000 on every lane, then 3001 and 3002 on lanes 0, 1
+    and 3, each of which leaves after TIMEOUT with a timeout block for lane 2, whose fragments of
+    3001 and 3002 come late. Then the numbers step back by two, to 3001 to 3005 on every lane.
+    Lane 2's late 3001 is dropped at the wait for 3002, and its late 3002 at the first wait after
+    the step, since the other lanes' heads are steps. Its order is then 3002, so its 3001 of the
+    new sequence is a step too: 3001 to 3005 leave whole, none joined with a late fragment."""
+    after = list(range(3001, 3006))
+    for lane, stream in enumerate(case.lanes):
+        stream.fragments = []
+        small_fragment(rng, stream, 3000, 0)
+        if lane == 2:
+            stream.pad_to(1600)
+            small_fragment(rng, stream, 3001, 1)
+            stream.pad_to(3200)
+            small_fragment(rng, stream, 3002, 2)
+        else:
+            stream.pad_to(50)
+            small_fragment(rng, stream, 3001, 1)
+            stream.pad_to(1700)
+            small_fragment(rng, stream, 3002, 2)
+        for i, crossing in enumerate(after):
+            stream.pad_to(3300 + i * STEP_PERIOD)
+            small_fragment(rng, stream, crossing, 3 + i)
+    records = [records_of(stream, segment) for stream in case.lanes]
+    lane_items = [items(r) for r in records]
+    lane_items[2].insert(1, ("gap", 2))
+    lane_items[2].insert(3, ("gap", 3))
+    builder = Builder(Config())
+    builder.run(lane_items)
+    expected = [(3000, 0, [], False), (3001, 1, [2], False), (3002, 2, [2], True)]
+    expected += [(c, 3 + i, [], i == 0) for i, c in enumerate(after)]
+    assert crossing_events(builder) == expected, crossing_events(builder)
+    assert builder.drop_groups == [[2], [2]], builder.drop_groups
+    case.section(builder)
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x000F)
+
+
 def late_fragment(case, rng, segment):
     """Crossing 100 on lanes 0 to 2 leaves after TIMEOUT with a timeout block for lane 3, whose
     fragment of 100 comes 500 lane cycles later (1,466 core cycles against a TIMEOUT of 800).
@@ -1598,6 +1746,17 @@
     case.act(ACT_WRITE, address=REG_LANE_ENABLE, data=0x3)
     case.act(ACT_GO, data=5)
     rule4_tie(case, rng, 3)
+
+    # a lane falling silent, and a fragment lost, just before the crossing numbers step back
+    next_segment(case, 6)
+    case.act(ACT_RESET)
+    case.act(ACT_GO, data=6)
+    silent_before_step(case, rng, 4)
+    next_segment(case, 7)
+    case.act(ACT_RESET)
+    case.act(ACT_WRITE, address=REG_TIMEOUT, data=20000)
+    case.act(ACT_GO, data=7)
+    lost_before_step(case, rng, 5)
     end_all(case)
     return case
 
