import argparse
import re
import subprocess
import sys
from pathlib import Path


def yosys_cells(netlist, top, work):
    """Cell counts by type, as Yosys's stat prints them."""
    table = work / f"{netlist.name}.stat"
    table.unlink(missing_ok=True)
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {netlist}; hierarchy -top {top}; tee -q -o {table} stat"],
                   check=True)
    counts = {}
    for line in table.read_text().splitlines():
        found = re.fullmatch(r"\s*(\d+)\s+(\S+)", line)
        if found and not found[2].startswith("$") and found[2] not in ("wires", "cells", "ports", "bits"):
            counts[found[2]] = int(found[1])
    if not counts:
        raise SystemExit(f"FAIL: no cell counts in {table}")
    return counts


def supply_connections(netlist, supplies):
    """Instances of the netlist and those among them that reach each supply net."""
    text = netlist.read_text()
    instances = 0
    missing = []
    for found in re.finditer(r"^ (\w+) ((?:\\\S+ )|\w+) ?\((.*?)\);$", text, re.M | re.S):
        instances += 1
        nets = set(re.findall(r"\.(?:\\\S+ |\w+)\((\w+)\)", found[3]))
        if not supplies <= nets:
            missing.append(found[2].strip())
    return instances, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--pg-netlist", required=True, type=Path)
    parser.add_argument("--database", required=True, type=Path, help="masters and counts of the database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    expected = {}
    fillers = 0
    for line in args.database.read_text().splitlines():
        name, count, kind = line.split("\t")
        if kind == "cell":
            expected[name] = int(count)
        else:
            fillers += int(count)
    failures = []
    work = args.database.parent

    for netlist in (args.netlist, args.pg_netlist):
        counts = yosys_cells(netlist, args.top, work)
        for name in sorted(set(expected) | set(counts)):
            if counts.get(name, 0) != expected.get(name, 0):
                failures.append(f"{netlist.name}: {counts.get(name, 0)} {name}, the database has {expected.get(name, 0)}")
        print(f"{netlist.name}: {sum(counts.values())} cells of {len(counts)} types, "
              f"the database {sum(expected.values())} and {fillers} filler cells")

    instances, missing = supply_connections(args.pg_netlist, set(args.supplies))
    if instances != sum(expected.values()):
        failures.append(f"{args.pg_netlist.name}: {instances} instances read for supply pins")
    for name in missing[:10]:
        failures.append(f"{args.pg_netlist.name}: {name} reaches not all of {' '.join(args.supplies)}")
    header = args.pg_netlist.read_text()[:4000]
    if not all(re.search(rf"^\s*inout {supply};", header, re.M) for supply in args.supplies):
        failures.append(f"{args.pg_netlist.name}: the module has no supply ports {' '.join(args.supplies)}")
    if re.search(r"\.(VDD|VSS)\(", args.netlist.read_text()):
        failures.append(f"{args.netlist.name}: supply pins in the netlist without them")
    print(f"{args.pg_netlist.name}: {instances - len(missing)} of {instances} instances reach {' and '.join(args.supplies)}")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
