#!/usr/bin/env python3
"""List the nets of a SPEF file whose pins the extracted resistors do not join.

Each *D_NET is read as a graph: its *CONN pins and ports and its internal nodes are the
vertices, its *RES resistors the edges. A net with two or more connections whose
connections fall into more than one part is open; a net with two or more connections and
no resistor at all is unrouted and counts as open too. The open nets' names are written one
a line to the output file (or stdout), and the exit code is 1 when there is any, 2 when the
file cannot be read as SPEF.

The ECO stage runs this on its own extraction, because its incremental detailed route once
took wire segments off clock nets that it had not been asked to route and reported no
marker (run F2: 24 core_clk nets).
"""
import argparse
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def read_nets(path):
    """Yield (net name, connections, resistor pairs) for each *D_NET."""
    names = {}
    net = None
    section = None
    conns = []
    edges = []
    seen_header = False
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == '*SPEF':
                seen_header = True
            elif key == '*NAME_MAP':
                section = 'map'
            elif key == '*PORTS':
                section = 'ports'
            elif key == '*D_NET':
                if net is not None:
                    raise ValueError(f'{path}:{number}: *D_NET inside {net}')
                net = names.get(fields[1], fields[1])
                section = None
                conns = []
                edges = []
            elif key == '*END':
                if net is None:
                    raise ValueError(f'{path}:{number}: *END outside a net')
                yield net, conns, edges
                net = None
                section = None
            elif key in ('*CONN', '*CAP', '*RES', '*INDUC'):
                if net is None:
                    raise ValueError(f'{path}:{number}: {key} outside a net')
                section = key
            elif section == 'map' and net is None and key.startswith('*') and len(fields) == 2:
                names[key] = fields[1]
            elif net is not None and section == '*CONN':
                if key not in ('*I', '*P') or len(fields) < 3:
                    raise ValueError(f'{path}:{number}: unread connection line: {line.strip()}')
                conns.append(fields[1])
            elif net is not None and section == '*RES':
                if len(fields) != 4:
                    raise ValueError(f'{path}:{number}: unread resistor line: {line.strip()}')
                edges.append((fields[1], fields[2]))
            elif net is not None and section == '*CAP':
                continue
            elif net is None and section == 'ports':
                continue
            elif net is None and section is None and key.startswith('*'):
                # header lines
                continue
            else:
                raise ValueError(f'{path}:{number}: unread line: {line.strip()}')
    if not seen_header:
        raise ValueError(f'{path}: no *SPEF header')
    if net is not None:
        raise ValueError(f'{path}: net {net} has no *END')


def open_nets(path):
    opens = []
    count = 0
    for net, conns, edges in read_nets(path):
        count += 1
        if len(conns) < 2:
            continue
        if not edges:
            opens.append(net)
            continue
        parent = {}
        for a, b in edges:
            ra, rb = find(parent, a), find(parent, b)
            if ra != rb:
                parent[ra] = rb
        roots = {find(parent, conn) for conn in conns}
        if len(roots) > 1:
            opens.append(net)
    return count, opens


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('spef')
    parser.add_argument('--out', help='file for the open nets, one a line')
    args = parser.parse_args()
    try:
        count, opens = open_nets(args.spef)
    except (OSError, ValueError) as error:
        print(f'spef_opens: {error}', file=sys.stderr)
        return 2
    if count == 0:
        print(f'spef_opens: {args.spef} has no net', file=sys.stderr)
        return 2
    text = ''.join(f'{net}\n' for net in opens)
    if args.out:
        with open(args.out, 'w') as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    print(f'spef_opens: {count} nets read, {len(opens)} open', file=sys.stderr)
    return 1 if opens else 0


if __name__ == '__main__':
    sys.exit(main())
