#!/usr/bin/env python3
"""Find the nets of the release 1.0 database that the busy release patch reads.

Occupancy is combinational and has no name in the flat netlist, so each net in the fan-in of
u_busy_monitor.busy is simulated on random register values and compared with the occupancy
that the RTL computes from the same registers. A net matches a bit when it equals the bit or
its complement on every sample. The net taken for a bit is the one that the busy comparator
itself reads, beyond the long-wire buffers, so that the patch adds no load to the adder output
that the header-trailer comparator reads.

access_valid is found the same way in the fan-in of u_ring_bridge.read_data[0]. The storage
polarity of the configuration registers is checked by finding 1.0's lane_busy terms and the
BUSY_LIMIT write enable with it.
"""
import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SAMPLES = 4096
MASK = (1 << SAMPLES) - 1
LANES = 4
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")

# bits stored inverted, because synthesis maps a reset value of 1 onto a reset-to-0 flop
INVERTED = {
    "u_config_regs.lane_enable": (0, 1, 2, 3),
    "u_config_regs.busy_limit": (7, 8),
    "u_config_regs.slot_busy_limit": (1, 2, 4),
}


class CutError(Exception):
    pass


def block(text, start):
    depth = 1
    index = start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index]


def read_liberty(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = block(text, match.end())
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = block(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        sequential = re.search(r'\b(ff|latch|statetable)\s*\(', body) is not None
        cells[match.group(1)] = (pins, sequential)
    return cells


def compile_function(function, inputs):
    if re.search(r"[^\sA-Za-z0-9_!*+^()]", function):
        raise CutError(f"unknown operator in Liberty function {function}")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    # Liberty binds ^ tighter than * and +, Python binds & tighter than ^
    if "^" in function and re.search(r"[*+]", function):
        raise CutError(f"mixed operators in Liberty function {function}")
    return eval(f"lambda {', '.join(inputs)}: ({expression})")


class Netlist:
    def __init__(self, path, liberty):
        self.liberty = liberty
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\")
                    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
            self.cells[name] = (master, pins)
            known = liberty.get(master)
            for pin, net in pins.items():
                if not net:
                    continue
                direction = known[0].get(pin, (None,))[0] if known else None
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise CutError(f"no cells read from {path}")

    def is_combinational(self, name):
        master = self.cells[name][0]
        return master in self.liberty and not self.liberty[master][1]

    def cone(self, net):
        """The nets of net's combinational fan-in in evaluation order, and its leaf nets."""
        order, seen, leaves = [], set(), set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None or not self.is_combinational(driver[0]):
                leaves.add(current)
                continue
            stack.append((current, True))
            master, pins = self.cells[driver[0]]
            for pin, (direction, _) in self.liberty[master][0].items():
                if direction == "input" and pin in pins:
                    stack.append((pins[pin], False))
        return order, leaves

    def pin_net(self, instance, pin):
        if instance not in self.cells or pin not in self.cells[instance][1]:
            raise CutError(f"{instance}/{pin} not in the netlist")
        return self.cells[instance][1][pin]


class Simulation:
    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.random = random.Random(seed)
        self.values = {}
        self.functions = {}

    def run(self, net):
        order, leaves = self.netlist.cone(net)
        for leaf in leaves:
            if leaf not in self.values:
                self.values[leaf] = self.random.getrandbits(SAMPLES)
        for current in order:
            if current in self.values:
                continue
            instance, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[instance]
            key = (master, pin)
            if key not in self.functions:
                cell_pins = self.netlist.liberty[master][0]
                inputs = [name for name, (direction, _) in cell_pins.items() if direction == "input"]
                function = cell_pins[pin][1]
                if function is None:
                    raise CutError(f"{master}/{pin} has no function")
                self.functions[key] = (inputs, compile_function(function, inputs))
            inputs, function = self.functions[key]
            self.values[current] = function(*[self.values[pins[name]] for name in inputs]) & MASK
        return order

    def register(self, name, bit=None):
        instance = name if bit is None else f"{name}[{bit}]"
        net = self.netlist.pin_net(instance, "Q")
        if net not in self.values:
            raise CutError(f"{instance} is not in the simulated fan-in")
        value = self.values[net]
        if bit is not None and bit in INVERTED.get(name, ()):
            value ^= MASK
        return value

    def word(self, name, width):
        bits = [self.register(name, bit) for bit in range(width)]
        return [sum(((bits[bit] >> sample) & 1) << bit for bit in range(width)) for sample in range(SAMPLES)]


def to_bits(samples, width):
    return [sum(((value >> bit) & 1) << sample for sample, value in enumerate(samples)) for bit in range(width)]


def matches(simulation, nets, target):
    found = []
    for net in nets:
        value = simulation.values.get(net)
        if value == target:
            found.append((net, "true"))
        elif value == target ^ MASK:
            found.append((net, "inverted"))
    return found


def comparator_reads(netlist, net, busy_cone, ht_cone):
    """True when a logic cell that feeds busy and not the header-trailer flag reads net."""
    for instance, _ in netlist.loads.get(net, []):
        master, pins = netlist.cells[instance]
        if BUFFER.match(master) or not netlist.is_combinational(instance):
            continue
        outputs = [pins[pin] for pin, (direction, _) in netlist.liberty[master][0].items()
                   if direction == "output" and pin in pins]
        if any(output in busy_cone and output not in ht_cone for output in outputs):
            return True
    return False


def find(netlist, seed):
    simulation = Simulation(netlist, seed)
    busy_d = netlist.pin_net("u_busy_monitor.busy", "D")
    busy_order = simulation.run(busy_d)
    busy_cone = set(busy_order)
    lines = []
    report = []

    for lane in range(LANES):
        commit = simulation.word(f"g_lane[{lane}].u_writer.commit_ptr", 9)
        index = simulation.word(f"g_lane[{lane}].u_writer.element_index", 9)
        start = simulation.word(f"g_lane[{lane}].u_slot_table.head_start", 9)
        valid = to_samples(simulation.register(f"g_lane[{lane}].u_slot_table.head_valid"))
        occupancy = [(commit[s] + index[s] - (start[s] if valid[s] else commit[s])) % 512
                     for s in range(SAMPLES)]
        ht_order, _ = netlist.cone(netlist.pin_net(f"g_lane[{lane}].u_writer.ht_mode", "D"))
        ht_cone = set(ht_order)
        for bit, target in enumerate(to_bits(occupancy, 9)):
            found = matches(simulation, busy_order, target)
            if not found:
                raise CutError(f"occupancy[{lane}][{bit}] has no net in the fan-in of u_busy_monitor.busy")
            read = [(net, polarity) for net, polarity in found
                    if comparator_reads(netlist, net, busy_cone, ht_cone)]
            report.append(f"lane {lane} bit {bit}: " + ", ".join(
                f"{'~' if polarity == 'inverted' else ''}{net}{' (read by the busy comparator)' if (net, polarity) in read else ''}"
                for net, polarity in found))
            if not read:
                raise CutError(f"occupancy[{lane}][{bit}]: none of {found} is read by the busy comparator")
            if len(read) > 1:
                read.sort(key=lambda item: item[1] != "true")
            net, polarity = read[0]
            if not any(item in ht_cone for item in [net] + upstream(netlist, net)):
                raise CutError(f"occupancy[{lane}][{bit}] net {net} does not reach the header-trailer comparator")
            lines.append(f"occupancy_{lane}_{bit} net {net} {polarity}")

    # the polarities of INVERTED, checked against 1.0's lane_busy terms
    limit = simulation.word("u_config_regs.busy_limit", 9)
    slot_limit = simulation.word("u_config_regs.slot_busy_limit", 6)
    for lane in range(LANES):
        enable = simulation.register("u_config_regs.lane_enable", lane)
        header_trailer = simulation.register(f"g_lane[{lane}].u_writer.ht_mode")
        count = simulation.word(f"g_lane[{lane}].u_slot_table.count", 6)
        commit = simulation.word(f"g_lane[{lane}].u_writer.commit_ptr", 9)
        index = simulation.word(f"g_lane[{lane}].u_writer.element_index", 9)
        start = simulation.word(f"g_lane[{lane}].u_slot_table.head_start", 9)
        valid = to_samples(simulation.register(f"g_lane[{lane}].u_slot_table.head_valid"))
        over_limit = [int((commit[s] + index[s] - (start[s] if valid[s] else commit[s])) % 512 > limit[s])
                      for s in range(SAMPLES)]
        over_slots = [int(count[s] > slot_limit[s]) for s in range(SAMPLES)]
        lane_busy = enable & (to_bits(over_limit, 1)[0] | header_trailer | to_bits(over_slots, 1)[0])
        found = matches(simulation, busy_order, lane_busy)
        if not found:
            raise CutError(f"lane_busy[{lane}] not found: the register polarities are not as synthesized")
        report.append(f"lane_busy[{lane}]: {', '.join(net for net, _ in found)}")

    # access_valid, and the request register polarity through the BUSY_LIMIT write enable
    read_order = simulation.run(netlist.pin_net("u_ring_bridge.read_data[0]", "D"))
    access_valid = simulation.register("u_ring_bridge.u_sync_request.stage2") \
        ^ simulation.register("u_ring_bridge.acknowledge_toggle")
    found = matches(simulation, read_order, access_valid)
    if not found:
        raise CutError("access_valid has no net in the fan-in of u_ring_bridge.read_data[0]")
    found.sort(key=lambda item: item[1] != "true")
    report.append("access_valid: " + ", ".join(f"{'~' if p == 'inverted' else ''}{n}" for n, p in found))
    lines.append(f"access_valid net {found[0][0]} {found[0][1]}")

    limit_order = simulation.run(netlist.pin_net("u_config_regs.busy_limit[0]", "D"))
    address = simulation.word("u_ring_node.request_addr", 8)
    decode = to_bits([int(value == 0x06) for value in address], 1)[0]
    enable = access_valid & simulation.register("u_ring_node.request_write") & decode
    if not matches(simulation, limit_order, enable):
        raise CutError("the BUSY_LIMIT write enable was not found: request register polarity unknown")
    report.append("BUSY_LIMIT write enable: " + ", ".join(n for n, _ in matches(simulation, limit_order, enable)))

    # registers read by the patch, and the next states of 1.0 that it extends
    for name, port, width in (("u_config_regs.lane_enable", "lane_enable", 4),
                              ("u_config_regs.busy_limit", "busy_limit", 9),
                              ("u_ring_node.request_addr", "request_addr", 8),
                              ("u_ring_node.request_data", "request_data", 9)):
        for bit in range(width):
            polarity = "inverted" if bit in INVERTED.get(name, ()) else "true"
            lines.append(f"{port}_{bit} pin {name}[{bit}]/Q {polarity}")
    lines.append("request_write pin u_ring_node.request_write/Q true")
    lines.append("busy_start net " + netlist.pin_net("u_busy_monitor.busy", "D") + " true")
    for bit in range(9):
        lines.append(f"read_data_start_{bit} net " + netlist.pin_net(f"u_ring_bridge.read_data[{bit}]", "D") + " true")
    return lines, report


def to_samples(bits):
    return [(bits >> sample) & 1 for sample in range(SAMPLES)]


def upstream(netlist, net):
    """net and the nets that drive it through buffers, towards the adder."""
    nets = []
    while True:
        driver = netlist.drivers.get(net)
        if driver is None or not BUFFER.match(netlist.cells[driver[0]][0]):
            return nets
        net = netlist.cells[driver[0]][1]["A"]
        nets.append(net)


def write_netlist(database, netlist):
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode or not netlist.exists():
        raise CutError(f"openroad could not write {netlist}: {result.stdout[-500:]}{result.stderr[-500:]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", type=Path)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist", type=Path, help="read this netlist of the database instead of writing one")
    arguments = parser.parse_args()
    try:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        netlist_path = arguments.netlist
        if netlist_path is None:
            netlist_path = arguments.out.with_name(arguments.database.stem + "_start.v")
            write_netlist(arguments.database.resolve(), netlist_path)
        netlist = Netlist(netlist_path, read_liberty(arguments.liberty))
        lines, report = find(netlist, arguments.seed)
    except CutError as error:
        print(f"find_cut: {error}")
        sys.exit(1)
    header = [f"# inputs of the patch in {arguments.database}, occupancy and access_valid found on {SAMPLES} random samples",
              "# port kind (net or pin) name polarity"]
    arguments.out.write_text("\n".join(header + lines) + "\n")
    arguments.out.with_suffix(".log").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"find_cut: {len(lines)} patch inputs written to {arguments.out}")


if __name__ == "__main__":
    main()
