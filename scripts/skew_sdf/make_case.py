#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import generate_cases as cases  # noqa: E402

PPM = 100


def long_skew(crossings, seed):
    case = cases.Case("skew", seed)
    rng = case.rng
    first = 64
    delays = [0, 20, 9, 14]
    counts = [rng.randint(4, 14) for _ in range(crossings)]
    fragment_cycles = [4 + (24 * c + 15) // 16 + 1 + 1 for c in counts]

    # Two lanes at 100 ppm either way drift apart by 2 words in 10,000, and a lane more than
    # 20 crossings behind raises busy, so the late lanes start that much early.
    drift = math.ceil(2 * PPM * 1e-6 * (sum(fragment_cycles) + sum(fragment_cycles[:max(delays)]))) + 1

    # lane streams
    cases.start_all(case)
    for lane, stream in enumerate(case.lanes):
        if delays[lane]:
            stream.idle(sum(fragment_cycles[:delays[lane]]) - drift)
        for i in range(crossings):
            elements = cases.lane_elements(rng, counts[i])
            stream.fragment(cases.fragment_words(first + i, i, elements), first + i, i & 0xF)
    cases.end_all(case)

    # expected events and counters
    records = [cases.records_of(s) for s in case.lanes]
    for stream, lane_records in zip(case.lanes, records):
        cases.check_records(stream, lane_records)
    builder = cases.Builder(cases.Config())
    builder.run([cases.items(r) for r in records])
    case.section(builder)
    case.counters(builder, records)
    case.check(cases.REG_STATUS, 0x000F)
    case.params[cases.P_PPM] = PPM
    return case, drift


# bit 0 of the index-th element word of the expected stream
def corrupt(case, index):
    words = case.sections[0]
    elements = [n for n, (data, sof, eof, cut) in enumerate(words)
                if not sof and not eof and (data >> 60) != 0xB and n > 1]
    position = elements[index % len(elements)]
    data, sof, eof, cut = words[position]
    words[position] = (data ^ 1, sof, eof, cut)
    return position


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--crossings", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1009)
    parser.add_argument("--corrupt", type=int)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not 21 < arguments.crossings < 4000:
        sys.exit("crossings must lie between 22 and 3999")

    case, drift = long_skew(arguments.crossings, arguments.seed)
    corrupted = None
    if arguments.corrupt is not None:
        corrupted = corrupt(case, arguments.corrupt)

    directory = os.path.join(arguments.out, "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    cases.COMMAND = "scripts/skew_sdf/make_case.py --crossings %d --seed %d%s" % (
        arguments.crossings, arguments.seed,
        "" if corrupted is None else " --corrupt %d" % arguments.corrupt)
    path, entries = case.write(directory)

    lane_words = [sum(1 for entry in stream.entries if entry[0] == "word") for stream in case.lanes]
    summary = {
        "case": path,
        "entries": entries,
        "crossings": arguments.crossings,
        "seed": arguments.seed,
        "lane_words": lane_words,
        "drift_allowance_words": drift,
        "events": sum(1 for word in case.sections[0] if word[1]),
        "event_words": len(case.sections[0]),
        "corrupted_word": corrupted,
        "register_checks": [{"address": "%02X" % address, "low": low, "high": high}
                            for section, address, low, high in case.checks],
    }
    with open(os.path.join(arguments.out, "case.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print("%s: %d entries, %d events, lane words %s" % (path, entries, summary["events"], lane_words))


if __name__ == "__main__":
    main()
