import argparse
import itertools
import sys
from pathlib import Path


def header(path):
    fields = {}
    with open(path) as stream:
        for line in itertools.islice(stream, 20):
            if line.startswith("*") and " " in line:
                key, value = line.rstrip("\n").split(" ", 1)
                fields[key] = value
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's output folder")
    parser.add_argument("corners", nargs="+", help="CORNER=SPEF")
    args = parser.parse_args()
    failures = []

    for entry in args.corners:
        corner, spef = entry.split("=")
        spef = Path(spef)
        reference = args.signoff / "parasitics" / f"{corner}.spef"
        fields = header(spef)
        wanted = {"*DESIGN": f'"{args.top}"', "*T_UNIT": "1 NS", "*C_UNIT": header(reference).get("*C_UNIT"),
                  "*R_UNIT": "1 OHM"}
        for key, value in wanted.items():
            if fields.get(key) != value:
                failures.append(f"{spef.name}: {key} {fields.get(key)}, not {value}")

        nets = 0
        differing = []
        with open(spef) as ours, open(reference) as theirs:
            for number, (line, other) in enumerate(itertools.zip_longest(ours, theirs), 1):
                if line is None or other is None:
                    differing.append(f"{spef.name}:{number}: one file ends here")
                    break
                if line.startswith("*D_NET"):
                    nets += 1
                if line != other and not (line.startswith("*DATE") and other.startswith("*DATE")):
                    differing.append(f"{spef.name}:{number}: {line.strip()[:60]} against {other.strip()[:60]}")
                    if len(differing) > 5:
                        break
        if not nets:
            failures.append(f"{spef.name}: no net")
        failures.extend(differing)
        print(f"{spef.name}: {nets} nets, capacitance unit {fields.get('*C_UNIT')}, "
              f"{'the same as' if not differing else 'unlike'} sign-off's {corner}")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
