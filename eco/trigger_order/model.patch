Release 1.10 reference model and case generator, on release 1.8's. A head with the crossing of
another lane's stepped head is stepped too. Rule 4 takes the order from the heads' event numbers
(a head 1 to 7 numbers after a different head comes later) when a next slot is missing, when no
next slot shows another head or when the next slots would set every head aside, and sets no head
aside when the event numbers would set aside every head. With its self-tests come new segments of
the latency run (skewed lanes after a gap of one orbit, and a corrupted crossing number inside the
window beside a head that is stepped only through another lane's and has no next slot), the slip
run (the same after one orbit less five crossings with lanes 1 and 2 ahead, and a fragment lost
at the first crossing after rst_n before a step back by one crossing), the lanes run (the same
before a step back to 2990, with TIMEOUT 9,974 ending the first wait between the lanes) and the
errors run (heads shown both ways with equal event numbers, event numbers that would set every
head aside, a rule 4 tie with event numbers 8 apart, next slots seen on some lanes only when the
wait ends on TIMEOUT, event numbers equal and 8 apart among three crossings, and skewed lanes
after one orbit less one crossing with lane 2's fragment lost before the gap). Errors segment 4
and firstpause segment 3 follow the new rule 4.
--- a/model/ilama_model.py
+++ b/model/ilama_model.py
@@ -523,16 +523,21 @@
                 # unless the lane's own next fragment lies after that order; until that fragment
                 # is seen the step is unconfirmed, and the lane is waited for while another head
                 # lies inside the window
-                stepped = []
+                own_step = []
                 for lane, record in heads.items():
                     behind = self.behind_head(queues[lane])
                     if (behind_window(record.crossing, last) and lane in self.order
                             and (record.crossing - self.order[lane] - 1) % 4096 >= 2048
                             and not (behind is not None
                                      and (behind.crossing - self.order[lane] - 1) % 4096 < 2048)):
-                        stepped.append(lane)
+                        own_step.append(lane)
                         if behind is None and inside and lane not in self.absent and lane not in present_missing:
                             present_missing.append(lane)
+
+                # a head with the crossing of another lane's stepped head is stepped too, whether
+                # or not its own next fragment has arrived
+                stepped = [lane for lane, record in heads.items() if lane in own_step
+                           or any(other != lane and heads[other].crossing == record.crossing for other in own_step)]
                 dropped = []
                 for lane, record in sorted(heads.items()):
                     if behind_window(record.crossing, last) and lane not in stepped:
@@ -556,17 +561,31 @@
                 if not inside:
                     self.mode = "resync"
             if self.mode in ("reset", "resync"):
-                # a head whose crossing another lane shows in its next slot, behind a different
+                # A head whose crossing another lane shows in its next slot, behind a different
                 # head, comes after that lane's head in trigger order: it is neither chosen nor
-                # dropped; when that leaves no head, none is set aside
-                later = set()
+                # dropped. The next slots give the order only when every lane whose head differs
+                # from another shows its next slot and some head is left. Otherwise a head 1 to 7
+                # event numbers after a different head comes later, and when that leaves no head,
+                # none is set aside.
+                later_next = set()
+                later_event = set()
+                pending = False
                 for lane, record in heads.items():
                     for other, other_record in heads.items():
+                        if other == lane or other_record.crossing == record.crossing:
+                            continue
                         behind = self.behind_head(queues[other])
-                        if (other != lane and other_record.crossing != record.crossing
-                                and behind is not None and behind.crossing == record.crossing):
-                            later.add(lane)
-                if not set(heads) - later:
+                        if behind is None:
+                            pending = True
+                        elif behind.crossing == record.crossing:
+                            later_next.add(lane)
+                        if 1 <= (record.event - other_record.event) % 16 <= 7:
+                            later_event.add(lane)
+                if not pending and later_next and set(heads) - later_next:
+                    later = later_next
+                elif set(heads) - later_event:
+                    later = later_event
+                else:
                     later = set()
                 best = None
                 for lane in sorted(set(heads) - later):
@@ -840,10 +859,14 @@
     for lane in lane_items:
         out = []
         for item in lane:
-            if isinstance(item, tuple):
-                out.append(("gap", item[1]) if item[0] == "gap" else ("frag", record(item[1], lost=True)))
-            else:
+            if not isinstance(item, tuple):
                 out.append(("frag", record(item)))
+            elif item[0] == "gap":
+                out.append(("gap", item[1]))
+            elif item[0] == "lost":
+                out.append(("frag", record(item[1], lost=True)))
+            else:
+                out.append(("frag", record(*item)))
         items.append(out)
     builder = Builder(config or Config())
     builder.run(items)
@@ -963,16 +986,91 @@
         print("lost first fragment before a long step back: %s" % events)
         failures += 1
 
+    # a fragment lost at the first crossing after rst_n, just before a step back by one crossing:
+    # the next slots point both ways, so the event numbers give the order, and 3000 leaves first
+    # with a timeout block for lane 2; then 2999 to 3018 leave whole, each crossing once
+    after = [(2999 + i, 1 + i) for i in range(20)]
+    lanes = [[(3000, 0)] + after] * 4
+    lanes[2] = [("lost", 3000)] + after
+    builder, events = run_crossings(lanes)
+    expected = [(3000, 0, [2], False)] + [(c, e, [], False) for c, e in after]
+    if events != expected or builder.drop_count:
+        print("lost first fragment before a step back by one: %s" % events)
+        failures += 1
+
+    # the same before a step back to 2990 when the wait ends on TIMEOUT before lanes 0, 1 and 3
+    # show their next slot and before lane 2 shows its own: the event numbers give the order
+    after = [(2990 + i, 1 + i) for i in range(20)]
+    lanes = [[(3000, 0), ("gap", 1)] + after] * 4
+    lanes[2] = [("lost", 3000), after[0], ("gap", 1)] + after[1:]
+    builder, events = run_crossings(lanes)
+    expected = [(3000, 0, [2], False)] + [(c, e, [], False) for c, e in after]
+    if events != expected or builder.drop_count:
+        print("lost first fragment before a step back, next slots missing: %s" % events)
+        failures += 1
+
     # two lanes that show each other's head in their next slot (0, 4095, 0 with lane 1's first 0
-    # lost): no head is set aside, and rule 4 takes 4095, whose window holds 0; lane 1's second 0
-    # then joins the first 0 of the others, and their 4095 and second 0 leave again (a limit)
-    lanes = [[0, 4095, 0]] * 4
-    lanes[1] = [("lost", 0), 4095, 0]
+    # lost): the event numbers 0, 1 and 2 set lane 1's 4095 aside, so 0 leaves first with a
+    # timeout block for lane 1, and 4095 and 0 follow whole
+    lanes = [[(0, 0), (4095, 1), (0, 2)]] * 4
+    lanes[1] = [("lost", 0), (4095, 1), (0, 2)]
     builder, events = run_crossings(lanes)
-    if [(e[0], e[2]) for e in events] != [(4095, [0, 2, 3]), (0, []), (4095, [1]), (0, [1])]:
+    if events != [(0, 0, [1], False), (4095, 1, [], False), (0, 2, [], False)] or builder.drop_count:
         print("heads shown in each other's next slot: %s" % events)
         failures += 1
 
+    # the same with equal event numbers, which give no order either: no head is set aside, and
+    # rule 4 takes 4095, whose window holds 0; lane 1's second 0 then joins the first 0 of the
+    # others, and their 4095 and second 0 leave again (a limit)
+    lanes = [[(0, 5), (4095, 5), (0, 5)]] * 4
+    lanes[1] = [("lost", 0), (4095, 5), (0, 5)]
+    builder, events = run_crossings(lanes)
+    if [(e[0], e[2]) for e in events] != [(4095, [0, 2, 3]), (0, []), (4095, [1]), (0, [1])]:
+        print("heads shown in each other's next slot, equal event numbers: %s" % events)
+        failures += 1
+
+    # event numbers 0, 5 and 10 on three crossings after rst_n: each head is 5 after another, so
+    # none is set aside, and 100, whose window holds the others, leaves first
+    lanes = [[(100, 0)], [(105, 5)], [(110, 10)], [(100, 0)]]
+    builder, events = run_crossings(lanes)
+    if events != [(100, 0, [1, 2], False), (105, 1, [0, 2, 3], False), (110, 2, [0, 1, 3], False)]:
+        print("event numbers around the circle: %s" % events)
+        failures += 1
+    # lanes 0 and 1 alone on 10 and 200: event numbers 8 apart give no order, so 10, whose window
+    # holds nothing, wins the tie and 200 is dropped; 7 apart set 200 aside, and it leaves after 10
+    two_lanes = Config(lane_enable=0x3)
+    builder, events = run_crossings([[(10, 11), (201, 4)], [(200, 3), (201, 4)], [], []], two_lanes)
+    if events != [(10, 11, [1], True), (201, 20, [], False)]:
+        print("event numbers 8 apart: %s" % events)
+        failures += 1
+    builder, events = run_crossings([[(10, 12), (201, 4)], [(200, 3), (201, 4)], [], []], two_lanes)
+    if events != [(10, 12, [1], False), (200, 19, [0], False), (201, 20, [], False)] or builder.drop_count:
+        print("event numbers 7 apart: %s" % events)
+        failures += 1
+
+    # skewed lanes after a gap of one orbit: lane 2 shows 3002 behind its 3001, the others'
+    # 3002 has not arrived. Their 3001 starts a new sequence, so lane 2's 3001 does too, and
+    # 3001 leaves whole, as it does when every lane shows its 3002.
+    for first in (3001, 2996):
+        later = [(first, 2), (3002, 3)] + [(3003 + i, 4 + i) for i in range(8)]
+        lanes = [[(3000, 0), (3001, 1), later[0], ("gap", 3)] + later[1:]] * 4
+        lanes[2] = [(3000, 0), (3001, 1)] + later
+        expected = [(3000, 0, [], False), (3001, 1, [], False)] + [(c, e, [], False) for c, e in later]
+        for hidden in (True, False):
+            builder, events = run_crossings(lanes if hidden else [lanes[2]] * 4)
+            if events != expected or builder.drop_count:
+                print("skewed lanes after a gap, first crossing %d: %s" % (first, events))
+                failures += 1
+    # lane 2's 3001 lost before the gap, and 3000 after it, which comes after 3001 has left
+    later = [(3000, 2), (3002, 3)] + [(3003 + i, 4 + i) for i in range(8)]
+    lanes = [[(3000, 0), (3001, 1), later[0], ("gap", 3)] + later[1:]] * 4
+    lanes[2] = [(3000, 0), ("lost", 3001), ("gap", 2)] + later
+    builder, events = run_crossings(lanes)
+    expected = [(3000, 0, [], False), (3001, 1, [2], False)] + [(c, e, [], False) for c, e in later]
+    if events != expected or builder.drop_count:
+        print("skewed lanes after a gap with a lost fragment before it: %s" % events)
+        failures += 1
+
     # lanes 0 to 2 alone on 200, then 201 to 212 on every lane
     crossings = list(range(200, 213))
     builder, events = run_crossings([crossings] * 3 + [[("gap", 1)] + crossings[1:]])
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -411,8 +411,20 @@
     case.act(ACT_RESET)
     case.act(ACT_GO, data=3)
     step_latency(case, rng, 2, 2000, follow=True)
+
+    # skewed lanes after a gap of one orbit
+    next_segment(case, 4)
+    case.act(ACT_RESET)
+    case.act(ACT_GO, data=4)
+    skewed_orbit(case, rng, 3, 3001)
+
+    # a crossing inside the window beside stepped heads without a next slot
+    next_segment(case, 5)
+    case.act(ACT_RESET)
+    case.act(ACT_GO, data=5)
+    inside_beside_step(case, rng, 4)
     end_all(case)
-    case.params[P_LATENCY] = len(plans) + 2
+    case.params[P_LATENCY] = len(plans) + 3
     return case
 
 
@@ -739,11 +751,45 @@
     case.act(ACT_GO, data=4)
     late_onto_step(case, rng, 3)
 
-    # two lanes that hold each other's head crossing in their next slot after rst_n
+    # two lanes that hold each other's head crossing in their next slot after rst_n, with the
+    # event numbers of the triggers and with equal ones
     next_segment(case, 5)
     case.act(ACT_RESET)
     case.act(ACT_GO, data=5)
     heads_shown_both_ways(case, rng, 4)
+    next_segment(case, 6)
+    case.act(ACT_RESET)
+    case.act(ACT_GO, data=6)
+    heads_shown_both_ways(case, rng, 5, numbers=(5, 5, 5))
+
+    # event numbers that would set every head aside, and two heads 8 event numbers apart
+    next_segment(case, 7)
+    case.act(ACT_RESET)
+    case.act(ACT_GO, data=7)
+    event_circle(case, rng, 6)
+    next_segment(case, 8)
+    case.act(ACT_RESET)
+    case.act(ACT_WRITE, address=REG_LANE_ENABLE, data=0x3)
+    case.act(ACT_GO, data=8)
+    rule4_tie(case, rng, 7, first_number=11)
+
+    # next slots seen on some lanes only when the wait ends on TIMEOUT, and event numbers equal
+    # and 8 apart among three crossings
+    next_segment(case, 9)
+    case.act(ACT_RESET)
+    case.act(ACT_WRITE, address=REG_TIMEOUT, data=400)
+    case.act(ACT_GO, data=9)
+    next_slots_in_part(case, rng, 8)
+    next_segment(case, 10)
+    case.act(ACT_RESET)
+    case.act(ACT_GO, data=10)
+    event_edges(case, rng, 9)
+
+    # skewed lanes after a gap of one orbit less one crossing, lane 2's fragment lost before it
+    next_segment(case, 11)
+    case.act(ACT_RESET)
+    case.act(ACT_GO, data=11)
+    skewed_orbit(case, rng, 10, 3000, lost=True)
     end_all(case)
     return case
 
@@ -911,6 +957,18 @@
     case.act(ACT_WRITE, address=REG_TIMEOUT, data=3000)
     case.act(ACT_GO, data=3)
     payload_lock(case, rng, 2)
+
+    # skewed lanes after a gap of one orbit less five crossings, lane 1 also ahead, and a
+    # fragment lost at the first crossing after rst_n just before a step back by one crossing
+    next_segment(case, 4)
+    case.act(ACT_RESET)
+    case.act(ACT_GO, data=4)
+    skewed_orbit(case, rng, 3, 2996, ahead={1: 12, 2: SKEW_LEAD})
+    next_segment(case, 5)
+    case.act(ACT_RESET)
+    case.act(ACT_WRITE, address=REG_TIMEOUT, data=20000)
+    case.act(ACT_GO, data=5)
+    lost_first_before_step(case, rng, 4, first_after=2999)
     end_all(case)
     return case
 
@@ -1098,9 +1156,10 @@
     case.setup.append((REG_TIMEOUT, timeout))
 
     # after rst_n: a fragment lost before a jump of the crossing numbers, a late fragment of a
-    # sent crossing, and a late lane that is waited for again
+    # sent crossing, a late lane that is waited for again, and a fragment lost at the first
+    # crossing just before a step back, with the wait ending on TIMEOUT between the lanes
     for segment, (scenario, segment_timeout) in enumerate(((lost_before_jump, 2000), (late_fragment, 800),
-                                                          (late_lane, 400)), 1):
+                                                          (late_lane, 400), (lost_first_timeout, 9974)), 1):
         next_segment(case, segment + 1)
         case.act(ACT_RESET)
         case.act(ACT_WRITE, address=REG_TIMEOUT, data=segment_timeout)
@@ -1203,14 +1262,17 @@
     case.check(REG_STATUS, 0x040F)
 
 
-def lost_first_before_step(case, rng, segment):
+def lost_first_before_step(case, rng, segment, first_after=2990):
     """TIMEOUT 20000. From rst_n, crossing 3000 (event number 0) on every lane with up to three
     elements, lane 2's with bit 15 of its count word set; after a gap of about 10,000 core cycles
-    the numbers step back to 2990 to 3009 (event numbers 1 to 20) on every lane, one every
-    STEP_PERIOD lane cycles. The other lanes' next slots show 2990 after their 3000, so 3000
-    leaves first with a timeout block for lane 2, and 2990 to 3009 leave whole, each crossing in
-    one event."""
-    after = list(range(2990, 3010))
+    the numbers step back to `first_after` and the 19 crossings after it (event numbers 1 to 20)
+    on every lane, one every STEP_PERIOD lane cycles. From 2990 the other lanes' next slots show
+    2990 after their 3000 and lane 2's shows 2991, so the next slots give the order. From 2999
+    they point both ways, 2999 behind 3000 on lanes 0, 1 and 3 and 3000 behind 2999 on lane 2,
+    and the event numbers give it: lane 2's 2999 is one trigger after 3000. Either way 3000
+    leaves first with a timeout block for lane 2, and the crossings after the step leave whole,
+    each in one event."""
+    after = list(range(first_after, first_after + 20))
     for lane, stream in enumerate(case.lanes):
         stream.fragments = []
         elements = lane_elements(rng, rng.randrange(4))
@@ -1231,6 +1293,182 @@
     case.check(REG_STATUS, 0x000F)
 
 
+def lost_first_timeout(case, rng, segment):
+    """TIMEOUT 9974. From rst_n, crossing 3000 (event number 0) on lanes 0, 1 and 3, and on lane 2
+    with bit 15 of its count word set. After a gap of about 10,000 core cycles the numbers step
+    back to 2990 to 3009 (event numbers 1 to 20), one every STEP_PERIOD lane cycles, with lane 2
+    17 crossings (50 core cycles) ahead. Lane 2's 2990 completes about 9,950 core cycles after the
+    other lanes' 3000 and theirs about 10,000 cycles after it, so the wait ends on TIMEOUT between
+    them, before any lane shows its next slot. The event numbers give the order: 3000 leaves first
+    with a timeout block for lane 2, and 2990 to 3009 leave whole, each crossing in one event."""
+    after = list(range(2990, 3010))
+
+    # lane cycles of the trailers of 3000 and of the other lanes' 2990
+    first_trailer = 20
+    step_trailer = first_trailer + STEP_GAP - 1
+    for lane, stream in enumerate(case.lanes):
+        stream.fragments = []
+        elements = lane_elements(rng, rng.randrange(4))
+        count_word = 0x8000 | len(elements) if lane == 2 else None
+        words = fragment_words(3000, 0, elements, count_word=count_word)
+        stream.pad_to(first_trailer - len(words) + 1)
+        stream.fragment(words, 3000, 0)
+        lead = 17 if lane == 2 else 0
+        for i, crossing in enumerate(after):
+            words = fragment_words(crossing, 1 + i, lane_elements(rng, rng.randrange(4)))
+            stream.pad_to(step_trailer - lead + i * STEP_PERIOD - len(words) + 1)
+            stream.fragment(words, crossing, 1 + i)
+    records = [records_of(stream, segment) for stream in case.lanes]
+    assert [r.lost for r in records[2]] == [True] + [False] * 20
+    expected = [(3000, 0, [2], False)] + [(c, 1 + i, [], False) for i, c in enumerate(after)]
+
+    # the same outcome whether or not the next slots are seen when the first wait ends
+    for hidden in (True, False):
+        lane_items = [items(r) for r in records]
+        if hidden:
+            for lane in range(4):
+                lane_items[lane].insert(2 if lane == 2 else 1, ("gap", 1))
+        builder = Builder(Config())
+        builder.run(lane_items)
+        assert crossing_events(builder) == expected, crossing_events(builder)
+        assert builder.drop_count == 0
+    case.section(builder)
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x000F)
+
+
+# Lane cycles in one orbit of 3,564 crossings (88.9 us), and the lead of lane 2 over the other
+# lanes in the skewed runs after such a gap (53 core cycles)
+ORBIT = 3564
+SKEW_LEAD = 18
+
+
+def skewed_orbit(case, rng, segment, first_after, lost=False, ahead=None):
+    """TIMEOUT at its reset value, the lanes in `ahead` (lane 2 by SKEW_LEAD crossings unless given)
+    that many crossings ahead of the others throughout. Crossings 3000 (event number 0, two
+    elements) and 3001 (event number 1) leave in turn. After a gap of one orbit, less 3001 -
+    `first_after` crossings, come `first_after` (event number 2, one element) and 3002 (event
+    number 3, no elements) back to back, and then 3003 to 3010 (event numbers 4 to 11), one every
+    STEP_PERIOD lane cycles. With `lost`, lane 2's 3001 has bit 15 of its count word set, and 3001
+    leaves after TIMEOUT with a timeout block for lane 2. When the last lanes' `first_after`
+    completes, the lanes ahead already show 3002 behind their own, and the last lanes' 3002 has
+    not arrived. Their heads start a new sequence, so the heads of the same crossing on the lanes
+    ahead do too: `first_after` leaves whole, numbered 2, and nothing is dropped."""
+    if ahead is None:
+        ahead = {2: SKEW_LEAD}
+    later = [(first_after, 2, 1), (3002, 3, 0)] + [(3003 + i, 4 + i, rng.randrange(4)) for i in range(8)]
+    for lane, stream in enumerate(case.lanes):
+        stream.fragments = []
+        lead = max(ahead.values()) - ahead.get(lane, 0)
+        stream.pad_to(lead)
+        stream.fragment(fragment_words(3000, 0, lane_elements(rng, 2)), 3000, 0)
+        stream.pad_to(lead + STEP_PERIOD)
+        elements = lane_elements(rng, rng.randrange(4))
+        count_word = 0x8000 | len(elements) if lost and lane == 2 else None
+        stream.fragment(fragment_words(3001, 1, elements, count_word=count_word), 3001, 1)
+        start = lead + STEP_PERIOD + ORBIT - (3001 - first_after)
+        for i, (crossing, event, count) in enumerate(later):
+            if i < 2:
+                stream.pad_to(max(stream.cycle, start + crossing - first_after))
+            else:
+                stream.pad_to(start + 3002 - first_after + (i - 1) * STEP_PERIOD)
+            stream.fragment(fragment_words(crossing, event, lane_elements(rng, count)), crossing, event)
+    records = [records_of(stream, segment) for stream in case.lanes]
+    assert [r.lost for r in records[2]] == [False, lost] + [False] * len(later)
+    expected = [(3000, 0, [], False), (3001, 1, [2] if lost else [], False)]
+    expected += [(crossing, event, [], False) for crossing, event, _ in later]
+
+    # the same outcome whether or not the other lanes' 3002 is seen when the wait ends
+    for hidden in (True, False):
+        lane_items = [items(r) for r in records]
+        if lost:
+            lane_items[2].insert(2, ("gap", 2))
+        if hidden:
+            for lane in range(4):
+                if lane not in ahead:
+                    lane_items[lane].insert(3, ("gap", 3))
+        builder = Builder(Config())
+        builder.run(lane_items)
+        assert crossing_events(builder) == expected, crossing_events(builder)
+        assert builder.drop_count == 0
+    case.section(builder)
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x000F)
+
+
+# Lane 3's lag behind the other lanes and lane 2's elements in its fragment of 1490 in the
+# segment with a crossing inside the window beside stepped heads
+INSIDE_LAG = 16
+INSIDE_LONG = 40
+
+
+def inside_beside_step(case, rng, segment):
+    """TIMEOUT at its reset value, lane 3 INSIDE_LAG crossings behind the other lanes. From rst_n,
+    crossing 1500 (event number 0) on every lane, lane 2's with bit 15 of its count word set, so
+    1500 leaves after TIMEOUT with a timeout block for lane 2 and lane 2 has no order. After a gap
+    of one orbit less 20 crossings come 1480 and 1490 (event numbers 1 and 2), 10 crossings apart,
+    and then 1491 and 1492 back to back. Lane 3's fragment of 1480 carries the corrupted crossing
+    number 1512, inside the window, and completes last. Lanes 0 and 1 then hold 1480 with 1490
+    behind it, at or behind their order 1500, and lane 2 holds 1480 with its fragment of 1490
+    (INSIDE_LONG elements) still arriving. Lane 2's head is a stepped head only through the other
+    lanes' heads, so the builder does not wait for its next slot, and 1512 leaves at once with
+    lane 3's block alone. Then 1480 leaves by rule 4 (numbered 17) with a timeout block for lane
+    3, and 1490 to 1492 leave whole."""
+    before = 1500
+    first = 1480
+    second = 1490
+    corrupted = 1512
+    after = [1491, 1492]
+    start = 20
+    step = start + ORBIT - (before - first)
+    for lane, stream in enumerate(case.lanes):
+        stream.fragments = []
+        lag = INSIDE_LAG if lane == 3 else 0
+        elements = lane_elements(rng, rng.randrange(4))
+        count_word = 0x8000 | len(elements) if lane == 2 else None
+        stream.pad_to(start + lag)
+        stream.fragment(fragment_words(before, 0, elements, count_word=count_word), before, 0)
+        stream.pad_to(step + lag)
+        if lane == 3:
+            stream.fragment(fragment_words(corrupted, 1, lane_elements(rng, 2, 64)), corrupted, 1)
+            stream.command(CMD_ALIGN, corrupted)
+        else:
+            small_fragment(rng, stream, first, 1)
+        stream.pad_to(max(stream.cycle, step + second - first + lag))
+        count = INSIDE_LONG if lane == 2 else rng.randrange(4)
+        stream.fragment(fragment_words(second, 2, lane_elements(rng, count)), second, 2)
+        for i, crossing in enumerate(after):
+            small_fragment(rng, stream, crossing, 3 + i)
+
+    # lanes 0 and 1 show their next slot and lane 2 its head, but not its next slot, before
+    # lane 3's trailer
+    trailer = {lane: {(c, e): end for c, e, _, end in stream.fragments}
+               for lane, stream in enumerate(case.lanes)}
+    last = trailer[3][(corrupted, 1)]
+    assert all(trailer[lane][(second, 2)] + 4 <= last for lane in (0, 1))
+    assert trailer[2][(first, 1)] + 4 <= last
+    assert trailer[2][(second, 2)] >= last + 30
+
+    records = [records_of(stream, segment) for stream in case.lanes]
+    assert [r.lost for r in records[2]] == [True] + [False] * 4
+    expected = [(before, 0, [2], False), (corrupted, 1, [0, 1, 2], False), (first, 17, [3], False)]
+    expected += [(c, 18 + i, [], False) for i, c in enumerate([second] + after)]
+
+    # the same outcome whether or not lane 2's next slot is seen when the wait for 1512 ends
+    for hidden in (True, False):
+        lane_items = [items(r) for r in records]
+        lane_items[2].insert(1, ("gap", 1))
+        if hidden:
+            lane_items[2].insert(3, ("gap", 2))
+        builder = Builder(Config())
+        builder.run(lane_items)
+        assert crossing_events(builder) == expected, crossing_events(builder)
+        assert builder.drop_count == 0
+    case.section(builder)
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x000F)
+
+
 def small_fragment(rng, stream, crossing, event):
     stream.fragment(fragment_words(crossing, event, lane_elements(rng, rng.randrange(4))), crossing, event & 0xF)
 
@@ -1301,29 +1539,109 @@
     case.check(REG_STATUS, 0x000F)
 
 
-def heads_shown_both_ways(case, rng, segment):
-    """From rst_n, crossings 0, 4095 and 0 (event numbers 0 to 2) on every lane, lane 1's first
-    0 with bit 15 of its count word set. Lanes 0, 2 and 3 hold 4095 behind their head 0 and lane 1
-    holds 0 behind its head 4095, so rule 4 would set every head aside and sets none aside: it
-    takes 4095, whose window holds 0, and the numbers' order is lost as the Interface document
-    states under rule 3. Lane 1's second 0 joins the others' first, and their 4095 and second 0
-    leave again with timeout blocks for lane 1."""
+def heads_shown_both_ways(case, rng, segment, numbers=(0, 1, 2)):
+    """From rst_n, crossings 0, 4095 and 0 on every lane, lane 1's first 0 with bit 15 of its
+    count word set. Lanes 0, 2 and 3 hold 4095 behind their head 0 and lane 1 holds 0 behind its
+    head 4095, so the next slots would set every head aside and give no order. With the event
+    numbers 0 to 2, lane 1's 4095 is one trigger after 0: 0 leaves first with a timeout block for
+    lane 1, and 4095 and 0 follow whole. With equal event numbers nothing gives the order, and no
+    head is set aside: rule 4 takes 4095, whose window holds 0, and the numbers' order is lost as
+    the Interface document states under rule 3. Lane 1's second 0 then joins the others' first,
+    and their 4095 and second 0 leave again with timeout blocks for lane 1."""
     for lane, stream in enumerate(case.lanes):
         stream.fragments = []
         for i, crossing in enumerate((0, 4095, 0)):
             elements = lane_elements(rng, rng.randrange(4))
             count_word = 0x8000 | len(elements) if (lane == 1 and i == 0) else None
-            stream.fragment(fragment_words(crossing, i, elements, count_word=count_word), crossing, i)
+            stream.fragment(fragment_words(crossing, numbers[i], elements, count_word=count_word), crossing,
+                            numbers[i])
     records = [records_of(stream, segment) for stream in case.lanes]
     builder = Builder(Config())
     builder.run([items(r) for r in records])
-    assert [(c, lanes) for c, _, lanes, _ in crossing_events(builder)] == \
-        [(4095, [0, 2, 3]), (0, []), (4095, [1]), (0, [1])], crossing_events(builder)
+    if len(set(numbers)) == 1:
+        expected = [(4095, [0, 2, 3]), (0, []), (4095, [1]), (0, [1])]
+    else:
+        expected = [(0, [1]), (4095, []), (0, [])]
+    assert [(c, lanes) for c, _, lanes, _ in crossing_events(builder)] == expected, crossing_events(builder)
     assert builder.drop_count == 0
     case.section(builder)
     case.counters(builder, records)
 
 
+def event_circle(case, rng, segment):
+    """From rst_n, crossing 100 (event number 0) on lanes 0 and 3, 105 (event number 5) on lane 1
+    and 110 (event number 10) on lane 2, then 111 (event number 11) on every lane. No lane shows
+    another's head in its next slot, and each head is 5 event numbers after another, so the event
+    numbers would set every head aside and none is set aside. Rule 4 takes 100, whose window holds
+    the others, and 105, 110 and 111 follow."""
+    span = fragment_span(rng)
+    heads = [(100, 0), (105, 5), (110, 10), (100, 0)]
+    plans = [[(0, crossing, event), (span, 111, 11)] for crossing, event in heads]
+    send_plan(case, rng, plans)
+    records = [records_of(stream, segment) for stream in case.lanes]
+    builder = Builder(Config())
+    builder.run([items(r) for r in records])
+    expected = [(100, 0, [1, 2], False), (105, 1, [0, 2, 3], False), (110, 2, [0, 1, 3], False),
+                (111, 3, [], False)]
+    assert crossing_events(builder) == expected, crossing_events(builder)
+    case.section(builder)
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x000F)
+
+
+def next_slots_in_part(case, rng, segment):
+    """TIMEOUT 400. From rst_n, crossings 100 and 101 (event numbers 0 and 1) on lanes 0 and 3,
+    101 on lane 1 and 300 (event number 2) on lane 2, and about 200 lane cycles later 300 on
+    lanes 0, 1 and 3 and then 301 (event number 3) on every lane. Lanes 0 and 3 show lane 1's head
+    in their next slot, but lanes 1 and 2 show theirs only after the wait has ended on TIMEOUT, so
+    the event numbers give the order. Lane 2's 300 is set aside with lane 1's 101, 100 leaves with
+    timeout blocks for lanes 1 and 2 and 101 with one for lane 2, and 300 and 301 leave whole."""
+    span = fragment_span(rng)
+    later = 200
+    plans = [[(0, 100, 0), (span, 101, 1), (later, 300, 2), (later + span, 301, 3)],
+             [(0, 101, 1), (later, 300, 2), (later + span, 301, 3)],
+             [(0, 300, 2), (later, 301, 3)]]
+    send_plan(case, rng, plans + plans[:1])
+    records = [records_of(stream, segment) for stream in case.lanes]
+    lane_items = [items(r) for r in records]
+    lane_items[1].insert(1, ("gap", 1))
+    lane_items[2].insert(1, ("gap", 1))
+    builder = Builder(Config())
+    builder.run(lane_items)
+    expected = [(100, 0, [1, 2], False), (101, 1, [2], False), (300, 2, [], False), (301, 3, [], False)]
+    assert crossing_events(builder) == expected, crossing_events(builder)
+    assert builder.drop_count == 0
+    case.section(builder)
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x000F)
+
+
+def event_edges(case, rng, segment):
+    """From rst_n, lane 0 sends crossings 100 to 107, 300 and 301 (event numbers 0 to 9), lane 1
+    the same from 104, lane 2 from 300, and lane 3 the same as lane 0 with 100 corrupted to 2148.
+    No next slot holds another lane's head, so the event numbers give the order: 104 and 300 come
+    later, 4 triggers after another head, while 2148 has the event number of 100 and lies 8 below
+    300, and neither sets the other aside. Rule 4 takes 100, drops 2148, whose window holds
+    nothing, and the crossings then leave in order."""
+    span = fragment_span(rng)
+    crossings = list(range(100, 108)) + [300, 301]
+    plans = []
+    for first in (0, 4, 8, 0):
+        plans.append([(i * span, c, first + i) for i, c in enumerate(crossings[first:])])
+    plans[3][0] = (0, 100 ^ 0x800, 0)
+    send_plan(case, rng, plans)
+    records = [records_of(stream, segment) for stream in case.lanes]
+    builder = Builder(Config())
+    builder.run([items(r) for r in records])
+    expected = [(100, 0, [1, 2, 3], True)] + [(c, c - 100, [1, 2], False) for c in crossings[1:4]]
+    expected += [(c, c - 100, [2], False) for c in crossings[4:8]] + [(300, 8, [], False), (301, 9, [], False)]
+    assert crossing_events(builder) == expected, crossing_events(builder)
+    assert builder.drop_groups == [[3]], builder.drop_groups
+    case.section(builder)
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x000F)
+
+
 def late_fragment(case, rng, segment):
     """Crossing 100 on lanes 0 to 2 leaves after TIMEOUT with a timeout block for lane 3, whose
     fragment of 100 comes 500 lane cycles later (1,466 core cycles against a TIMEOUT of 800).
@@ -1943,23 +2261,32 @@
     case.check(REG_STATUS, 0x000F)
 
 
-def rule4_tie(case, rng, segment):
-    """Lanes 0 and 1 enabled. Lane 0 sends 10 and then 201 onwards, lane 1 from 200, so that each
-    head's window holds no other head after rst_n and neither lane shows the other's head in its
-    next slot. Lane 0 wins the tie and lane 1's 200 is dropped. Then both heads lie outside the
-    window, and 201 is chosen by rule 4. Lanes 2 and 3 send as lane 1 and must not take part."""
+def rule4_tie(case, rng, segment, first_number=12):
+    """Lanes 0 and 1 enabled. Lane 0 sends 10 (event number `first_number`) and then 201
+    onwards, lane 1 from 200 (event number 3), so that each head's window holds no other head
+    after rst_n and neither lane shows the other's head in its next slot. With event number 12,
+    lane 1's 200 is 7 triggers after 10: it is set aside, 10 leaves with a timeout block for lane
+    1, and then both heads lie outside the window and 200 leaves first by its lane's next slot,
+    with a timeout block for lane 0. With 11 the event numbers are 8 apart and give no order:
+    lane 0 wins the tie, lane 1's 200 is dropped, and 201 is chosen by rule 4. Lanes 2 and 3 send
+    as lane 1 and must not take part."""
     span = fragment_span(rng)
     crossings = list(range(200, 208))
-    lane0 = [(0, 10, 12)] + [((1 + i) * span, c, 3 + i) for i, c in enumerate(crossings) if i > 0]
+    lane0 = [(0, 10, first_number)] + [((1 + i) * span, c, 3 + i) for i, c in enumerate(crossings) if i > 0]
     other = [(i * span, c, 3 + i) for i, c in enumerate(crossings)]
     send_plan(case, rng, [lane0, other, other, other])
     records = [records_of(stream, segment) for stream in case.lanes]
     builder = Builder(Config(lane_enable=0x3))
     builder.run([items(r) for r in records])
-    expected = [(10, 12, [1], True)]
+    if (3 - first_number) % 16 == 7:
+        expected = [(10, first_number, [1], False), (200, 0x13, [0], False)]
+        drops = []
+    else:
+        expected = [(10, first_number, [1], True)]
+        drops = [[1]]
     expected += [(c, 0x14 + i, [], False) for i, c in enumerate(crossings[1:])]
     assert crossing_events(builder) == expected, crossing_events(builder)
-    assert builder.drop_groups == [[1]]
+    assert builder.drop_groups == drops
     case.section(builder)
     case.counters(builder, records, fragment_lanes=[0, 1])
 
