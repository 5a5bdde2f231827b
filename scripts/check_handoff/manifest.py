import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True, type=Path)
    parser.add_argument("views", nargs="+", type=Path, help="the views that the hand-off must hold")
    args = parser.parse_args()
    failures = []

    listed = {}
    for number, line in enumerate(args.manifest.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != 64:
            failures.append(f"{args.manifest.name}:{number}: unread line: {line[:80]}")
            continue
        if fields[0] in listed:
            failures.append(f"{fields[0]} is listed twice")
        listed[fields[0]] = (int(fields[1]), fields[2])

    folder = args.manifest.parent
    for view in args.views:
        if view.name not in listed:
            failures.append(f"{view.name} is not in the manifest")
            continue
        size, digest = listed.pop(view.name)
        path = folder / view.name
        if not path.exists():
            failures.append(f"{view.name} is listed and missing")
        elif path.stat().st_size != size or sha256(path) != digest:
            failures.append(f"{view.name} differs from its entry")
    for name in listed:
        failures.append(f"{name} is listed and is no view of the hand-off")

    print(f"{args.manifest.name}: {len(args.views)} views checked")
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
