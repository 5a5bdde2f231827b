import argparse
import re
import sys
from pathlib import Path

# Inputs agree within 0.01 ps. Outputs differ by up to about 1 ps, because the model's load
# table is linear between 1 and 23.4 fF, around the 20 fF that the SDC puts on each output.
TOLERANCE_NS = 0.002

EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")


def read_slacks(path):
    slacks = {}
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields == ["end"]:
            complete = True
        elif len(fields) == 4 and fields[0] in ("input", "output") and fields[1] in ("max", "min"):
            slacks[(fields[0], fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
        else:
            raise SystemExit(f"FAIL: {path}:{number}: unread line: {line[:80]}")
    if not complete or not slacks:
        raise SystemExit(f"FAIL: {path}: the timing session did not finish")
    return slacks


def read_sdc(sdc):
    """Ports that an exception names, since the model can't carry a bound that starts or ends
    inside, and any driving cell, which the model must be written without."""
    patterns = []
    driven = False
    for line in sdc.read_text().splitlines():
        command = line.split(" ", 1)[0]
        driven = driven or command == "set_driving_cell"
        if command in EXCEPTIONS:
            for group in re.findall(r"\[get_ports \{?([^\]}]+)\}?\]", line):
                patterns.extend(group.split())
    return list(dict.fromkeys(patterns)), driven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, type=Path)
    parser.add_argument("--model", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path, help="the SDC the model was written from")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    skipped, driven = read_sdc(args.sdc)
    failures = []
    if driven:
        failures.append(f"{args.sdc.name} sets a driving cell, which the model counts into every arc")
    if set(flat) != set(model):
        for key in sorted(set(flat) ^ set(model))[:10]:
            failures.append(f"{key[0]} {key[2]} is timed in one view only")

    largest = {}
    compared = 0
    for key in sorted(set(flat) & set(model)):
        direction, side, port = key
        if any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), port)
               for pattern in skipped):
            continue
        if (flat[key] is None) != (model[key] is None):
            failures.append(f"{direction} {port} ({side}): {flat[key]} in the netlist, {model[key]} in the model")
            continue
        if flat[key] is None:
            continue
        compared += 1
        difference = model[key] - flat[key]
        group = f"{direction} {'setup' if side == 'max' else 'hold'}"
        if abs(difference) > abs(largest.get(group, (0.0, ""))[0]):
            largest[group] = (difference, port)
        if abs(difference) > TOLERANCE_NS:
            failures.append(f"{direction} {port} ({side}): {model[key]:.6f} ns in the model, "
                            f"{flat[key]:.6f} ns in the netlist")

    if not compared:
        failures.append("no port path was compared")
    print(f"{args.label}: {compared} port slacks compared"
          + (f", {' '.join(skipped)} left out as named in an exception" if skipped else ""))
    for group, (difference, port) in sorted(largest.items()):
        print(f"{args.label}: {group} differs by {difference * 1000:+.2f} ps at most ({port})")
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"{len(failures)} failures")
        sys.exit(1)


if __name__ == "__main__":
    main()
