#!/usr/bin/env python3
"""Count the detailed router's markers by type and layer and by 100 um tile."""
import collections
import re
import sys

TILE = 100.0


def read_markers(path):
    markers = []
    kind = None
    with open(path) as report:
        for line in report:
            match = re.match(r'violation type: (.+)$', line.strip())
            if match:
                kind = match.group(1)
                continue
            match = re.match(r'\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)', line)
            if match:
                if kind is None:
                    sys.exit(f'route_markers: {path}: a box without a violation type')
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            if line.strip() and not line.strip().startswith(('srcs:', 'violation type:')):
                sys.exit(f'route_markers: {path}: unread line: {line.rstrip()}')
    return markers


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: route_markers.py DRC_REPORT')
    markers = read_markers(sys.argv[1])
    print(f'{len(markers)} markers in {sys.argv[1]}')
    by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    for (kind, layer), count in by_kind.most_common():
        print(f'{count:8d}  {kind} on {layer}')
    by_tile = collections.Counter((int(x // TILE), int(y // TILE)) for _, _, x, y in markers)
    print(f'busiest {TILE:.0f} um tiles (lower left corner):')
    for (column, row), count in by_tile.most_common(10):
        print(f'{count:8d}  ({column * TILE:.0f}, {row * TILE:.0f})')


if __name__ == '__main__':
    main()
