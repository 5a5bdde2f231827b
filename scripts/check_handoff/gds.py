import argparse
import collections
import hashlib
import json
import sys
from pathlib import Path

import klayout.db


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--database", required=True, type=Path, help="masters and counts of the database")
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's output folder")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    failures = []

    # the same files that sign-off judged
    inputs = json.loads((args.signoff / "report.json").read_text())["inputs"]
    for path, suffix in ((args.gds, ".gds"), (args.odb, ".odb")):
        judged = {value for key, value in inputs.items() if key.endswith(suffix)}
        if not judged:
            failures.append(f"sign-off's report names no {suffix} file")
        elif sha256(path) not in judged:
            failures.append(f"{path} is not the {suffix} file that sign-off judged")

    layout = klayout.db.Layout()
    layout.read(str(args.gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise SystemExit(f"FAIL: top cells {tops}, not {args.top} alone")
    placed = collections.Counter(inst.cell.name for inst in layout.top_cell().each_inst())

    expected = {}
    fillers = 0
    for line in args.database.read_text().splitlines():
        name, count, kind = line.split("\t")
        expected[name] = int(count)
        if kind == "filler":
            fillers += int(count)
            if placed[name] == 0:
                failures.append(f"no filler cell {name} in the GDS")
    if not fillers:
        failures.append("the database has no filler cells")
    for name, count in sorted(expected.items()):
        if placed[name] != count:
            failures.append(f"{placed[name]} instances of {name} in the GDS, {count} in the database")

    print(f"{args.gds.name}: top cell {tops[0]}, {sum(placed[name] for name in expected)} instances of the "
          f"database's masters, which has {sum(expected.values())} with {fillers} filler cells")
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
