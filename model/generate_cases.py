#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ilama_model import (CROSSING_SLOTS, MARKER_HIGH, MARKER_LOW, MARKER_BITS, TRAILER, Builder, Config,  # noqa: E402
                         FLAG_OVERFLOW, FLAG_TRUNCATED,
                         FLAG_FRAMING_ERROR, FLAG_TRAILER_ERROR, bits_to_words, code_bits,
                         codes_to_elements, coded_lengths, decode_lane, encode_elements,
                         fragment_words, make_elements, parse_codes)

COMMAND = "python3 model/generate_cases.py"

# lane entry commands, as tb/ilama_evb_tb.sv reads them
CMD_WORD = 0
CMD_STOP = 1
CMD_SYNC = 2
CMD_ALIGN = 3
CMD_WAIT = 4
CMD_END = 5
CMD_SEGMENT = 6

# sequenced bench actions, each taken after its sync point (0: none) and the previous action
ACT_WRITE = 0
ACT_EXPECT = 1
ACT_READY = 2
ACT_EVENTS = 3
ACT_GO = 4
ACT_BUSY = 5
ACT_RESET = 6
ACT_SEQUENCED = 1 << 47

# parameter keys
P_BUSY = 1
P_READY = 2
P_PRE_RESET_EVENTS = 3
P_HT_STATUS = 5
P_PPM = 6
P_WORKLOAD = 8
P_LATENCY = 9
P_RING_LANE_ENABLE = 10
P_RING_SOURCE_ID = 11
P_RING_LINK_NUMBER = 12
P_RING_EVENTS = 13
P_HT_PHASE_EVENTS = 17
P_DEADLINE = 20

CORE_PERIOD = 8.51
LANE_PERIOD = 24.95

BUSY_ALLOWED = 1
BUSY_LIMITS = 2

READY_TOGGLE_RANDOM = 1
READY_RANDOM = 2
READY_HELD = 3

REG_LANE_ENABLE = 0x01
REG_LANE_RESET = 0x02
REG_SOURCE_ID = 0x03
REG_TIMEOUT = 0x08
REG_STATUS = 0x09
REG_EVENT_COUNT = 0x0A
REG_DROP_COUNT = 0x0B
REG_FRAGMENT_COUNT = 0x10
REG_ERROR_COUNT = 0x14

SYNC_BUSY_FRAGMENT = 100
SYNC_BUSY_FIRST_BIT = 101
SYNC_BUSY_LAST_BIT = 102


class LaneStream:
    def __init__(self, rng):
        self.rng = rng
        self.entries = []
        self.cycle = 0
        self.fragments = []

    def word(self, data, valid=True):
        self.entries.append(("word", data & 0xFFFF, valid))
        self.cycle += 1

    def idle(self, count):
        for _ in range(count):
            data = self.rng.getrandbits(16)
            while data == MARKER_HIGH:
                data = self.rng.getrandbits(16)
            self.word(data)

    def pause(self, count):
        for _ in range(count):
            self.word(0, valid=False)

    def command(self, code, argument=0, cycles=0):
        self.entries.append(("cmd", code, argument))
        self.cycle += cycles

    def fragment(self, words, crossing, event, idle=1):
        start = self.cycle
        for w in words:
            self.word(w)
        self.fragments.append((crossing, event, start, self.cycle - 1))
        self.idle(idle)
        return start

    def pad_to(self, cycle):
        if cycle < self.cycle:
            raise ValueError("lane stream is past cycle %d" % cycle)
        self.idle(cycle - self.cycle)

    def valid_words(self, segment=None):
        words = []
        current = 0
        for entry in self.entries:
            if entry[0] == "cmd" and entry[1] == CMD_SEGMENT:
                current += 1
            elif entry[0] == "word" and entry[2] and (segment is None or segment == current):
                words.append(entry[1])
        return words

    def slip(self, word_index, bit):
        """Drops one bit from the link: bit `bit` of valid word `word_index` onwards."""
        self.drop_bit(16 * word_index + bit)

    def drop_bit(self, position):
        """Drops the bit at the given position of the valid words."""
        words = self.valid_words()
        bits = "".join(format(w, "016b") for w in words)
        bits = bits[:position] + bits[position + 1:] + "0"
        slipped = bits_to_words(bits)[:len(words)]
        index = 0
        for i, entry in enumerate(self.entries):
            if entry[0] == "word" and entry[2]:
                self.entries[i] = ("word", slipped[index], True)
                index += 1

    def encoded(self):
        out = []
        for entry in self.entries:
            if entry[0] == "word":
                out.append((1 << 16 if entry[2] else 0) | entry[1])
            else:
                out.append((entry[2] << 32) | (entry[1] << 20))
        return out


def lane_elements(rng, count, length=24):
    """Elements of one fragment with no lone first marker word at a word boundary."""
    while True:
        elements = make_elements(rng, [length] * count)
        if MARKER_HIGH not in bits_to_words(encode_elements(elements)):
            return elements


def pattern_elements(rng, lengths):
    while True:
        elements = make_elements(rng, lengths)
        if MARKER_HIGH not in bits_to_words(encode_elements(elements)):
            return elements


def window_pattern(rng):
    lengths = [24] * 32
    for _ in range(400):
        i, j = rng.randrange(32), rng.randrange(32)
        amount = 2 * rng.randint(1, 8)
        if i != j and lengths[i] - amount >= 4 and lengths[j] + amount <= 100:
            lengths[i] -= amount
            lengths[j] += amount
    return lengths


def records_of(stream, segment=None, ignore=None):
    words = stream.valid_words(segment)
    if ignore is None:
        return decode_lane(words)
    start, end = ignore
    return decode_lane(words[:start]) + decode_lane(words[end:])


def check_records(stream, records, allowed_lost=(), allowed_flags=()):
    """The decoded records must match the fragments that the stream intended."""
    intended = [(c, e) for c, e, _, _ in stream.fragments]
    got = [(r.crossing, r.event) for r in records if not r.lost]
    for r in records:
        if r.flags and (r.crossing, r.event) not in allowed_flags:
            raise AssertionError("unexpected flags %s" % r)
    missing = [f for f in intended if f not in got and f not in allowed_lost]
    if missing:
        raise AssertionError("fragments not decoded: %s" % missing[:4])


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.lanes = [LaneStream(random.Random(seed * 10 + k)) for k in range(4)]
        self.sections = []
        self.setup = []
        self.checks = []
        self.params = {}

    def section(self, builder):
        self.sections.append(builder.words())
        return builder

    def check(self, address, low, high=None):
        """A register value expected at the end of the latest section."""
        section = max(len(self.sections) - 1, 0)
        self.checks.append((section, address, low, low if high is None else high))

    def act(self, kind, sync=0, address=0, data=0):
        self.setup.append(ACT_SEQUENCED | (sync << 48) | (kind << 40) | (address << 32) | (data & 0xFFFFFFFF))

    def counters(self, builder, lane_records, fragment_lanes=range(4)):
        self.check(REG_EVENT_COUNT, len(builder.events))
        self.check(REG_DROP_COUNT, builder.drop_count)
        for lane in range(4):
            records = lane_records[lane]
            if lane in fragment_lanes:
                self.check(REG_FRAGMENT_COUNT + lane, sum(1 for r in records if not r.lost))
            errors = sum(1 for r in records if r.lost or r.flags & {
                FLAG_TRAILER_ERROR, FLAG_FRAMING_ERROR, FLAG_OVERFLOW})
            self.check(REG_ERROR_COUNT + lane, errors)

    def write(self, directory):
        lanes = [lane.encoded() for lane in self.lanes]
        expected = []
        for number, words in enumerate(self.sections):
            expected.append((1 << 66) | number)
            for data, sof, eof, cut in words:
                expected.append((cut << 67) | (eof << 65) | (sof << 64) | data)
        setup = [entry if isinstance(entry, int) else (entry[0] << 32) | entry[1] for entry in self.setup]
        checks = [(section << 64) | (address << 56) | ((high & 0xFFFFFFF) << 28) | (low & 0xFFFFFFF)
                  for section, address, low, high in self.checks]
        params = [(key << 56) | (value & ((1 << 56) - 1)) for key, value in sorted(self.params.items())]
        blocks = lanes + [expected, setup, checks, params]
        directory_words = [0x494C414D41]
        base = 16
        for block in blocks:
            directory_words.append((len(block) << 32) | base)
            base += len(block)
        directory_words += [0] * (16 - len(directory_words))
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by %s\n" % COMMAND)
            for value in directory_words:
                handle.write("%x\n" % value)
            for block in blocks:
                for value in block:
                    handle.write("%x\n" % value)
        return path, base


def start_all(case, level=1):
    for lane in case.lanes:
        lane.command(CMD_WAIT, level)


def end_all(case, idle=4):
    for lane in case.lanes:
        lane.idle(idle)
        lane.command(CMD_END)


def items(records):
    return [("frag", r) for r in records]


# workload: four full lanes, mean coded element exactly 24 bits

def workload(seed):
    case = Case("workload", seed)
    rng = case.rng
    crossings = 48
    first = 0x123
    start_all(case)
    for lane, stream in enumerate(case.lanes):
        pattern = window_pattern(rng)
        counts = [rng.choice([0, 4, 8, 12, 16, 20, 24, 28, 32, 40]) + rng.randint(0, 3)
                  for _ in range(crossings)]
        counts[-1] += -sum(counts) % 32
        index = 0
        for i, count in enumerate(counts):
            lengths = [pattern[(index + j) % 32] for j in range(count)]
            index += count
            elements = pattern_elements(rng, lengths)
            stream.fragment(fragment_words(first + i, i, elements), first + i, i & 0xF)
    end_all(case)
    records = [records_of(s) for s in case.lanes]
    for s, r in zip(case.lanes, records):
        check_records(s, r)
    total_bits = sum(sum(coded_lengths(r.elements)) for rs in records for r in rs)
    total_elements = sum(len(r.elements) for rs in records for r in rs)
    assert total_bits == 24 * total_elements
    builder = Builder(Config())
    builder.run([items(r) for r in records])
    case.section(builder)
    case.counters(builder, records)
    case.params[P_WORKLOAD] = 1
    return case


# latency: one lane completes each crossing last, its next edge 1 ns after a core edge

def latency(seed):
    case = Case("latency", seed)
    rng = case.rng
    plans = [(3, [4, 4, 4, 4]), (0, [4, 4, 4, 4]), (3, [0, 0, 0, 3]), (0, [0, 0, 0, 3]),
             (1, [0, 0, 0, 3]), (2, [5, 0, 0, 0]), (0, [6, 0, 0, 0]), (3, [1, 1, 1, 1]),
             (1, [2, 3, 0, 1]), (2, [0, 0, 2, 0]), (3, [0, 0, 0, 1]), (0, [1, 0, 0, 0])]
    first = 700
    start_all(case)
    cycle = 4
    for i, (last, counts) in enumerate(plans):
        crossing = first + i
        words = {}
        for lane in range(4):
            if lane == last:
                elements = lane_elements(rng, counts[lane], 64)
            else:
                elements = lane_elements(rng, counts[lane], 24)
            words[lane] = fragment_words(crossing, i, elements)
        early_end = max(len(words[lane]) for lane in range(4) if lane != last)
        last_start = early_end + 16 - len(words[last]) if early_end + 16 > len(words[last]) else 0
        for lane, stream in enumerate(case.lanes):
            stream.pad_to(cycle + (last_start if lane == last else 0))
            if lane == last:
                stream.fragment(words[lane], crossing, i & 0xF, idle=1)
                stream.command(CMD_ALIGN, crossing)
            else:
                stream.fragment(words[lane], crossing, i & 0xF, idle=1)
        cycle = max(s.cycle for s in case.lanes) + 80
    for stream in case.lanes:
        stream.pad_to(cycle)
    end_all(case)
    records = [records_of(s) for s in case.lanes]
    builder = Builder(Config())
    builder.run([items(r) for r in records])
    case.section(builder)
    case.counters(builder, records)
    case.params[P_LATENCY] = len(plans)
    return case


# back-pressure: lanes at part load with gaps in valid, ready toggled then random

def backpressure(seed):
    case = Case("backpressure", seed)
    rng = case.rng
    crossings = 36
    first = 4000
    start_all(case)
    for lane, stream in enumerate(case.lanes):
        for i in range(crossings):
            count = rng.randint(0, 20)
            lengths = [2 * rng.randint(2, 30) for _ in range(count)]
            elements = pattern_elements(rng, lengths)
            words = fragment_words((first + i) & 0xFFF, i, elements)
            for w in words:
                stream.word(w)
                if rng.random() < 0.55:
                    stream.pause(rng.randint(1, 3))
            stream.fragments.append(((first + i) & 0xFFF, i & 0xF, 0, 0))
            stream.idle(1)
            stream.pause(rng.randint(0, 6))
    end_all(case)
    records = [records_of(s) for s in case.lanes]
    for s, r in zip(case.lanes, records):
        check_records(s, r)
    builder = Builder(Config())
    builder.run([items(r) for r in records])
    case.section(builder)
    case.counters(builder, records)
    case.params[P_READY] = READY_TOGGLE_RANDOM
    return case


# header-trailer limit: ready held low until three lanes truncate, then drained

def htlimit(seed):
    case = Case("htlimit", seed)
    rng = case.rng
    sizes = [10, 20, 24, 19]
    limit = 410
    busy_limit = 384
    phase1 = CROSSING_SLOTS - 2
    phase3 = 8
    start_all(case)
    records = []
    busy_marks = []
    truncation_marks = []
    for lane, stream in enumerate(case.lanes):
        lane_records = []
        occupancy = 0
        for i in range(phase1):
            elements = lane_elements(rng, sizes[lane])
            words = fragment_words(i, i, elements)
            start = stream.fragment(words, i, i & 0xF)
            if occupancy <= busy_limit < occupancy + sizes[lane]:
                element = busy_limit - occupancy
                bits = coded_lengths(elements)
                first_bit = 64 + sum(bits[:element])
                last_bit = first_bit + bits[element] - 1
                busy_marks.append((start + first_bit // 16, start + last_bit // 16 + 1, lane))
            record = decode_lane([0] + words + [0])[0]
            if occupancy >= limit:
                record.elements = []
                record.flags.add(FLAG_TRUNCATED)
            elif occupancy + sizes[lane] > limit:
                record.elements = record.elements[:limit - occupancy]
                record.flags.add(FLAG_TRUNCATED)
                truncation_marks.append((start + len(words) - 1, lane))
                occupancy = limit
            else:
                occupancy += sizes[lane]
            lane_records.append(record)
        records.append(lane_records)
    busy_first = min(busy_marks)
    truncation_first = min(truncation_marks)
    insert_sync(case.lanes[busy_first[2]], busy_first[0], SYNC_BUSY_FIRST_BIT)
    insert_sync(case.lanes[busy_first[2]], busy_first[1], SYNC_BUSY_LAST_BIT)
    insert_sync(case.lanes[truncation_first[1]], truncation_first[0], SYNC_BUSY_FRAGMENT)
    for lane, stream in enumerate(case.lanes):
        stream.idle(2)
        stream.command(CMD_WAIT, 2)
        for i in range(phase1, phase1 + phase3):
            elements = lane_elements(rng, 12)
            words = fragment_words(i, i, elements)
            stream.fragment(words, i, i & 0xF)
            records[lane].append(decode_lane([0] + words + [0])[0])
    end_all(case)
    builder = Builder(Config())
    builder.run([items(r) for r in records])
    case.section(builder)
    case.counters(builder, records)
    ht_lanes = sum(1 << lane for lane, size in enumerate(sizes) if size * phase1 > limit)
    case.params[P_HT_STATUS] = 0x1000 | (ht_lanes << 4) | 0xF
    case.params[P_HT_PHASE_EVENTS] = phase1
    case.params[P_BUSY] = BUSY_LIMITS
    case.params[P_READY] = READY_HELD
    return case


def deadline(sync, crossing, low, high):
    """The event of a crossing must start within low to high core cycles after a sync."""
    return (sync << 48) | (crossing << 32) | (low << 16) | high


def insert_sync(stream, cycle, number):
    """Places a sync command before the entry that is driven in the given lane cycle."""
    position = 0
    count = 0
    for position, entry in enumerate(stream.entries):
        if entry[0] == "word":
            if count == cycle:
                break
            count += 1
    stream.entries.insert(position, ("cmd", CMD_SYNC, number))


# errors: framing, trailer, header and count corruption, marker inside payload, wrap

def payload_with_markers(rng, offset):
    """Codes whose bits hold the frame marker twice at the given offset within words."""
    bits = encode_elements(lane_elements(rng, 3))
    codes = parse_codes(bits)[0]
    while len(bits) % 16 != offset:
        bits += "1"
        codes.append(0)
    for repeat in range(2):
        tail_codes, leftover = parse_codes(MARKER_BITS)
        codes += tail_codes
        bits += MARKER_BITS
        pending = leftover
        while True:
            extended = pending + "1"
            more, pending_left = parse_codes(extended)
            bits += "1"
            if more:
                codes += more
                pending = pending_left
                if not pending:
                    break
            else:
                pending = extended
        while len(bits) % 16 != offset:
            bits += "1"
            codes.append(0)
    while len(codes) % 4:
        codes.append(0)
        bits += "1"
    elements = codes_to_elements(codes)
    assert encode_elements(elements) == bits
    assert bits.count(MARKER_BITS) == 2
    return elements


def errors(seed):
    case = Case("errors", seed)
    rng = case.rng
    crossings = list(range(3000, 3020))
    while crossings[-1] + CROSSING_SLOTS - 1 <= 4090:
        crossings.append(crossings[-1] + CROSSING_SLOTS - 1)
    crossings += list(range(crossings[-1] + 1, 4096)) + list(range(0, 9))

    # every fault on every lane, and out-of-window heads two and three at a time. No lane loses
    # the fragment before its out-of-window head, so that the heads are dropped together.
    faults = {3002: [(0, "trailer1"), (2, "event")],
              3003: [(1, "zeros"), (3, "trailer2")],
              3004: [(1, "marker"), (3, "payload_marker")],
              3005: [(0, "count"), (2, "trailer1")],
              3006: [(3, "count"), (1, "event")],
              3007: [(0, "zeros"), (2, "trailer2")],
              3008: [(2, "crossing"), (3, "crossing")],
              3009: [(1, "trailer1"), (0, "trailer2")],
              3010: [(1, "trailer2"), (2, "marker"), (3, "marker")],
              3011: [(2, "zeros"), (0, "event")],
              3012: [(1, "count"), (3, "trailer1")],
              3013: [(0, "crossing"), (2, "crossing"), (3, "crossing")],
              3014: [(0, "payload_marker"), (2, "count")],
              3015: [(3, "zeros"), (1, "payload_marker")],
              3016: [(3, "event"), (0, "marker")],
              3018: [(0, "crossing"), (1, "crossing")],
              4095: [(2, "payload_marker")],
              1: [(1, "trailer1")]}
    slot = 24
    start_all(case)
    lost = {lane: [] for lane in range(4)}
    flagged = {lane: [] for lane in range(4)}
    for i, crossing in enumerate(crossings):
        event = (9 + i) & 0xF
        for lane, stream in enumerate(case.lanes):
            stream.pad_to(4 + slot * i)
            count = rng.randint(0, 5)
            elements = lane_elements(rng, count)
            kinds = [kind for fault_lane, kind in faults.get(crossing, []) if fault_lane == lane]
            kind = kinds[0] if kinds else None
            if kind == "trailer1":
                words = fragment_words(crossing, event, elements, trailer=TRAILER ^ 0x0040)
                flagged[lane].append((crossing, event))
            elif kind == "trailer2":
                words = fragment_words(crossing, event, elements, trailer=TRAILER ^ 0x0600)
                flagged[lane].append((crossing, event))
            elif kind == "marker":
                words = fragment_words(crossing, event, elements, marker_low=MARKER_LOW ^ 0x0020)
                lost[lane].append((crossing, event))
            elif kind == "count":
                elements = lane_elements(rng, 4)
                words = fragment_words(crossing, event, elements, count_word=0x1004)
                lost[lane].append((crossing, event))
            elif kind == "crossing":
                words = fragment_words(crossing ^ 0x200, event, elements)
                stream.fragment(words, crossing ^ 0x200, event)
                continue
            elif kind == "zeros":
                elements = lane_elements(rng, 6)
                bits = encode_elements(elements[:2]) + code_bits(5) + "0" * 17
                bits += "".join(rng.choice("01") for _ in range(90))
                while MARKER_HIGH in bits_to_words(bits) or MARKER_BITS in bits:
                    bits = bits[:-90] + "".join(rng.choice("01") for _ in range(90))
                words = fragment_words(crossing, event, elements, payload=bits)
                flagged[lane].append((crossing, event))
            elif kind == "payload_marker":
                elements = payload_with_markers(rng, 5 + lane)
                words = fragment_words(crossing, event, elements)
            elif kind == "event":
                words = fragment_words(crossing, event ^ 0x4, elements)
                stream.fragment(words, crossing, event ^ 0x4)
                continue
            else:
                words = fragment_words(crossing, event, elements)
            stream.fragment(words, crossing, event)
    for stream in case.lanes:
        stream.pad_to(4 + slot * len(crossings))
    end_all(case)
    records = [records_of(s) for s in case.lanes]
    for lane in range(4):
        check_records(case.lanes[lane], records[lane], lost[lane], flagged[lane])
    builder = Builder(Config())
    builder.run([items(r) for r in records])
    assert builder.drop_groups == [[2, 3], [0, 2, 3], [0, 1]], builder.drop_groups
    case.section(builder)
    case.counters(builder, records)
    case.check(REG_STATUS, 0x000F)
    return case


# slips: every lane loses a bit inside a fragment and later a bit right after a bad count word

def span_words(count):
    return (33 * count + 3) // 4 + 1


def slip(seed):
    case = Case("slip", seed)
    rng = case.rng
    crossings = 48
    first = 1500
    counts = [rng.randint(6, 14) for _ in range(crossings)]

    # lanes 0 and 2 cut a fragment well inside its span, and lanes 1 and 3 place a marker of the
    # new offset in the first word after the span. Then every lane loses a bit after a bad count
    # word.
    cuts = {0: (5, "inside"), 1: (8, "edge"), 2: (12, "inside"), 3: (15, "edge")}
    bad_counts = {0: 26, 1: 30, 2: 34, 3: 38}
    edge_count = 13
    start_all(case)
    plans = []
    for lane, stream in enumerate(case.lanes):
        cut, kind = cuts[lane]
        plan = {}
        i = 0
        while i < crossings:
            count = counts[i]
            if i == cut:
                count = edge_count if kind == "edge" else 4
            elif kind == "inside" and i in (cut + 1, cut + 2):
                count = 8
            elements = lane_elements(rng, count)
            if i == bad_counts[lane]:
                words = fragment_words(first + i, i, elements, count_word=0x1000 | count)[:4]
                plan["bad"] = stream.fragment(words, first + i, i & 0xF, idle=1)
                i += 1
                continue
            start = stream.fragment(fragment_words(first + i, i, elements), first + i, i & 0xF)
            if i == cut:
                plan["cut"] = start
                if kind == "edge":
                    # the first marker after the span starts at word cnt + span + 1 once a bit
                    # is lost, so it has to be sent one word later
                    target = start + 3 + span_words(count) + 2
                    i += 1
                    while True:
                        following = fragment_words(first + i, i, lane_elements(rng, counts[i]))
                        if stream.cycle + len(following) + 1 > target:
                            break
                        stream.fragment(following, first + i, i & 0xF)
                        i += 1
                    stream.pad_to(target)
                    plan["edge"] = i
                    continue
            i += 1
        plans.append(plan)
    end_all(case)

    records = []
    for lane, stream in enumerate(case.lanes):
        plan = plans[lane]
        stream.slip(plan["cut"] + 6, 7)
        stream.drop_bit(16 * (plan["bad"] + 4) - 1)
        lane_records = records_of(stream)
        words = stream.valid_words()
        kept = [(r.crossing, r.event) for r in lane_records if not r.lost]
        cut, kind = cuts[lane]
        got = [(r.crossing, bool(r.flags)) for r in lane_records if not r.lost]
        assert (first + cut, True) in got, (lane, got)
        regained = [i for i in range(cut + 1, crossings) if first + i in [c for c, _ in got]][0]
        if kind == "inside":
            assert regained == cut + 4, "lane %d regained the lock at fragment %d" % (lane, regained)
            for slack in (-3, 3):
                other = decode_lane(words, slack)
                assert [(r.crossing, r.event) for r in other if not r.lost] == kept, (lane, slack)
        else:
            # on the edge by design, so one word more of span loses one more fragment
            assert regained == plan["edge"] + 1, (lane, regained, plan["edge"])
            for slack in (-1, -2):
                other = decode_lane(words, slack)
                assert [(r.crossing, r.event) for r in other if not r.lost] == kept, (lane, slack)
            longer = decode_lane(words, 1)
            assert [(r.crossing, r.event) for r in longer if not r.lost] != kept, lane
        # the marker after the bad count word counts only if that word ends the span
        bad = bad_counts[lane]
        assert first + bad + 1 not in [c for c, _ in got] and first + bad + 2 in [c for c, _ in got], (lane, got)
        spanned = decode_lane(words, 0, 1)
        assert first + bad + 2 not in [r.crossing for r in spanned if not r.lost], lane
        records.append(lane_records)
    builder = Builder(Config())
    builder.run([items(r) for r in records])
    case.section(builder)
    case.counters(builder, records)
    case.check(REG_STATUS, 0x000F)
    return case


# stopped lane: clock stopped, timeout, absent, restart

def stopped(seed):
    case = Case("lanes", seed)
    rng = case.rng
    first = 1000
    timeout = 400
    stop_cycles = 340
    count = 8
    crossings = 180
    lead = 8

    # every lane stops once and restarts eight crossings ahead of the slowest other lane
    stops = [(1, 6), (3, 46), (0, 86), (2, 126)]
    fragment_cycles = len(fragment_words(0, 0, lane_elements(rng, count))) + 1
    leads = [0, 0, 0, 0]
    plans = []
    for number, (lane, schedule) in enumerate(stops):
        restart_lead = min(leads[k] for k in range(4) if k != lane) + lead
        plans.append((number, lane, schedule, leads[lane], restart_lead))
        leads[lane] = restart_lead

    start_all(case)
    outcomes = {}
    for lane, stream in enumerate(case.lanes):
        pending = [plan for plan in plans if plan[1] == lane]
        i = 0
        while i < crossings:
            elements = lane_elements(rng, count)
            stream.fragment(fragment_words(first + i, i, elements), first + i, i & 0xF)
            if pending and i == pending[0][2] + pending[0][3]:
                number, _, _, _, restart_lead = pending.pop(0)
                stream.idle(1)
                stream.command(CMD_SYNC, 40 + number)
                stop_time = stream.cycle
                stream.command(CMD_STOP, stop_cycles, cycles=stop_cycles)
                stream.idle(1)
                reached = (stream.cycle - 4) // fragment_cycles
                outcomes[number] = (i, stop_time, reached + restart_lead)
                i = reached + restart_lead
                continue
            i += 1
    late = late_trailer(case, rng, first, crossings, count, timeout)
    end_all(case)

    for number, lane, _, _, _ in plans:
        last, stop_time, _ = outcomes[number]
        other = case.lanes[(lane + 1) % 4]
        insert_sync_at(other, stop_time + 200, 50 + number)
        insert_sync_at(other, stop_time + stop_cycles + 12 * fragment_cycles, 60 + number)
        case.act(ACT_EXPECT, 50 + number, REG_STATUS, 0x000F | (1 << (8 + lane)))
        case.act(ACT_EXPECT, 60 + number, REG_STATUS, 0x000F)
        # the first event without the lane waits TIMEOUT, the next ones do not wait again
        case.params[P_DEADLINE + 2 * number] = deadline(40 + number, first + last + 1, timeout, timeout + 250)
        case.params[P_DEADLINE + 2 * number + 1] = deadline(40 + number, first + last + 3, timeout, timeout + 300)

    records = [records_of(s) for s in case.lanes]
    results = []
    for shift in (-4, 0, 4):
        lane_items = [items(r) for r in records]
        for number, lane, _, _, _ in plans:
            _, _, restart = outcomes[number]
            index = [n for n, (kind, r) in enumerate(lane_items[lane])
                     if kind == "frag" and r.crossing == first + restart][0]
            lane_items[lane].insert(index, ("gap", restart - lead + shift))

        # the late fragment is completed once its crossing has been sent
        index = [n for n, (kind, r) in enumerate(lane_items[late.lane])
                 if kind == "frag" and r.crossing == late.crossing][0]
        lane_items[late.lane].insert(index, ("gap", late.crossing - first + 1))
        builder = Builder(Config())
        builder.run(lane_items)
        results.append(builder.words())
    assert results[0] == results[1] == results[2]
    check_late_trailer(builder, late)
    case.sections.append(results[1])
    case.counters(builder, records)
    case.check(REG_STATUS, 0x000F)
    case.setup.append((REG_TIMEOUT, timeout))
    return case


class LateTrailer:
    def __init__(self, lane, crossing):
        self.lane = lane
        self.crossing = crossing


def late_trailer(case, rng, first, index, count, timeout):
    """All lanes send in step from crossing first + index, and lane 2 holds the trailer of its
    fifth fragment until long after the timeout and then skips a crossing."""
    lane_cycle = LANE_PERIOD / CORE_PERIOD
    fragment_cycles = len(fragment_words(0, 0, lane_elements(rng, count))) + 1
    late = LateTrailer(2, first + index + 4)

    # lane 2's trailer 500 core cycles after the timeout ends the wait for the other lanes, and
    # their next fragments 200 cycles after it, inside the timeout that it starts
    hold = round((timeout + 500) / lane_cycle)
    follow = round(200 / lane_cycle)
    assert hold * lane_cycle >= timeout + 300
    assert 100 <= follow * lane_cycle <= timeout - 100

    start = max(stream.cycle for stream in case.lanes) + 40
    for lane, stream in enumerate(case.lanes):
        cycle = start
        for i in range(index, index + 12):
            crossing = first + i
            if crossing == late.crossing + 1:
                cycle += hold + follow - fragment_cycles
                if lane == late.lane:
                    cycle += fragment_cycles
                    continue
            stream.pad_to(cycle)
            words = fragment_words(crossing, i, lane_elements(rng, count))
            if lane == late.lane and crossing == late.crossing:
                for word in words[:-1]:
                    stream.word(word)
                stream.pause(hold)
                stream.word(words[-1])
                stream.fragments.append((crossing, i & 0xF, 0, 0))
                stream.idle(1)
            else:
                stream.fragment(words, crossing, i & 0xF)
            cycle += fragment_cycles
    return late


def check_late_trailer(builder, late):
    """The late lane gets a timeout block, its fragment is dropped in the next decision and the
    lane joins again two crossings later."""
    assert builder.drop_count == 1 and builder.drop_groups == [[late.lane]], builder.drop_groups
    events = {event.crossing: event for event in builder.events}
    for crossing, dropped in ((late.crossing, False), (late.crossing + 1, True)):
        event = events[crossing]
        assert event.dropped == dropped
        assert [lane for lane, record in event.blocks if record is None] == [late.lane]
    assert all(record for _, record in events[late.crossing + 2].blocks)
    assert not events[late.crossing + 2].dropped


def insert_sync_at(stream, time, number):
    """Places a sync command before the entry that is driven at the given lane cycle."""
    cycle = 0
    for position, entry in enumerate(stream.entries):
        if cycle >= time:
            break
        if entry[0] == "word":
            cycle += 1
        elif entry[1] == CMD_STOP:
            cycle += entry[2]
    stream.entries.insert(position, ("cmd", CMD_SYNC, number))


# resets: rst_n pulse in mid-traffic, then a ring lane reset while the lane holds slots

def resets(seed):
    case = Case("resets", seed)
    rng = case.rng
    start_all(case)
    pre_first = 500
    for lane, stream in enumerate(case.lanes):
        for i in range(30):
            elements = lane_elements(rng, rng.randint(6, 12))
            stream.fragment(fragment_words(pre_first + i, i, elements), pre_first + i, i & 0xF)
    insert_sync(case.lanes[0], 8 * 20, 1)
    pre_records = [records_of(s) for s in case.lanes]
    config = Config(source_id=0x5A5A)
    pre = Builder(config)
    pre.run([items(r) for r in pre_records])
    case.section(pre)
    case.setup.append((REG_SOURCE_ID, 0x5A5A))
    case.params[P_PRE_RESET_EVENTS] = 2

    # every lane reset in turn, asserted and released inside long fragments. Lane 0 holds
    # completed slots behind a slow lane 3 while it is reset, and the lanes then send in step,
    # so that each ring write is done before the next lane needs its own.
    for stream in case.lanes:
        stream.command(CMD_SEGMENT)
        stream.cycle = 0
    first = 1234
    crossings = 58
    long_fragments = {0: (10, 15), 1: (22, 27), 2: (34, 39), 3: (46, 51)}
    lockstep = 16
    marks = {}
    for i in range(crossings):
        if i >= lockstep:
            common = max(stream.cycle for stream in case.lanes)
            for stream in case.lanes:
                stream.pad_to(common)
        for lane, stream in enumerate(case.lanes):
            if i in long_fragments[lane]:
                count = 54
            elif lane == 3 and i < 10:
                count = 20
            else:
                count = 4
            elements = lane_elements(rng, count)
            start = stream.fragment(fragment_words(first + i, i + 3, elements), first + i, (i + 3) & 0xF)
            if i in long_fragments[lane]:
                marks[lane, i] = (start, stream.cycle)
    ring_cycles = 2 * 46 + 8
    windows = {}
    for lane, (assert_fragment, release_fragment) in long_fragments.items():
        assert_at = sum(marks[lane, assert_fragment]) // 2 - 20
        release_at = sum(marks[lane, release_fragment]) // 2 - 20
        windows[lane] = (assert_at, release_at)
        insert_sync_segment(case.lanes[lane], assert_at - ring_cycles, 70 + 2 * lane, 1)
        insert_sync_segment(case.lanes[lane], release_at - ring_cycles, 71 + 2 * lane, 1)
        case.act(ACT_WRITE, 70 + 2 * lane, REG_LANE_RESET, 1 << lane)
        case.act(ACT_WRITE, 71 + 2 * lane, REG_LANE_RESET, 0)
    end_all(case)
    post_records = [records_of(stream, 1, ignore=windows[lane]) for lane, stream in enumerate(case.lanes)]
    post = Builder(Config())
    post.run([items(r) for r in post_records])
    for lane, (assert_fragment, release_fragment) in long_fragments.items():
        kept = [b[1].crossing for e in post.events for b in e.blocks if b[0] == lane and b[1]]
        assert kept == [first + i for i in range(crossings) if not assert_fragment <= i <= release_fragment], kept
    case.section(post)
    case.counters(post, post_records)
    case.check(REG_SOURCE_ID, 0)
    case.check(REG_STATUS, 0x000F)

    # test mode: words from the first cycle after rst_n, and LANE_RESET of every lane in
    # mid-traffic, which must reset nothing
    for stream in case.lanes:
        stream.command(CMD_SEGMENT)
        stream.cycle = 0
    first = 2000
    for lane, stream in enumerate(case.lanes):
        for i in range(26):
            elements = lane_elements(rng, rng.randint(8, 14))
            stream.fragment(fragment_words(first + i, i + 7, elements), first + i, (i + 7) & 0xF)
    insert_sync_segment(case.lanes[0], 100, 5, 2)
    insert_sync_segment(case.lanes[0], 260, 6, 2)
    end_all(case)
    test_records = [records_of(stream, 2) for stream in case.lanes]
    for stream, records in zip(case.lanes, test_records):
        assert len(records) == 26 and not any(r.lost or r.flags for r in records)
    test = Builder(Config())
    test.run([items(r) for r in test_records])
    case.section(test)
    case.counters(test, test_records)
    case.check(REG_LANE_RESET, 0)
    case.check(REG_STATUS, 0x000F)
    case.act(ACT_WRITE, 5, REG_LANE_RESET, 0xF)
    case.act(ACT_WRITE, 6, REG_LANE_RESET, 0x0)
    case.params[P_READY] = READY_RANDOM
    return case


def insert_sync_segment(stream, cycle, number, segment):
    position = 0
    count = 0
    current = 0
    for position, entry in enumerate(stream.entries):
        if entry[0] == "cmd" and entry[1] == CMD_SEGMENT:
            current += 1
            continue
        if entry[0] == "word" and current == segment:
            if count == cycle:
                break
            count += 1
    stream.entries.insert(position, ("cmd", CMD_SYNC, number))


# ring: registers, pass-through, back-to-back frames, counters with a disabled lane

def ring(seed):
    case = Case("ring", seed)
    rng = case.rng
    first = 42
    config = Config(lane_enable=0xB, source_id=0xC0DE, link_number=0x44332211)
    start_all(case)
    for lane, stream in enumerate(case.lanes):
        for i in range(12):
            elements = lane_elements(rng, rng.randint(0, 10))
            stream.fragment(fragment_words(first + i, i, elements), first + i, i & 0xF)
            stream.idle(30)
    end_all(case)
    records = [records_of(s) for s in case.lanes]
    builder = Builder(config)
    builder.run([items(r) for r in records])
    case.section(builder)
    case.counters(builder, records, fragment_lanes=[0, 1, 3])
    case.params[P_RING_LANE_ENABLE] = config.lane_enable
    case.params[P_RING_SOURCE_ID] = config.source_id
    case.params[P_RING_LINK_NUMBER] = config.link_number
    case.params[P_RING_EVENTS] = len(builder.events)
    return case


# skew: lanes up to 20 crossings apart, random phases and +/-100 ppm

def skew(seed):
    case = Case("skew", seed)
    rng = case.rng
    first = 2000
    crossings = 56
    delays = [0, 20, 9, 14]
    counts = [rng.randint(4, 14) for _ in range(crossings)]
    start_all(case)
    fragment_cycles = [4 + (24 * c + 15) // 16 + 1 + 1 for c in counts]
    for lane, stream in enumerate(case.lanes):
        stream.idle(sum(fragment_cycles[:delays[lane]]))
        for i in range(crossings):
            elements = lane_elements(rng, counts[i])
            stream.fragment(fragment_words(first + i, i, elements), first + i, i & 0xF)
    end_all(case)
    records = [records_of(s) for s in case.lanes]
    for s, r in zip(case.lanes, records):
        check_records(s, r)
    builder = Builder(Config())
    builder.run([items(r) for r in records])
    case.section(builder)
    case.counters(builder, records)
    case.check(REG_STATUS, 0x000F)
    case.params[P_PPM] = 100
    return case


# header held at the buffer depth

# words from the count word to the trailer that a lane keeps while its decoder waits for a slot:
# 16 in the elastic buffer, 1 in its output register and 16 in the word FIFO
HOLD_WORDS = 33


def wait_all(case, level):
    """Every lane waits for the level, and its cycles count from there."""
    for stream in case.lanes:
        stream.command(CMD_WAIT, level)
        stream.cycle = 0


def hold_round(case, rng, first, number, payload_words, sync):
    """Lane 0 sends a long fragment, and the event of its crossing stalls inside that block while
    evt_ready is low, so that no slot of any lane is released. Every lane then fills its 24 slots,
    and its decoder holds the header of the next fragment, whose payload takes the given number of
    words. One idle word passes its trailer on, and the lanes stop until the events are sent. The
    fragment of crossing first carries the event number `number`."""
    start = max(stream.cycle for stream in case.lanes)
    long_words = fragment_words(first, number, lane_elements(rng, 40))
    for lane, stream in enumerate(case.lanes):
        words = long_words if lane == 0 else fragment_words(first, number, [])
        stream.pad_to(start + len(long_words) - len(words))
        stream.fragment(words, first, number & 0xF)
    for lane, stream in enumerate(case.lanes):
        for i in range(1, CROSSING_SLOTS):
            stream.fragment(fragment_words(first + i, number + i, []), first + i, (number + i) & 0xF)
    i = CROSSING_SLOTS
    for lane, stream in enumerate(case.lanes):
        lengths = [24] * 19 + [16 * payload_words - 24 * 19]
        words = fragment_words(first + i, number + i, pattern_elements(rng, lengths))
        assert len(words) == 4 + payload_words + 1
        stream.fragment(words, first + i, (number + i) & 0xF)
        stream.pause(16)
        if lane == 0:
            stream.command(CMD_SYNC, sync)
    return first + i


# empty fragments among full ones, then the worst 32-element window at full rate

def emptyworst(seed):
    case = Case("emptyworst", seed)
    rng = case.rng
    first = 300
    worst = [4] * 27 + [132] * 5
    start_all(case)
    part_b = [[32] * 12, [32] * 12, [16, 48] * 6, [27, 37] * 6]
    offsets = [0, 16, 0, 5]
    for lane, stream in enumerate(case.lanes):
        for i in range(24):
            if i % 6 == 5:
                count = 0
            elif i % 6 == 2:
                count = 20
            else:
                count = 0 if (i + lane) % 2 else 20
            elements = lane_elements(rng, count)
            stream.fragment(fragment_words(first + i, i, elements), first + i, i & 0xF)
        index = offsets[lane]
        for n, count in enumerate(part_b[lane]):
            i = 24 + n
            lengths = [worst[(index + j) % 32] for j in range(count)]
            index += count
            elements = pattern_elements(rng, lengths)
            stream.fragment(fragment_words(first + i, i, elements), first + i, i & 0xF)

    # overflow: with evt_ready low the slot tables fill, each decoder holds at a header, and a
    # long fragment runs into the full elastic buffer. Every lane is reset first, and each hold
    # sends one more idle word after the first fragment, so that the buffer fills at four word
    # phases. The traffic bound needs about 30 words of buffering ahead of the decoder, which
    # holds every header before the long fragment.
    holds = 4
    small = CROSSING_SLOTS + 4
    long_count = 60
    hold_first = []
    long_crossings = []
    i = 24 + len(part_b[0])
    for hold in range(holds):
        hold_first.append(i)
        long_crossings.append(first + i + small)
        for lane, stream in enumerate(case.lanes):
            stream.idle(2)
            stream.command(CMD_WAIT, 2 + hold)
            for n in range(small):
                crossing = first + i + n
                stream.fragment(fragment_words(crossing, i + n, []), crossing, (i + n) & 0xF)
                if n == 0:
                    stream.idle(hold)
            crossing = first + i + small
            elements = lane_elements(rng, long_count)
            stream.fragment(fragment_words(crossing, i + small, elements), crossing, (i + small) & 0xF, idle=0)
            if lane == 0:
                stream.command(CMD_SYNC, 30 + hold)
            stream.idle(160)
        i += small + 1

    # then a held fragment of exactly the words that the lane keeps, and one of a word more,
    # which loses its trailer
    wait_all(case, 2 + holds)
    exact = hold_round(case, rng, first + i, i, HOLD_WORDS - 2, 40)
    wait_all(case, 3 + holds)
    over = hold_round(case, rng, exact + 1, exact + 1 - first, HOLD_WORDS - 1, 41)
    wait_all(case, 4 + holds)
    end_all(case)

    records = [records_of(s) for s in case.lanes]
    for s, r in zip(case.lanes, records):
        check_records(s, r)
        for record in r:
            if record.crossing in long_crossings:
                assert len(record.elements) == long_count
                record.cut = True
                record.flags.add(FLAG_OVERFLOW)
            if record.crossing == over:
                record.flags.add(FLAG_OVERFLOW)
    builder = Builder(Config())
    builder.run([items(r) for r in records])
    numbers = [event.crossing for event in builder.events]
    for hold in range(holds):
        case.act(ACT_EVENTS, data=numbers.index(first + hold_first[hold]))
        case.act(ACT_WRITE, address=REG_LANE_RESET, data=0xF)
        case.act(ACT_WRITE, address=REG_LANE_RESET, data=0x0)
        case.act(ACT_READY, data=READY_HELD)
        case.act(ACT_BUSY, data=1)
        case.act(ACT_GO, data=2 + hold)
        case.act(ACT_READY, 30 + hold, data=0)
        case.act(ACT_EVENTS, data=numbers.index(long_crossings[hold]) + 1)
        case.act(ACT_BUSY, data=0)

    # the second held fragment closes only when the lanes send again
    case.act(ACT_READY, data=READY_HELD)
    case.act(ACT_BUSY, data=1)
    case.act(ACT_GO, data=2 + holds)
    case.act(ACT_READY, 40, data=0)
    case.act(ACT_EVENTS, data=numbers.index(exact) + 1)
    case.act(ACT_BUSY, data=0)
    case.act(ACT_READY, data=READY_HELD)
    case.act(ACT_BUSY, data=1)
    case.act(ACT_GO, data=3 + holds)
    case.act(ACT_READY, 41, data=0)
    case.act(ACT_EVENTS, data=numbers.index(over))
    case.act(ACT_BUSY, data=0)
    case.act(ACT_GO, data=4 + holds)
    case.section(builder)
    case.counters(builder, records)
    return case


# first crossing after rst_n, all lanes paused and resumed, stopped lane with empty traffic

def firstpause(seed):
    case = Case("firstpause", seed)
    rng = case.rng
    slot = 20
    start_all(case)
    lane_items = [[] for _ in range(4)]
    for i in range(12):
        crossing = 100 + i
        for lane, stream in enumerate(case.lanes):
            stream.pad_to(4 + slot * i)
            elements = lane_elements(rng, 6)
            header_crossing = crossing ^ 0x800 if (lane == 3 and i == 0) else crossing
            stream.fragment(fragment_words(header_crossing, 3 + i, elements), header_crossing, (3 + i) & 0xF)
    pause_sync = 4 + slot * 12 + 40
    for stream in case.lanes:
        stream.pad_to(4 + slot * 12 + 80)
        stream.command(CMD_WAIT, 2)
    insert_sync(case.lanes[0], pause_sync, 20)

    resume_first = 111 + 80
    for i in range(12):
        crossing = resume_first + i
        for lane, stream in enumerate(case.lanes):
            stream.idle(2 if i == 0 else 0)
            elements = lane_elements(rng, 6)
            stream.fragment(fragment_words(crossing, 3 + 12 + 5 + i, elements), crossing, (20 + i) & 0xF)
            stream.pad_to(stream.cycle + (slot - 16))
    entries = case.lanes[0].entries
    entries.insert(entries.index(("cmd", CMD_WAIT, 2)) + 1, ("cmd", CMD_SYNC, 21))

    empty_first = resume_first + 12
    stopped_lane = 2
    stop_index = 13
    stop_cycles = 320
    restart_crossing = None
    for lane, stream in enumerate(case.lanes):
        i = 0
        while empty_first + i <= 300:
            crossing = empty_first + i
            stream.fragment(fragment_words(crossing, 32 + i, []), crossing, (32 + i) & 0xF)
            if lane == stopped_lane and i == stop_index:
                stream.idle(1)
                stream.command(CMD_SYNC, 22)
                stream.command(CMD_STOP, stop_cycles, cycles=stop_cycles)
                stream.idle(1)
                i = stop_index + 1 + stop_cycles // 6 + 10
                restart_crossing = empty_first + i
                continue
            i += 1
    next_segment(case, 3)
    records = [records_of(s, 0) for s in case.lanes]
    outcomes = []
    for shift in (-4, 0, 4):
        lane_items = [items(r) for r in records]
        index = [n for n, (kind, r) in enumerate(lane_items[stopped_lane]) if r.crossing == restart_crossing][0]
        events_before = 12 + 12 + (restart_crossing - empty_first) - 10
        lane_items[stopped_lane].insert(index, ("gap", events_before + shift))
        builder = Builder(Config())
        builder.run(lane_items)
        outcomes.append(builder.words())
    assert outcomes[0] == outcomes[1] == outcomes[2]
    assert builder.drop_count == 1
    case.sections.append(outcomes[1])
    case.counters(builder, records)
    case.check(REG_STATUS, 0x000F)
    case.params[P_BUSY] = BUSY_ALLOWED
    case.params[P_DEADLINE] = deadline(21, resume_first, 0, 200)
    case.params[P_DEADLINE + 1] = deadline(22, empty_first + stop_index + 1, 0, 1500)

    # three more starts after rst_n, on crossings that the deadlines above do not use
    case.act(ACT_RESET)
    case.act(ACT_GO, data=3)
    skewed_jumps(case, rng, 1)
    next_segment(case, 4)
    case.act(ACT_RESET)
    case.act(ACT_GO, data=4)
    step_back(case, rng, 2)
    next_segment(case, 5)
    case.act(ACT_RESET)
    case.act(ACT_WRITE, address=REG_LANE_ENABLE, data=0x3)
    case.act(ACT_GO, data=5)
    rule4_tie(case, rng, 3)
    end_all(case)
    return case


def next_segment(case, level):
    """The lanes wait for the level, which is given after the next rst_n, and start a segment."""
    for stream in case.lanes:
        stream.idle(4)
        stream.command(CMD_WAIT, level)
        stream.command(CMD_SEGMENT)
        stream.cycle = 0


def send_plan(case, rng, plans, count=6):
    """Fragments of `count` elements at the given lane cycles, as (cycle, crossing, event)."""
    for stream, plan in zip(case.lanes, plans):
        for cycle, crossing, event in plan:
            stream.pad_to(cycle)
            words = fragment_words(crossing, event, lane_elements(rng, count))
            stream.fragment(words, crossing, event & 0xF)


def fragment_span(rng, count=6):
    return len(fragment_words(0, 0, lane_elements(rng, count))) + 1


def crossing_events(builder):
    """Crossing, event number, lanes with a timeout block and the drop flag of every event."""
    return [(event.crossing, event.number, [lane for lane, record in event.blocks if record is None],
             event.dropped) for event in builder.events]


def skewed_jumps(case, rng, segment):
    """Every lane at full rate, one fragment behind the lane before it, while the crossings jump
    out of the window and back. The heads are judged when the last lane has its head, so no head
    is dropped and each jump restarts the choice."""
    span = fragment_span(rng)
    crossings = list(range(93, 101)) + list(range(300, 308)) + list(range(100, 108))
    plans = [[((lane + i) * span, crossing, 8 + i) for i, crossing in enumerate(crossings)]
             for lane in range(4)]
    send_plan(case, rng, plans)
    records = [records_of(stream, segment) for stream in case.lanes]
    builder = Builder(Config())
    builder.run([items(r) for r in records])
    assert crossing_events(builder) == [(c, 8 + i, [], False) for i, c in enumerate(crossings)]
    case.section(builder)
    case.counters(builder, records)
    case.check(REG_STATUS, 0x000F)


def step_back(case, rng, segment):
    """Lane 0 sends 0 and then 4095, the other lanes 4095 and later 1. Rule 4 takes 4095, whose
    window holds 0, and lane 0 gets a timeout block though it holds 4095 behind its head. Its 0
    is then sent alone, and its 4095 is dropped when it reaches the head. The others send 1 only
    when lane 0 holds its own 1 behind that 4095, so that lane 0 joins the event of 1."""
    span = fragment_span(rng)
    later = [((4 + i) * span, i, 8 + i) for i in range(1, 10)]
    plans = [[(0, 0, 8), (span, 4095, 7), (2 * span, 1, 9)] + later[1:]]
    plans += [[(0, 4095, 7)] + later] * 3
    send_plan(case, rng, plans)
    records = [records_of(stream, segment) for stream in case.lanes]
    builder = Builder(Config())
    builder.run([items(r) for r in records])
    expected = [(4095, 7, [0], False), (0, 8, [1, 2, 3], False), (1, 9, [], True)]
    expected += [(i, 8 + i, [], False) for i in range(2, 10)]
    assert crossing_events(builder) == expected, crossing_events(builder)
    case.section(builder)
    case.counters(builder, records)
    case.check(REG_STATUS, 0x000F)


def rule4_tie(case, rng, segment):
    """Lanes 0 and 1 enabled. Lane 0 sends 10 and then 200 onwards, lane 1 from 200, so that each
    head's window holds no other head after rst_n. Lane 0 wins the tie and lane 1's 200 is
    dropped. Then both heads lie outside the window, and 200 is chosen again by rule 4. Lanes 2
    and 3 send as lane 1 and must not take part."""
    span = fragment_span(rng)
    crossings = list(range(200, 208))
    lane0 = [(0, 10, 12)] + [((1 + i) * span, c, 3 + i) for i, c in enumerate(crossings)]
    other = [(i * span, c, 3 + i) for i, c in enumerate(crossings)]
    send_plan(case, rng, [lane0, other, other, other])
    records = [records_of(stream, segment) for stream in case.lanes]
    builder = Builder(Config(lane_enable=0x3))
    builder.run([items(r) for r in records])
    expected = [(10, 12, [1], True), (200, 0x13, [1], False)]
    expected += [(c, 0x14 + i, [], False) for i, c in enumerate(crossings[1:])]
    assert crossing_events(builder) == expected, crossing_events(builder)
    assert builder.drop_groups == [[1]]
    case.section(builder)
    case.counters(builder, records, fragment_lanes=[0, 1])


SCENARIOS = [workload, latency, backpressure, htlimit, errors, slip, stopped, resets, ring, skew,
             emptyworst, firstpause]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for number, scenario in enumerate(SCENARIOS):
        if arguments.only and scenario.__name__ not in arguments.only:
            continue
        case = scenario(1000 + number)
        path, entries = case.write(arguments.out)
        size = os.path.getsize(path)
        total += size
        events = sum(1 for words in case.sections for w in words if w[1])
        print("%-14s %6d entries %8d bytes %4d events" % (case.name, entries, size, events))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
