#!/usr/bin/env python3
import argparse
import json
import re
import sys

LANE_PERIOD = 24.95

# every line that a run may print, by kind
KINDS = [
    ("progress", re.compile(r"^PROGRESS \d+$")),
    ("case_depth", re.compile(r"^WARNING: \S+: \$readmemh\(tests/cases/skew\.hex\): Not enough words in the file "
                              r"for the requested range \[0:\d+\]\.$")),
    ("start", re.compile(r"^test skew seed -?\d+ core period ([0-9.]+) ns lane periods ([0-9.]+) ([0-9.]+) "
                         r"([0-9.]+) ([0-9.]+) ns$")),
    ("sdf_timingcheck", re.compile(r"^SDF WARNING: \S+:\d+: TIMINGCHECK not supported\.$")),
    ("bus_path", re.compile(r"^sorry: multi-bit module path delays are currently not fully supported\.$")),
    ("bus_path_detail", re.compile(r"^\s+: using the LSB delay for all bits\.$")),
    ("totals", re.compile(r"^(\d+) words, (\d+) events received, (\d+) mismatched words$")),
    ("pass", re.compile(r"^BENCH PASS$")),
    ("fail", re.compile(r"^BENCH FAIL .*$")),
    ("finish", re.compile(r"^\S+:\d+: \$finish called at (\d+) \(1ps\)$")),
]


def check(paths, events, lane_words, extreme):
    counts = {kind: 0 for kind, _ in KINDS}
    problems = []
    unparsed = []
    periods = None
    totals = None
    finish_ps = None
    last_bench = None
    lines = []
    for path in paths:
        try:
            lines += open(path, errors="replace").read().splitlines()
        except OSError as error:
            return {"log": paths, "passed": False, "problems": ["cannot read %s: %s" % (path, error)]}

    for line in lines:
        for kind, pattern in KINDS:
            match = pattern.match(line)
            if match:
                break
        else:
            unparsed.append(line)
            continue
        counts[kind] += 1
        if kind == "start":
            periods = [float(value) for value in match.groups()[1:]]
        elif kind == "totals":
            totals = [int(value) for value in match.groups()]
        elif kind == "finish":
            finish_ps = int(match.group(1))
        if kind in ("pass", "fail"):
            last_bench = kind
        if kind == "fail":
            problems.append(line)

    if unparsed:
        problems += ["unparsed line: %s" % line for line in unparsed[:20]]
        if len(unparsed) > 20:
            problems.append("%d more unparsed lines" % (len(unparsed) - 20))
    if periods is None:
        problems.append("no start line")
    if totals is None:
        problems.append("no totals line")
    elif totals[2] != 0 or totals[1] != events:
        problems.append("%d events with %d mismatched words, %d events expected" % (totals[1], totals[2], events))
    if last_bench != "pass" or counts["pass"] != 1:
        problems.append("the run did not end with BENCH PASS")
    if finish_ps is None:
        problems.append("no $finish: the run crashed or was stopped")

    slips = []
    if periods is not None:
        for lane, period in enumerate(periods):
            ppm = (LANE_PERIOD / period - 1.0) * 1e6
            slips.append({"lane": lane, "period_ns": period, "ppm": round(ppm),
                          "words": lane_words[lane], "slip_words": abs(ppm) * lane_words[lane] / 1e6})
            if extreme and abs(abs(ppm) - 100) > 2:
                problems.append("lane %d at %.0f ppm, not 100 ppm either way" % (lane, ppm))

    return {
        "log": paths,
        "passed": not problems,
        "problems": problems,
        "messages": counts,
        "simulated_us": None if finish_ps is None else finish_ps / 1e6,
        "words": None if totals is None else totals[0],
        "events": None if totals is None else totals[1],
        "lanes": slips,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="the run's output and error logs")
    parser.add_argument("--case", required=True, help="case.json of the run")
    parser.add_argument("--ppm-extreme", action="store_true")
    arguments = parser.parse_args()
    case = json.load(open(arguments.case))
    result = check(arguments.logs, case["events"], case["lane_words"], arguments.ppm_extreme)
    print(json.dumps(result, indent=1))
    sys.exit(0 if result["passed"] else 1)


if __name__ == "__main__":
    main()
