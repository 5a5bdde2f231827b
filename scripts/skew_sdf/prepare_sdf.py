#!/usr/bin/env python3
import argparse
import json
import re
import sys

NUMBER = r"-?[0-9.]*"
TRIPLE = re.compile(r"\((%s):(%s):(%s)\)" % (NUMBER, NUMBER, NUMBER))
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)\s*$")
CONDITIONAL_PATH = re.compile(r"\n\s*\(COND [^\n]*\n\s*\(IOPATH [^\n]*\)\)(?=\n)")
INSTANCE = re.compile(r"^ (\w+) (\w+) \((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PIN = re.compile(r"^(\w+)\.(\w+)(?:\[(\d+)\])?$")

# Synchronizer stages whose inputs are asynchronous by design, by their names in the RTL:
# the data checks of the first stage of every sync_2ff, and the reset recovery and removal
# checks of both stages of every reset_sync, which rst_n or a lane reset bit reaches directly.
ASYNC_DATA = re.compile(r"(^|\.)u_sync_\w+\.stage1(\[\d+\])?$")
ASYNC_RESET = re.compile(r"(^|\.)u_reset_\w+\.stage[12]$")
DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD) \((pos|neg)edge D\) ")
RESET_CHECK = re.compile(r"^\s*\((RECOVERY|REMOVAL|RECREM) \((pos|neg)edge RESET_B\) ")


def pick(text, column):
    match = TRIPLE.fullmatch(text.strip())
    if not match:
        raise ValueError("unreadable delay %s" % text)
    value = match.group(column) or match.group(2)
    if value == "":
        raise ValueError("empty delay %s" % text)
    return float(value)


def read_wires(top, column):
    wires = []
    for line in top.splitlines():
        if "INTERCONNECT" not in line:
            continue
        match = INTERCONNECT.match(line)
        if not match:
            sys.exit("unparsed SDF line: %s" % line.strip())
        delays = [pick(value, column) for value in re.findall(r"\([^()]*\)", match.group(3))]
        if len(delays) == 1:
            delays = delays * 2
        if len(delays) != 2:
            sys.exit("%d delays in %s" % (len(delays), line.strip()))
        wires.append((match.group(1), match.group(2), delays[0], delays[1]))
    return wires


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


# an escaped name ends at white space, so one is kept after it
def token(name):
    return name + " " if name.startswith("\\") else name


def join_bits(bits):
    return token(bits[0]) if len(bits) == 1 else "{" + ", ".join(token(bit) for bit in bits) + "}"


def cell_outputs(models):
    outputs = {}
    for path in models:
        text = open(path).read()
        for match in re.finditer(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            body = match.group(2).split("specify")[0]
            names = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([\w, ]+);", body, re.M)
            outputs[match.group(1)] = {name.strip() for group in names for name in group.split(",")}
    return outputs


def build_netlist(netlist, wires, outputs, group_size):
    header_end = netlist.index(");\n") + 3
    header = netlist[:header_end]
    body_end = netlist.rindex("endmodule")
    declarations = re.findall(r"^ (input|output|inout|wire)\s+(\[[^\]]*\]\s*)?(\S+)\s*;$",
                              netlist[header_end:body_end], re.M)
    ports = [d for d in declarations if d[0] != "wire"]

    cells = []
    for match in INSTANCE.finditer(netlist):
        connections = {pin: split_bits(expression) for pin, expression in CONNECTION.findall(match.group(3))}
        cells.append([match.group(1), match.group(2), connections])
    if len(cells) != netlist.count(";\n", header_end) - len(declarations):
        sys.exit("some instances of the netlist were not read")
    index = {cell[1]: cell for cell in cells}

    # wire delays by load pin, and those on top outputs by driver pin
    load_delays = {}
    output_delays = {}
    zero = 0
    for source, target, rise, fall in wires:
        if round(rise * 1000) == 0 and round(fall * 1000) == 0:
            zero += 1
            continue
        pin = PIN.match(target)
        if pin:
            name, port, bit = pin.group(1), pin.group(2), pin.group(3)
            if name not in index or port not in index[name][2]:
                sys.exit("no pin %s in the netlist" % target)
            bits = index[name][2][port]
            position = 0 if bit is None else len(bits) - 1 - int(bit)
            if not 0 <= position < len(bits):
                sys.exit("no bit %s in the netlist" % target)
            load_delays[(name, port, position)] = (rise, fall)
        else:
            driver = PIN.match(source)
            if not driver or driver.group(1) not in index or index[driver.group(1)][2].get(driver.group(2)) != [target]:
                sys.exit("no driver %s for output %s" % (source, target))
            output_delays[target] = (driver.group(1), driver.group(2), rise, fall)

    # groups of cells, so that Icarus finds each SDF instance in a small scope
    group_of = {}
    driver_group = {}
    load_groups = {}
    for number, cell in enumerate(cells):
        group = number // group_size
        group_of[cell[1]] = group
        celltype, name, connections = cell
        if celltype not in outputs:
            sys.exit("no model for %s" % celltype)
        for port, bits in connections.items():
            for bit in bits:
                if port in outputs[celltype]:
                    if bit in driver_group:
                        sys.exit("net %s has two drivers" % bit)
                    driver_group[bit] = group
                else:
                    load_groups.setdefault(bit, set()).add(group)
    top_nets = {name for kind, width, name in ports}

    def is_top(net):
        return net.split("[")[0] in top_nets

    groups = (len(cells) + group_size - 1) // group_size
    text = [header]
    text += [" %s %s%s;\n" % (kind, width, token(name)) for kind, width, name in ports]
    boundary = set()
    for net in set(driver_group) | set(load_groups):
        touching = set(load_groups.get(net, ())) | ({driver_group[net]} if net in driver_group else set())
        if len(touching) > 1 or is_top(net) or net not in driver_group or net in output_delays:
            boundary.add(net)
    top_wires = sorted(net for net in boundary if not is_top(net))
    text += [" wire %s;\n" % token(net) for net in top_wires]

    placed = 0
    modules = []
    for group in range(groups):
        members = cells[group * group_size:(group + 1) * group_size]
        local = {}
        port_list = []
        inner = []
        assigns = []
        for celltype, name, connections in members:
            for port, bits in connections.items():
                for bit in bits:
                    if bit in local:
                        continue
                    if bit in boundary:
                        local[bit] = "p%d" % len(port_list)
                        port_list.append(bit)
                    else:
                        if re.match(r"^(p\d+|skew_\w+)$", bit):
                            sys.exit("net %s clashes with the names of the groups" % bit)
                        local[bit] = bit
                        inner.append(bit)
        lines = []
        for position, net in enumerate(port_list):
            kind = "output" if driver_group.get(net) == group else "input"
            lines.append(" %s p%d;\n" % (kind, position))
        lines += [" wire %s;\n" % token(net) for net in inner]
        instances = []
        for celltype, name, connections in members:
            pins = []
            for port, bits in connections.items():
                mapped = []
                for position, bit in enumerate(bits):
                    delay = load_delays.get((name, port, position))
                    if delay:
                        delayed = "skew_wire_%d" % placed
                        placed += 1
                        lines.append(" wire %s;\n" % delayed)
                        assigns.append(" assign #(%.3f, %.3f) %s = %s;\n" % (delay[0], delay[1], delayed,
                                                                           token(local[bit])))
                        mapped.append(delayed)
                    else:
                        mapped.append(local[bit])
                pins.append(".%s(%s)" % (port, join_bits(mapped)))
            instances.append(" %s %s (%s);\n" % (celltype, name, ",\n    ".join(pins)))
        modules.append("module skew_group_%d (%s);\n%s%s%sendmodule\n\n"
                       % (group, ", ".join("p%d" % n for n in range(len(port_list))), "".join(lines),
                          "".join(instances), "".join(assigns)))

        # top outputs with a wire delay take it between the group's port and the pin
        connections = []
        for position, net in enumerate(port_list):
            if net in output_delays:
                delayed = "skew_output_%d_%d" % (group, position)
                rise, fall = output_delays[net][2:]
                text.append(" wire %s;\n" % delayed)
                text.append(" assign #(%.3f, %.3f) %s = %s;\n" % (rise, fall, token(net), delayed))
                placed += 1
                connections.append(".p%d(%s)" % (position, delayed))
            else:
                connections.append(".p%d(%s)" % (position, token(net)))
        text.append(" skew_group_%d u_skew_group_%d (%s);\n" % (group, group, ",\n    ".join(connections)))

    text.append("endmodule\n\n")
    loaded = {net for net in load_groups} | {net for net in boundary if is_top(net)}
    driven = {(name, port): bits for celltype, name, connections in cells for port, bits in connections.items()}
    driven.update({(name, None): [] for celltype, name, connections in cells})
    return "".join(text) + "".join(modules), group_of, placed, zero, loaded, driven


# Icarus reads no bit of a bus in an SDF port, so the SRAM's per-bit IOPATHs become one for
# each bus, spanning the least and the greatest delay of its bits, and its checks, all on bits
# or under a COND, are left out.
BUS_PATH = re.compile(r"^(\s*)\(IOPATH (\w+) (\w+)\[\d+\] \((%s)::(%s)\) \((%s)::(%s)\)\)$"
                      % (NUMBER, NUMBER, NUMBER, NUMBER))


def merge_buses(block):
    buses = {}
    kept = []
    for line in block.split("\n"):
        match = BUS_PATH.match(line)
        if not match:
            kept.append(line)
            continue
        key = (match.group(2), match.group(3))
        if key not in buses:
            buses[key] = [match.group(1), [], [], [], []]
            kept.append(key)
        for n in range(4):
            buses[key][n + 1].append(float(match.group(n + 4)))
    if not buses:
        return block, 0, 0
    lines = []
    for item in kept:
        if isinstance(item, tuple):
            indent, rise_low, rise_high, fall_low, fall_high = buses[item]
            lines.append("%s(IOPATH %s %s (%.4f::%.4f) (%.4f::%.4f))" % (
                indent, item[0], item[1], min(rise_low), max(rise_high), min(fall_low), max(fall_high)))
        else:
            lines.append(item)
    text = "\n".join(lines)
    start = text.find("\n  (TIMINGCHECK")
    checks = 0
    if start >= 0:
        end = text.index("\n  )", start) + 4
        checks = text[start:end].count("\n    (")
        text = text[:start] + text[end:]
    return text, len(buses), checks


def edit_cell(block, original, group_of, removed):
    instance = re.search(r"\(INSTANCE (\S+)\)", block).group(1)
    if instance not in group_of:
        sys.exit("SDF instance %s is not in the netlist" % instance)
    block = block.replace("(INSTANCE %s)" % instance, "(INSTANCE u_skew_group_%d.%s)" % (group_of[instance], instance))
    name = original.get(instance, instance)
    data = ASYNC_DATA.search(name)
    reset = ASYNC_RESET.search(name)
    if not data and not reset:
        return block
    kept = []
    for line in block.split("\n"):
        if (data and DATA_CHECK.match(line)) or (reset and RESET_CHECK.match(line)):
            removed.append("%s %s" % (name, line.strip()))
        else:
            kept.append(line)
    return "\n".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--names", required=True)
    parser.add_argument("--unannotated", required=True)
    parser.add_argument("--corner", choices=["slow", "fast"], required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--group-size", type=int, default=256)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf", required=True)
    parser.add_argument("--out-summary", required=True)
    arguments = parser.parse_args()

    original = dict(line.split() for line in open(arguments.names) if line.strip())
    text = open(arguments.sdf).read()
    starts = [match.start() for match in re.finditer(r"\(CELL\s", text)]
    if len(starts) < 2:
        sys.exit("%s: no cells" % arguments.sdf)
    blocks = [text[a:b] for a, b in zip(starts, starts[1:] + [text.rindex(")")])]
    if "(INSTANCE)" not in blocks[0]:
        sys.exit("%s: the first cell is not the top" % arguments.sdf)

    # wire delays and groups in the netlist
    # Icarus finds each SDF instance, and each end of an INTERCONNECT, by scanning every
    # module of its scope. On the flat netlist that took about 25 minutes for the cells alone,
    # so each wire delay becomes an assign #(rise, fall) in front of its load pin and the cells
    # go into groups, each a short scan. Slow takes the max of each (min::max), fast the min.
    column = 3 if arguments.corner == "slow" else 1
    wires = read_wires(blocks[0], column)
    netlist, group_of, placed, zero, loaded, driven = build_netlist(
        open(arguments.netlist).read(), wires, cell_outputs(arguments.models), arguments.group_size)

    # a driver without parasitics must drive nothing
    unannotated = 0
    for line in open(arguments.unannotated):
        line = line.strip()
        if not line or re.match(r"^Found \d+ (partially )?unannotated drivers\.$", line):
            continue
        instance, _, pin = line.replace("\\", "").rpartition("/")
        port, _, bit = pin.partition("[")
        instance = re.sub(r"[^A-Za-z0-9_]", "_", instance)
        if (instance, None) not in driven:
            sys.exit("unannotated driver %s is not in the netlist" % line)
        bits = driven.get((instance, port))
        if bits:
            net = bits[len(bits) - 1 - int(bit[:-1])] if bit else bits[0]
            if net in loaded:
                sys.exit("unannotated driver %s has loads" % line)
        unannotated += 1

    # cell delays and checks for Icarus
    # Icarus applies the IOPATH without a condition and ignores conditional ones, and its
    # parser stops at a COND with a single &, so the conditional IOPATHs are left out.
    conditional = 0
    buses = 0
    bus_checks = 0
    removed = []
    cells = []
    for block in blocks[1:]:
        block, count = CONDITIONAL_PATH.subn("", block)
        conditional += count
        block, merged, dropped = merge_buses(block)
        buses += merged
        bus_checks += dropped
        if "(COND" in block or "[" in block:
            sys.exit("SDF cell that Icarus cannot read: %s" % block[:300])
        cells.append(edit_cell(block, original, group_of, removed))

    stages = sorted({line.split()[0] for line in removed})
    if not any(ASYNC_DATA.search(name) for name in stages) or not any(ASYNC_RESET.search(name) for name in stages):
        sys.exit("no synchronizer stage found by name")

    with open(arguments.out_netlist, "w") as handle:
        handle.write("// generated by scripts/skew_sdf/prepare_sdf.py from %s and %s\n"
                     % (arguments.netlist, arguments.sdf))
        handle.write("`timescale 1ns/1ps\n")
        handle.write(netlist)
    with open(arguments.out_sdf, "w") as handle:
        handle.write(text[:starts[0]] + "".join(cells) + text[text.rindex(")"):])
    summary = {
        "wires": len(wires),
        "wires_placed": placed,
        "wires_below_1ps": zero,
        "unannotated_drivers_without_loads": unannotated,
        "conditional_paths_left_out": conditional,
        "bus_paths_merged": buses,
        "bus_checks_left_out": bus_checks,
        "timing_checks": len(re.findall(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH) ",
                                        text, re.M)),
        "timing_checks_removed": removed,
        "synchronizer_stages": stages,
    }
    with open(arguments.out_summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print("%d wire delays, %d placed, %d below 1 ps; %d conditional paths left out; %d bus paths merged, "
          "%d bus checks left out; %d checks removed on %d stages"
          % (len(wires), placed, zero, conditional, buses, bus_checks, len(removed), len(stages)))


if __name__ == "__main__":
    main()
