Release 1.1 reference model and case generator. The model gains the register table with
BUSY_RELEASE at 8'h0C (read-write, 9 bits, reset 511), the over flag of each lane and busy, and
release 1.0's busy for comparison, with self-test cases for each. The generator gains the cases
of the runs hysteresis, legacy, flagevents and ringrelease. It still writes every release 1.0
case byte for byte as committed.

diff --git a/model/generate_cases.py b/model/generate_cases.py
index 65eec81..d0af476 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -3,11 +3,12 @@ import argparse
 import os
 import random
 import sys
+from collections import deque
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from ilama_model import (CROSSING_SLOTS, MARKER_HIGH, MARKER_LOW, MARKER_BITS, TRAILER, Builder, Config,  # noqa: E402
-                         FLAG_OVERFLOW, FLAG_TRUNCATED,
+                         REGISTERS, BusyMonitor, Registers, FLAG_OVERFLOW, FLAG_TRUNCATED,
                          FLAG_FRAMING_ERROR, FLAG_TRAILER_ERROR, bits_to_words, code_bits,
                          codes_to_elements, coded_lengths, decode_lane, encode_elements,
                          fragment_words, make_elements, parse_codes)
@@ -31,6 +32,15 @@ ACT_EVENTS = 3
 ACT_GO = 4
 ACT_BUSY = 5
 ACT_RESET = 6
+ACT_BUSY_EXPECT = 7
+ACT_SETTLE = 8
+ACT_WAIT_LANES = 9
+ACT_PULSE = 10
+ACT_QUEUE_WRITE = 11
+ACT_QUEUE_READ = 12
+ACT_QUEUE_FOREIGN = 13
+ACT_COLLECT = 14
+ACT_RISES = 15
 ACT_SEQUENCED = 1 << 47
 
 # parameter keys
@@ -53,18 +63,28 @@ LANE_PERIOD = 24.95
 
 BUSY_ALLOWED = 1
 BUSY_LIMITS = 2
+BUSY_MODEL = 3
+BUSY_REFERENCE = 4
 
 READY_TOGGLE_RANDOM = 1
 READY_RANDOM = 2
 READY_HELD = 3
+READY_HIGH = 0
+READY_BUSY = 4
 
+REG_ID = 0x00
 REG_LANE_ENABLE = 0x01
 REG_LANE_RESET = 0x02
 REG_SOURCE_ID = 0x03
+REG_LINK_NUMBER = 0x04
+REG_HT_LIMIT = 0x05
+REG_BUSY_LIMIT = 0x06
+REG_SLOT_BUSY_LIMIT = 0x07
 REG_TIMEOUT = 0x08
 REG_STATUS = 0x09
 REG_EVENT_COUNT = 0x0A
 REG_DROP_COUNT = 0x0B
+REG_BUSY_RELEASE = 0x0C
 REG_FRAGMENT_COUNT = 0x10
 REG_ERROR_COUNT = 0x14
 
@@ -213,8 +233,9 @@ class Case:
         section = max(len(self.sections) - 1, 0)
         self.checks.append((section, address, low, low if high is None else high))
 
-    def act(self, kind, sync=0, address=0, data=0):
-        self.setup.append(ACT_SEQUENCED | (sync << 48) | (kind << 40) | (address << 32) | (data & 0xFFFFFFFF))
+    def act(self, kind, sync=0, address=0, data=0, extra=0):
+        self.setup.append((extra << 56) | ACT_SEQUENCED | (sync << 48) | (kind << 40) | (address << 32)
+                          | (data & 0xFFFFFFFF))
 
     def counters(self, builder, lane_records, fragment_lanes=range(4)):
         self.check(REG_EVENT_COUNT, len(builder.events))
@@ -1334,8 +1355,532 @@ def rule4_tie(case, rng, segment):
     case.counters(builder, records, fragment_lanes=[0, 1])
 
 
+# busy release threshold
+
+# Lane 0 sends at least this many elements in each crossing of a stepped run, more words than
+# the output holds ahead of the pins, so that an event stopped by evt_ready stops inside lane 0's
+# block and no block of that event is released.
+STALL_ELEMENTS = 24
+SETTLE_NS = 1500
+
+
+class BusySteps:
+    """Lanes send in steps while evt_ready is held low, and events are let through a given number
+    at a time. A lane's occupancy is then the elements of its fragments in the events not yet
+    sent, and of a fragment that it holds open. At each step the model gives busy, and the bench
+    requires that busy changes at most once, towards that value, while the step is taken, and
+    holds it once the step has settled."""
+
+    def __init__(self, case, registers, first, level, segment=0):
+        self.case = case
+        self.rng = case.rng
+        self.registers = registers
+        self.monitor = BusyMonitor()
+        self.crossing = first
+        self.level = level
+        self.segment = segment
+        self.pending = deque()
+        self.open = [None] * 4
+        self.ht = [False] * 4
+        self.kept = {}
+        self.cuts = [[] for _ in range(4)]
+        self.sent_fragments = [[] for _ in range(4)]
+        self.sent = 0
+        self.busy = False
+
+    def occupancy(self):
+        return [sum(counts[lane] or 0 for _, counts in self.pending) + (self.open[lane][1] if self.open[lane] else 0)
+                for lane in range(4)]
+
+    def expect(self):
+        assert len(self.pending) <= self.registers["SLOT_BUSY_LIMIT"]
+        self.busy = self.monitor.step(self.registers, self.occupancy(), self.ht)
+        self.case.act(ACT_BUSY_EXPECT, data=int(self.busy))
+
+    def check(self, lane, occupancy, busy):
+        """Keeps the case on the edge that it is meant to test."""
+        assert self.occupancy()[lane] == occupancy and self.busy == busy, (lane, self.occupancy(), self.busy)
+
+    def wait_level(self):
+        for stream in self.case.lanes:
+            stream.command(CMD_WAIT, self.level)
+
+    def go(self):
+        self.expect()
+        self.case.act(ACT_GO, data=self.level)
+        self.case.act(ACT_WAIT_LANES)
+        self.case.act(ACT_SETTLE, data=SETTLE_NS)
+        self.level += 1
+
+    def send(self, counts, sync=None):
+        """One crossing on every lane, a count of None leaving the lane out. sync = (lane, number)
+        places a sync point in the middle of that lane's fragment."""
+        crossing = self.crossing
+        assert self.pending or counts[0] >= STALL_ELEMENTS
+        for lane, stream in enumerate(self.case.lanes):
+            if counts[lane] is None:
+                continue
+            words = fragment_words(crossing, crossing, lane_elements(self.rng, counts[lane]))
+            if sync and sync[0] == lane:
+                half = len(words) // 2
+                for word in words[:half]:
+                    stream.word(word)
+                stream.command(CMD_SYNC, sync[1])
+                for word in words[half:]:
+                    stream.word(word)
+                stream.idle(1)
+            else:
+                stream.fragment(words, crossing, crossing & 0xF)
+            self.sent_fragments[lane].append((crossing, counts[lane]))
+        self.pending.append((crossing, self.header_trailer(crossing, counts)))
+        self.crossing += 1
+
+    def header_trailer(self, crossing, counts):
+        """The elements that each lane keeps of its fragment, and header-trailer mode after it.
+        A fragment that would end exactly at HT_LIMIT is left out, because the interface does not
+        say whether reaching the limit with the last element truncates it."""
+        occupancy = self.occupancy()
+        limit = self.registers["HT_LIMIT"]
+        kept = list(counts)
+        for lane, count in enumerate(counts):
+            if count is None:
+                continue
+            room = max(limit - occupancy[lane], 0)
+            if room:
+                self.ht[lane] = False
+            assert count != room or not room
+            if count > room or not room:
+                kept[lane] = room
+                self.kept[lane, crossing] = room
+                self.ht[lane] = True
+        return kept
+
+    def fill(self, *crossings):
+        self.wait_level()
+        for counts in crossings:
+            self.send(counts)
+        self.go()
+
+    def hold_open(self, lane, elements, counts):
+        """A crossing in which `lane` sends its fragment up to `elements` elements and one word more,
+        which the lane keeps until its next valid word, and then stops."""
+        self.wait_level()
+        counts = list(counts)
+        counts[lane] = None
+        crossing = self.crossing
+        self.send(counts)
+        words = fragment_words(crossing, crossing, lane_elements(self.rng, elements + 8))
+        stream = self.case.lanes[lane]
+        for word in words[:4 + (24 * elements + 15) // 16 + 1]:
+            stream.word(word)
+        self.open[lane] = (crossing, elements)
+        self.go()
+
+    def lane_reset(self, lane):
+        stream = self.case.lanes[lane]
+        self.cuts[lane].append(len(stream.valid_words(self.segment)))
+        crossing, _ = self.open[lane]
+        self.open[lane] = (crossing, 0)
+        self.write(REG_LANE_RESET, 1 << lane)
+        self.write(REG_LANE_RESET, 0)
+
+    def resend(self, lane, count):
+        crossing, _ = self.open[lane]
+        self.open[lane] = None
+        self.wait_level()
+        stream = self.case.lanes[lane]
+        words = fragment_words(crossing, crossing, lane_elements(self.rng, count))
+        stream.fragment(words, crossing, crossing & 0xF)
+        self.sent_fragments[lane].append((crossing, count))
+        for pending_crossing, counts in self.pending:
+            if pending_crossing == crossing:
+                counts[lane] = count
+        self.go()
+
+    def release(self, count):
+        for _ in range(count):
+            _, counts = self.pending.popleft()
+            assert None not in counts
+        assert self.pending and None not in self.pending[0][1] and self.pending[0][1][0] >= STALL_ELEMENTS
+        self.sent += count
+        self.expect()
+        self.case.act(ACT_READY, data=READY_HIGH)
+        self.case.act(ACT_EVENTS, data=self.sent)
+        self.case.act(ACT_READY, data=READY_HELD)
+        self.case.act(ACT_SETTLE, data=SETTLE_NS)
+
+    def write(self, address, value, settle=0):
+        self.registers.write(address, value)
+        self.expect()
+        self.case.act(ACT_WRITE, address=address, data=value)
+        self.case.act(ACT_SETTLE, data=settle)
+
+    def status(self):
+        ht = sum(1 << (4 + lane) for lane in range(4) if self.ht[lane])
+        self.case.act(ACT_EXPECT, address=REG_STATUS, data=0x000F | ht | int(self.busy) << 12)
+
+    def drain(self):
+        self.pending.clear()
+        self.expect()
+        self.case.act(ACT_READY, data=READY_HIGH)
+        self.case.act(ACT_SETTLE, data=SETTLE_NS)
+
+    def records(self):
+        """Each lane's records, decoded afresh after each lane reset as the aligner does."""
+        out = []
+        for lane, stream in enumerate(self.case.lanes):
+            words = stream.valid_words(self.segment)
+            bounds = [0] + self.cuts[lane] + [len(words)]
+            lane_records = []
+            for start, end in zip(bounds, bounds[1:]):
+                lane_records += decode_lane(words[start:end])
+            assert [(r.crossing, len(r.elements)) for r in lane_records] == self.sent_fragments[lane], lane
+            assert not any(r.lost or r.flags for r in lane_records)
+            for record in lane_records:
+                if (lane, record.crossing) in self.kept:
+                    record.elements = record.elements[:self.kept[lane, record.crossing]]
+                    record.flags.add(FLAG_TRUNCATED)
+            out.append(lane_records)
+        return out
+
+    def section(self):
+        records = self.records()
+        builder = Builder(Config())
+        builder.run([items(r) for r in records])
+        crossings = sorted({crossing for lane in self.sent_fragments for crossing, _ in lane})
+        assert [event.crossing for event in builder.events] == crossings
+        assert all(record for event in builder.events for _, record in event.blocks)
+        self.case.section(builder)
+        return builder, records
+
+
+def busy_case(name, seed, limits):
+    case = Case(name, seed)
+    registers = Registers()
+    for address, value in limits:
+        registers.write(address, value)
+        case.setup.append((address, value))
+    case.act(ACT_READY, data=READY_HELD)
+    case.params[P_BUSY] = BUSY_MODEL
+    return case, registers
+
+
+# hysteresis: rise, hold between the thresholds and release, on one lane and on two at once. The
+# thresholds have their low bits clear, so that a flipped bit of an occupancy or threshold moves
+# one of the edges below.
+
+def hysteresis(seed):
+    case, registers = busy_case("hysteresis", seed, ((REG_HT_LIMIT, 511), (REG_BUSY_LIMIT, 256),
+                                                     (REG_BUSY_RELEASE, 128)))
+    stall = STALL_ELEMENTS
+    steps = BusySteps(case, registers, 800, 1)
+
+    # lane 3 alone: the limit itself and the release value are the edges
+    steps.fill((stall, 0, 0, 0))
+    for count in (40, 127, 1, 40, 48):
+        steps.fill((stall, 0, 0, count))
+    steps.check(3, 256, False)
+    steps.fill((stall, 0, 0, 1))
+    steps.check(3, 257, True)
+    steps.fill((stall, 0, 0, 39))
+    steps.release(1)
+    steps.release(1)
+    steps.check(3, 256, True)
+    steps.release(1)
+    steps.check(3, 129, True)
+    steps.release(1)
+    steps.check(3, 128, False)
+    steps.release(1)
+
+    # lanes 1 and 2: both set in one step, each released by its own event
+    steps.fill((stall, 148, 157, 0))
+    steps.fill((stall, 52, 1, 0))
+    steps.check(1, 200, False)
+    steps.fill((stall, 56, 98, 0))
+    steps.check(2, 256, False)
+    steps.fill((stall, 1, 1, 0))
+    steps.check(2, 257, True)
+    steps.fill((stall, 19, 29, 0))
+    steps.release(3)
+    steps.check(3, 0, True)
+    steps.release(1)
+    assert steps.occupancy()[1:3] == [128, 129] and steps.busy
+    steps.release(1)
+    assert steps.occupancy()[1:3] == [76, 128] and not steps.busy
+
+    # both held between the thresholds, then both released by one event
+    steps.fill((stall, 60, 60, 0))
+    steps.check(2, 188, False)
+    steps.release(3)
+    steps.fill((stall, 200, 200, 0))
+    steps.check(1, 260, True)
+    steps.fill((stall, 0, 0, 0))
+    steps.release(1)
+    assert steps.occupancy()[1:3] == [200, 200] and steps.busy
+    steps.release(1)
+    assert steps.occupancy()[1:3] == [0, 0] and not steps.busy
+
+    # header-trailer mode makes busy with the flag clear, until the lane's next fragment
+    steps.fill((stall, 0, 0, 150))
+    steps.write(REG_HT_LIMIT, 200)
+    steps.fill((stall, 0, 0, 100))
+    steps.check(3, 200, True)
+    steps.status()
+    steps.release(2)
+    steps.check(3, 50, True)
+    steps.fill((stall, 0, 0, 0))
+    steps.check(3, 50, False)
+    steps.write(REG_HT_LIMIT, 511)
+    steps.drain()
+    end_all(case)
+    builder, records = steps.section()
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x000F)
+    return case
+
+
+# legacy: BUSY_RELEASE at reset, and busy compared with release 1.0's cycle for cycle
+
+# rises of busy that the run must see at each BUSY_LIMIT
+LEGACY_RISES = 8
+
+
+def legacy(seed):
+    case = Case("legacy", seed)
+    rng = case.rng
+    registers = Registers()
+    for address, value in ((REG_HT_LIMIT, 511), (REG_BUSY_LIMIT, 400)):
+        registers.write(address, value)
+        case.setup.append((address, value))
+    first = 600
+    crossings = 64
+    lowered = 28
+    start_all(case)
+
+    # lanes 1 and 2 at full rate, lanes 0 and 3 with a few elements, all lanes in step. evt_ready
+    # follows busy in the bench, so the occupancy of lanes 1 and 2 stays near BUSY_LIMIT.
+    cycle = 4
+    for i in range(crossings):
+        counts = [rng.randint(0, 6), rng.randint(28, 64), rng.randint(28, 64), rng.randint(0, 6)]
+        words = [fragment_words(first + i, i, lane_elements(rng, count)) for count in counts]
+        for lane, stream in enumerate(case.lanes):
+            stream.pad_to(cycle)
+            stream.fragment(words[lane], first + i, i & 0xF)
+            if lane == 0 and i == lowered:
+                stream.command(CMD_SYNC, 1)
+        cycle += max(len(w) for w in words) + 2
+    end_all(case)
+    records = [records_of(s) for s in case.lanes]
+    for s, r in zip(case.lanes, records):
+        check_records(s, r)
+    builder = Builder(Config())
+    builder.run([items(r) for r in records])
+    case.section(builder)
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x000F)
+
+    assert registers.read(REG_BUSY_RELEASE) >= registers.read(REG_BUSY_LIMIT)
+    case.act(ACT_EXPECT, address=REG_BUSY_RELEASE, data=registers.read(REG_BUSY_RELEASE))
+    case.act(ACT_READY, data=READY_BUSY)
+    case.act(ACT_GO, data=1)
+    case.act(ACT_RISES, 1, data=LEGACY_RISES)
+    registers.write(REG_BUSY_LIMIT, 200)
+    case.act(ACT_WRITE, address=REG_BUSY_LIMIT, data=200)
+    case.act(ACT_EXPECT, address=REG_BUSY_LIMIT, data=registers.read(REG_BUSY_LIMIT))
+    case.act(ACT_WAIT_LANES)
+    case.act(ACT_RISES, data=LEGACY_RISES)
+    case.act(ACT_READY, data=READY_HIGH)
+    case.act(ACT_EXPECT, address=REG_BUSY_RELEASE, data=registers.read(REG_BUSY_RELEASE))
+    case.params[P_BUSY] = BUSY_REFERENCE
+    return case
+
+
+# flag events: threshold writes, lane disabled, lane reset and rst_n while a flag is set
+
+def flagevents(seed):
+    case, registers = busy_case("flagevents", seed, ((REG_HT_LIMIT, 511), (REG_BUSY_LIMIT, 300),
+                                                     (REG_BUSY_RELEASE, 200)))
+    stall = STALL_ELEMENTS
+    steps = BusySteps(case, registers, 2500, 1)
+
+    # lane 0 set and held at 256, then each threshold written on either side of it
+    steps.fill((48, 0, 0, 0))
+    steps.fill((96, 0, 0, 0))
+    steps.fill((100, 0, 0, 0))
+    steps.fill((60, 0, 0, 0))
+    steps.release(1)
+    steps.check(0, 256, True)
+    steps.status()
+    for address, value, busy in ((REG_BUSY_RELEASE, 255, True), (REG_BUSY_RELEASE, 256, False),
+                                 (REG_BUSY_RELEASE, 200, False), (REG_BUSY_LIMIT, 256, False),
+                                 (REG_BUSY_LIMIT, 255, True), (REG_BUSY_LIMIT, 300, True),
+                                 (REG_BUSY_RELEASE, 400, False), (REG_BUSY_LIMIT, 255, True),
+                                 (REG_BUSY_LIMIT, 300, False), (REG_BUSY_RELEASE, 200, False)):
+        steps.write(address, value)
+        steps.check(0, 256, busy)
+    steps.status()
+    steps.release(2)
+
+    # lane 2 disabled and enabled again while its flag is set, between the thresholds and above
+    steps.fill((stall, 0, 60, 0))
+    steps.fill((stall, 0, 250, 0))
+    steps.release(2)
+    steps.check(2, 250, True)
+    steps.write(REG_LANE_ENABLE, 0xB)
+    steps.check(2, 250, False)
+    steps.write(REG_LANE_ENABLE, 0xF)
+    steps.check(2, 250, False)
+    steps.fill((stall, 0, 51, 0))
+    steps.check(2, 301, True)
+    steps.write(REG_LANE_ENABLE, 0xB, SETTLE_NS)
+    steps.write(REG_LANE_ENABLE, 0xF)
+    steps.check(2, 301, True)
+    steps.release(1)
+
+    # lane 1 reset inside a fragment that set its flag: the rest is at the release value, then
+    # one above it
+    steps.fill((stall, 200, 0, 0))
+    steps.hold_open(1, 120, (stall, None, 0, 0))
+    steps.check(1, 320, True)
+    steps.lane_reset(1)
+    steps.check(1, 200, False)
+    steps.resend(1, 1)
+    steps.hold_open(1, 110, (stall, None, 0, 0))
+    steps.check(1, 311, True)
+    steps.lane_reset(1)
+    steps.check(1, 201, True)
+    steps.resend(1, 0)
+    steps.status()
+    fragments = len(steps.sent_fragments[1])
+    case.act(ACT_EXPECT, address=REG_EVENT_COUNT, data=steps.sent)
+    case.act(ACT_EXPECT, address=REG_FRAGMENT_COUNT + 1, data=fragments)
+    case.act(ACT_EXPECT, address=REG_ERROR_COUNT + 1, data=0)
+
+    # rst_n inside lane 1's fragments while its flag is set, with a write of BUSY_RELEASE that
+    # the reset must ignore
+    steps.wait_level()
+    for i in range(4):
+        steps.send((stall, 40, 30, 30), sync=(1, 1) if i == 1 else None)
+    steps.expect()
+    assert steps.busy
+    case.act(ACT_GO, data=steps.level)
+    case.act(ACT_PULSE, 1, REG_BUSY_RELEASE, 2 | (100 << 16))
+    case.params[P_PRE_RESET_EVENTS] = steps.sent
+    steps.level += 1
+    steps.wait_level()
+    for stream in case.lanes:
+        stream.command(CMD_SEGMENT)
+    steps.section()
+
+    # after rst_n the reset values hold, and busy is release 1.0's
+    registers = Registers()
+    for address in (REG_BUSY_RELEASE, REG_BUSY_LIMIT, REG_HT_LIMIT):
+        case.act(ACT_EXPECT, address=address, data=registers.read(address))
+    after = BusySteps(case, registers, 3000, steps.level, segment=1)
+    after.fill((stall, 1, 0, 0))
+    after.fill((stall, 383, 0, 0))
+    after.check(1, 384, False)
+    after.fill((stall, 1, 0, 0))
+    after.check(1, 385, True)
+    after.release(1)
+    after.check(1, 384, False)
+    after.drain()
+    end_all(case)
+    builder, records = after.section()
+    case.counters(builder, records)
+    case.check(REG_STATUS, 0x000F)
+    return case
+
+
+# ring: BUSY_RELEASE read and written, beside every other register and after rst_n. No lane
+# sends in this run, so STATUS and the counters read 0.
+
+def ringrelease(seed):
+    case = Case("ringrelease", seed)
+    registers = Registers()
+
+    def queue_write(address, value):
+        registers.write(address, value)
+        case.act(ACT_QUEUE_WRITE, address=address, data=value)
+
+    def queue_read(address):
+        value = registers.read(address) if address in registers.values else 0
+        case.act(ACT_QUEUE_READ, address=address, data=value)
+
+    def write(address, value):
+        registers.write(address, value)
+        case.act(ACT_WRITE, address=address, data=value)
+
+    def expect(address):
+        case.act(ACT_EXPECT, address=address, data=registers.read(address))
+
+    # reset values, then BUSY_RELEASE alone, all back to back
+    for address in sorted(REGISTERS):
+        queue_read(address)
+    for value in (0xFFFFFFFF, 0x5AC3A53C, 0x0, 0xA5C35A3D, 0x100):
+        queue_write(REG_BUSY_RELEASE, value)
+        queue_read(REG_BUSY_RELEASE)
+    case.act(ACT_COLLECT)
+
+    # every read-write register with a pattern of its own and then its complement, BUSY_RELEASE
+    # last, and writes to read-only registers ignored
+    writable = [address for address in sorted(REGISTERS) if REGISTERS[address][1] == "RW"]
+    assert writable[-1] == REG_BUSY_RELEASE
+    read_only = (REG_ID, REG_STATUS, REG_EVENT_COUNT, REG_FRAGMENT_COUNT + 2)
+    for flip in (0, 0xFFFFFFFF):
+        for number, address in enumerate(writable):
+            pattern = ((0x5AC3A53C << (3 * number)) | (0x5AC3A53C >> (32 - 3 * number))) & 0xFFFFFFFF
+            queue_write(address, pattern ^ flip)
+        for address in read_only:
+            case.act(ACT_QUEUE_WRITE, address=address, data=0xFFFFFFFF ^ flip)
+        for address in writable + list(read_only):
+            queue_read(address)
+        case.act(ACT_COLLECT)
+
+    # no address one bit away from 8'h0C reaches BUSY_RELEASE
+    neighbours = [REG_BUSY_RELEASE ^ (1 << bit) for bit in range(8)]
+    for number, address in enumerate(neighbours):
+        queue_write(address, 0x1F0 ^ (number * 0x11))
+    for address in neighbours + [REG_BUSY_RELEASE]:
+        queue_read(address)
+    case.act(ACT_COLLECT)
+
+    # frames for other nodes between this node's frames
+    queue_write(REG_BUSY_RELEASE, 0x123)
+    queue_read(REG_BUSY_RELEASE)
+    case.act(ACT_QUEUE_FOREIGN, address=REG_BUSY_RELEASE, data=0x1FF, extra=0x14)
+    queue_write(REG_BUSY_LIMIT, 0x077)
+    queue_read(REG_BUSY_RELEASE)
+    case.act(ACT_QUEUE_FOREIGN, address=REG_BUSY_RELEASE, data=0x0, extra=0x06)
+    queue_read(REG_BUSY_LIMIT)
+    case.act(ACT_COLLECT)
+    for address, value in ((REG_LANE_ENABLE, 0xF), (REG_LANE_RESET, 0)):
+        queue_write(address, value)
+    case.act(ACT_COLLECT)
+
+    # rst_n with a write inside it, then a read and later a write in the first ring cycle after
+    # the reset, also in test mode
+    write(REG_BUSY_RELEASE, 0x0F0)
+    case.act(ACT_PULSE, address=REG_BUSY_RELEASE, data=2 | (0x033 << 16))
+    registers = Registers()
+    expect(REG_BUSY_RELEASE)
+    expect(REG_BUSY_LIMIT)
+    case.act(ACT_PULSE)
+    write(REG_BUSY_RELEASE, 0x0A0)
+    expect(REG_BUSY_RELEASE)
+    case.act(ACT_PULSE, address=REG_BUSY_RELEASE, data=3 | (0x055 << 16))
+    registers = Registers()
+    expect(REG_BUSY_RELEASE)
+    case.act(ACT_PULSE, data=1)
+    write(REG_BUSY_RELEASE, 0x1FE)
+    expect(REG_BUSY_RELEASE)
+    case.sections = [[] for _ in range(5)]
+    end_all(case)
+    return case
+
+
 SCENARIOS = [workload, latency, backpressure, htlimit, errors, slip, stopped, resets, ring, skew,
-             emptyworst, firstpause]
+             emptyworst, firstpause, hysteresis, legacy, flagevents, ringrelease]
 
 
 def main():
diff --git a/model/ilama_model.py b/model/ilama_model.py
index fefbba3..912b595 100644
--- a/model/ilama_model.py
+++ b/model/ilama_model.py
@@ -503,8 +503,147 @@ class Builder:
         return out
 
 
+# configuration registers
+
+REGISTERS = {
+    0x00: ("ID", "RO", 0x494C4542, 0xFFFFFFFF),
+    0x01: ("LANE_ENABLE", "RW", 0xF, 0xF),
+    0x02: ("LANE_RESET", "RW", 0x0, 0xF),
+    0x03: ("SOURCE_ID", "RW", 0x0000, 0xFFFF),
+    0x04: ("LINK_NUMBER", "RW", 0x03020100, 0xFFFFFFFF),
+    0x05: ("HT_LIMIT", "RW", 410, 0x1FF),
+    0x06: ("BUSY_LIMIT", "RW", 384, 0x1FF),
+    0x07: ("SLOT_BUSY_LIMIT", "RW", CROSSING_SLOTS - 2, 0x3F),
+    0x08: ("TIMEOUT", "RW", 4096, 0xFFFFF),
+    0x09: ("STATUS", "RO", None, 0x1FFF),
+    0x0A: ("EVENT_COUNT", "RO", 0, 0xFFFFFF),
+    0x0B: ("DROP_COUNT", "RO", 0, 0xFFFF),
+    0x0C: ("BUSY_RELEASE", "RW", 511, 0x1FF),
+}
+for _lane in range(LANES):
+    REGISTERS[0x10 + _lane] = ("FRAGMENT_COUNT", "RO", 0, 0xFFFF)
+    REGISTERS[0x14 + _lane] = ("ERROR_COUNT", "RO", 0, 0xFFFF)
+ADDRESSES = {name: address for address, (name, _, _, _) in sorted(REGISTERS.items(), reverse=True)}
+
+
+class Registers:
+    """The read-write registers after rst_n and ring writes. Read-only registers other than ID
+    follow the traffic and are not kept here."""
+
+    def __init__(self):
+        self.values = {address: reset for address, (_, access, reset, _) in REGISTERS.items()
+                       if access == "RW" or address == 0x00}
+
+    def write(self, address, data):
+        if address in REGISTERS and REGISTERS[address][1] == "RW":
+            self.values[address] = data & REGISTERS[address][3]
+
+    def read(self, address):
+        if address not in REGISTERS:
+            return 0
+        if address not in self.values:
+            raise KeyError("register %02x follows the traffic" % address)
+        return self.values[address]
+
+    def __getitem__(self, name):
+        return self.read(ADDRESSES[name])
+
+
+# busy
+
+class BusyMonitor:
+    """The over flag of each lane and busy. step() takes the values before a core clock edge
+    and returns busy after it."""
+
+    def __init__(self):
+        self.over = [False] * LANES
+        self.busy = False
+
+    def step(self, registers, occupancy, ht_mode=(False,) * LANES, slots=(0,) * LANES):
+        enable = registers["LANE_ENABLE"]
+        limit = registers["BUSY_LIMIT"]
+        release = registers["BUSY_RELEASE"]
+        over = []
+        for lane in range(LANES):
+            if not enable >> lane & 1:
+                over.append(False)
+            elif occupancy[lane] > limit:
+                over.append(True)
+            elif occupancy[lane] <= release:
+                over.append(False)
+            else:
+                over.append(self.over[lane])
+        self.over = over
+        self.busy = any(enable >> lane & 1 and (ht_mode[lane] or slots[lane] > registers["SLOT_BUSY_LIMIT"]
+                                                or over[lane]) for lane in range(LANES))
+        return self.busy
+
+
+def busy_release10(registers, occupancy, ht_mode=(False,) * LANES, slots=(0,) * LANES):
+    """busy after an edge in release 1.0, which has no over flag."""
+    enable = registers["LANE_ENABLE"]
+    return any(enable >> lane & 1 and (ht_mode[lane] or slots[lane] > registers["SLOT_BUSY_LIMIT"]
+                                       or occupancy[lane] > registers["BUSY_LIMIT"]) for lane in range(LANES))
+
+
 # self-test
 
+def self_test_busy(rng):
+    failures = 0
+    registers = Registers()
+    if registers.read(0x0C) != 511 or registers["BUSY_LIMIT"] != 384 or registers.read(0x0D) != 0:
+        failures += 1
+    registers.write(0x0C, 0xFFFFFFFF)
+    registers.write(0x0D, 0xFFFFFFFF)
+    registers.write(0x09, 0xFFFFFFFF)
+    if registers.read(0x0C) != 0x1FF or registers.read(0x0D) != 0 or registers.read(0x00) != 0x494C4542:
+        failures += 1
+
+    # rise, hold between the thresholds and release at BUSY_RELEASE
+    registers = Registers()
+    registers.write(0x06, 300)
+    registers.write(0x0C, 200)
+    monitor = BusyMonitor()
+    walk = [(250, False), (300, False), (301, True), (300, True), (201, True), (200, False), (250, False),
+            (301, True)]
+    for occupancy, expected in walk:
+        if monitor.step(registers, [0, occupancy, 0, 0]) != expected:
+            print("busy at occupancy %d is not %s" % (occupancy, expected))
+            failures += 1
+
+    # a disabled lane loses its flag and sets it again only above BUSY_LIMIT
+    monitor.step(registers, [0, 250, 0, 0])
+    registers.write(0x01, 0xD)
+    disabled = monitor.step(registers, [0, 250, 0, 0])
+    registers.write(0x01, 0xF)
+    if disabled or monitor.step(registers, [0, 250, 0, 0]) or not monitor.step(registers, [0, 301, 0, 0]):
+        failures += 1
+
+    # above BUSY_LIMIT and at or below BUSY_RELEASE sets the flag
+    registers.write(0x06, 249)
+    registers.write(0x0C, 400)
+    if not monitor.step(registers, [0, 250, 0, 0]) or monitor.step(registers, [0, 249, 0, 0]):
+        failures += 1
+
+    # with BUSY_RELEASE at or above BUSY_LIMIT, busy is release 1.0's
+    for trial in range(50):
+        registers = Registers()
+        registers.write(0x06, rng.randrange(512))
+        registers.write(0x0C, rng.randint(registers["BUSY_LIMIT"], 511))
+        monitor = BusyMonitor()
+        occupancy = [rng.randrange(512) for _ in range(LANES)]
+        for cycle in range(300):
+            lane = rng.randrange(LANES)
+            occupancy[lane] = max(0, min(511, occupancy[lane] + rng.randint(-40, 40)))
+            if rng.random() < 0.02:
+                registers.write(0x01, rng.randrange(16))
+            if monitor.step(registers, occupancy) != busy_release10(registers, occupancy):
+                print("trial %d cycle %d: busy differs from release 1.0" % (trial, cycle))
+                failures += 1
+                break
+    return failures
+
+
 def self_test(seed):
     rng = random.Random(seed)
     failures = 0
@@ -576,6 +715,8 @@ def self_test(seed):
         print("builder words differ: %s" % [hex(w[0]) for w in words])
         failures += 1
 
+    failures += self_test_busy(rng)
+
     print("self-test %s" % ("passed" if not failures else "FAILED (%d)" % failures))
     return failures == 0
 
