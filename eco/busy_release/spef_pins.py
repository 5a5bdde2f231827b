#!/usr/bin/env python3
"""Find nets whose SPEF does not reach every pin that the database connects to them.

flow/spef_opens.py finds nets whose extracted resistor network falls apart; a pin that no wire
reaches at all is not in the net's *CONN section, so it shows there as nothing. This compares
each net's pins in the database (a file of lines 'net pin pin ...', pins as instance/pin,
ports by name)
with the *CONN pins of its *D_NET, and lists the nets with a pin missing. A net of the list
that the SPEF does not hold at all is listed too. Exit status 1 when any net is listed.
"""
import argparse
import sys
from pathlib import Path


def clean(name):
    return name.replace("\\", "")


def spef_pins(path):
    names = {}
    pins = {}
    current = None
    in_map = False
    in_conn = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    names[parts[0]] = clean(parts[1])
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                current = names.get(key, clean(key))
                pins[current] = set()
                in_conn = False
                continue
            if line.startswith("*CONN"):
                in_conn = True
                continue
            if line.startswith(("*CAP", "*RES", "*END")):
                in_conn = False
                continue
            if in_conn and line.startswith("*I"):
                node = line.split()[1]
                instance, _, pin = node.rpartition(":")
                pins[current].add(f"{names.get(instance, clean(instance))}/{pin}")
            elif in_conn and line.startswith("*P"):
                port = line.split()[1]
                pins[current].add(names.get(port, clean(port)))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", type=Path)
    parser.add_argument("--pins", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        extracted = spef_pins(arguments.spef)
        listed = []
        count = 0
        for line in arguments.pins.read_text().splitlines():
            parts = line.split()
            if len(parts) < 3:
                continue
            count += 1
            net = clean(parts[0])
            wanted = {clean(pin) for pin in parts[1:]}
            if net not in extracted:
                listed.append(f"{net} not in the SPEF")
                continue
            missing = sorted(wanted - extracted[net])
            if missing:
                listed.append(f"{net} misses {' '.join(missing)}")
    except (OSError, ValueError, IndexError) as error:
        print(f"spef_pins: cannot check: {error}")
        sys.exit(2)
    if not count:
        print(f"spef_pins: no net read from {arguments.pins}")
        sys.exit(2)
    arguments.out.write_text("".join(line + "\n" for line in listed))
    print(f"spef_pins: {len(listed)} of {count} nets with two pins or more lack a pin in {arguments.spef}")
    sys.exit(1 if listed else 0)


if __name__ == "__main__":
    main()
