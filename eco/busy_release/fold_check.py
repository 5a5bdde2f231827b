#!/usr/bin/env python3
"""Check the patched netlist of the busy release ECO against the release 1.1 next states.

The release 1.0 netlist and the patched one are simulated on the same random register
values (each register output gets values drawn from its name), with the request address
8'h0C in half of the samples, so that reads of BUSY_RELEASE occur.
For every sample:
  read_data[b] next   = 1.0's next value OR (access_valid AND address 8'h0C AND BUSY_RELEASE[b])
  busy next           = 1.0's next value OR any lane's held flag
  over[l] next        = enabled AND (occupancy > BUSY_LIMIT OR (over AND occupancy > BUSY_RELEASE))
  BUSY_RELEASE next   = request data on a write of 8'h0C, else its value
This is a quick check inside the ECO stage, ahead of routing; the sign-off equivalence check
proves the whole netlist against the RTL.
"""
import argparse
import hashlib
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import find_cut  # noqa: E402
from find_cut import MASK, SAMPLES, CutError, Netlist, read_liberty, to_bits  # noqa: E402

LANES = 4
ADDRESS = 0x0C


class Simulation(find_cut.Simulation):
    """Leaf values drawn from the leaf's name, so that two netlists see the same registers."""

    def __init__(self, netlist, seed, forced):
        super().__init__(netlist, seed)
        self.seed = seed
        self.forced = forced

    def run(self, net):
        _, leaves = self.netlist.cone(net)
        for leaf in leaves:
            if leaf not in self.values:
                self.values[leaf] = self.leaf_value(leaf)
        return super().run(net)

    def leaf_value(self, leaf):
        driver = self.netlist.drivers.get(leaf)
        name = f"{driver[0]}/{driver[1]}" if driver else leaf
        if name in self.forced:
            return self.forced[name]
        digest = hashlib.sha256(f"{self.seed}:{name}".encode()).digest()
        return random.Random(digest).getrandbits(SAMPLES)


def forced_values(seed):
    """Request address 8'h0C and an access in half of the samples."""
    chooser = random.Random(seed)
    half = chooser.getrandbits(SAMPLES)
    forced = {}
    for bit in range(8):
        other = chooser.getrandbits(SAMPLES)
        value = MASK if (ADDRESS >> bit) & 1 else 0
        forced[f"u_ring_node.request_addr[{bit}]/Q"] = (half & value) | (~half & other & MASK)
    return forced, half


def d_value(simulation, instance):
    net = simulation.netlist.pin_net(instance, "D")
    simulation.run(net)
    return simulation.values[net]


def samples(bits):
    return [(bits >> sample) & 1 for sample in range(SAMPLES)]


def check(start, patched, seed):
    forced, half = forced_values(seed)
    before = Simulation(start, seed, forced)
    after = Simulation(patched, seed, forced)
    failures = []

    def compare(label, got, expected):
        wrong = (got ^ expected) & MASK
        if wrong:
            failures.append(f"{label}: {bin(wrong).count('1')} of {SAMPLES} samples differ")

    # registers, read in the patched netlist after its cones are simulated
    busy_after = d_value(after, "u_busy_monitor.busy")
    for bit in range(9):
        d_value(after, f"u_ring_bridge.read_data[{bit}]")
    for lane in range(LANES):
        d_value(after, f"u_busy_monitor.over[{lane}]")
    for bit in range(9):
        d_value(after, f"u_config_regs.busy_release[{bit}]")

    access_valid = after.register("u_ring_bridge.u_sync_request.stage2") \
        ^ after.register("u_ring_bridge.acknowledge_toggle")
    address = after.word("u_ring_node.request_addr", 8)
    selected = access_valid & to_bits([int(value == ADDRESS) for value in address], 1)[0]
    write = after.register("u_ring_node.request_write")
    # BUSY_RELEASE is stored inverted, as synthesis maps its reset value of 511
    release_bits = [after.register("u_config_regs.busy_release", bit) ^ MASK for bit in range(9)]
    release = [sum(((release_bits[bit] >> s) & 1) << bit for bit in range(9)) for s in range(SAMPLES)]
    limit = after.word("u_config_regs.busy_limit", 9)
    data = after.word("u_ring_node.request_data", 9)

    reads = bin(selected).count("1")
    if reads < SAMPLES // 8:
        failures.append(f"only {reads} samples read 8'h0C")

    for bit in range(9):
        start_d = d_value(before, f"u_ring_bridge.read_data[{bit}]")
        compare(f"read_data[{bit}]", after.values[patched.pin_net(f"u_ring_bridge.read_data[{bit}]", "D")],
                start_d | (selected & release_bits[bit]))

    held_any = 0
    for lane in range(LANES):
        enable = after.register("u_config_regs.lane_enable", lane)
        over = after.register("u_busy_monitor.over", lane)
        commit = after.word(f"g_lane[{lane}].u_writer.commit_ptr", 9)
        index = after.word(f"g_lane[{lane}].u_writer.element_index", 9)
        head = after.word(f"g_lane[{lane}].u_slot_table.head_start", 9)
        valid = samples(after.register(f"g_lane[{lane}].u_slot_table.head_valid"))
        occupancy = [(commit[s] + index[s] - (head[s] if valid[s] else commit[s])) % 512 for s in range(SAMPLES)]
        above_limit = to_bits([int(occupancy[s] > limit[s]) for s in range(SAMPLES)], 1)[0]
        above_release = to_bits([int(occupancy[s] > release[s]) for s in range(SAMPLES)], 1)[0]
        held = enable & over & above_release
        held_any |= held
        compare(f"over[{lane}]", after.values[patched.pin_net(f"u_busy_monitor.over[{lane}]", "D")],
                (enable & above_limit) | held)
    compare("busy", busy_after, d_value(before, "u_busy_monitor.busy") | held_any)

    written = selected & write
    for bit in range(9):
        data_bit = to_bits([(value >> bit) & 1 for value in data], 1)[0]
        expected = (written & data_bit) | (~written & release_bits[bit])
        compare(f"busy_release[{bit}]", after.values[patched.pin_net(f"u_config_regs.busy_release[{bit}]", "D")],
                expected ^ MASK)
    return failures, reads


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", type=Path, help="netlist of release 1.0's database")
    parser.add_argument("patched", type=Path, help="netlist of the patched database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        liberty = read_liberty(arguments.liberty)
        failures, reads = check(Netlist(arguments.start, liberty), Netlist(arguments.patched, liberty), arguments.seed)
    except (CutError, KeyError, OSError) as error:
        print(f"fold_check: cannot check: {error}")
        sys.exit(2)
    for line in failures:
        print(f"fold_check: {line}")
    if failures:
        print(f"fold_check: FAIL, {len(failures)} next states differ")
        sys.exit(1)
    print(f"fold_check: pass, read data, busy, over and BUSY_RELEASE next states on {SAMPLES} samples, "
          f"{reads} of them reading 8'h0C")


if __name__ == "__main__":
    main()
