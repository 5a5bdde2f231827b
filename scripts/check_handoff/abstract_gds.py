import argparse
import sys
from pathlib import Path

import klayout.db

sys.path.insert(0, str(Path(__file__).parent))
import lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the platform's LEF to GDS layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--covered", required=True, nargs="+", help="layers that the obstructions cover")
    parser.add_argument("--free", required=True, help="the layer left to the chip")
    args = parser.parse_args()

    try:
        macro = lef.read(args.lef)
    except (lef.LefError, OSError) as error:
        raise SystemExit(f"FAIL: {error}")
    drawing, pin_layers, label_layers = lef.layer_map(args.map)
    layout = klayout.db.Layout()
    layout.read(args.gds)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top] or macro.name != args.top:
        raise SystemExit(f"FAIL: the GDS's top cells are {tops} and the LEF's macro is {macro.name}, not {args.top}")
    top = layout.top_cell()

    def units(value):
        return round(value / layout.dbu)

    def index(place):
        return layout.find_layer(klayout.db.LayerInfo(*place))

    # pin shapes and labels in the top cell
    shapes = {}
    labels = {}
    for name in set(pin_layers) | set(label_layers):
        for place, found in ((pin_layers.get(name), shapes), (label_layers.get(name), labels)):
            if place is None or index(place) is None:
                continue
            for shape in top.shapes(index(place)).each():
                if shape.is_text():
                    found.setdefault(name, []).append((shape.text_string, shape.text_pos))
                elif shape.is_box() or shape.is_polygon():
                    found.setdefault(name, []).append(shape.bbox())

    for pin, rects in sorted(macro.pins.items()):
        if not rects:
            failures.append(f"pin {pin} has no shape in the LEF")
            continue
        boxes = []
        for layer, x0, y0, x1, y1 in rects:
            box = klayout.db.Box(units(x0), units(y0), units(x1), units(y1))
            boxes.append((layer, box))
            if box not in shapes.get(layer, []):
                failures.append(f"pin {pin}: no {layer} pin shape at {x0} {y0} {x1} {y1} in the GDS")
        named = [(layer, text) for layer, box in boxes for name, text in labels.get(layer, [])
                 if name == pin and box.contains(text)]
        if not named:
            failures.append(f"pin {pin}: no label with its name on one of its shapes in the GDS")
    stray = sorted({name for found in labels.values() for name, _ in found} - set(macro.pins))
    for name in stray:
        failures.append(f"label {name} in the GDS names no pin of the LEF")

    # layers covered and the free one
    obstructed = {}
    for layer, x0, y0, x1, y1 in macro.obstructions:
        obstructed.setdefault(layer, klayout.db.Region()).insert(
            klayout.db.Box(units(x0), units(y0), units(x1), units(y1)))
    if sorted(obstructed) != sorted(args.covered):
        failures.append(f"obstructions on {sorted(obstructed)}, not on {sorted(args.covered)}")
    for layer in args.covered:
        if layer not in obstructed or index(drawing[layer]) is None:
            continue
        extent = top.bbox(index(drawing[layer]))
        uncovered = klayout.db.Region(extent) - obstructed[layer].merged()
        if not extent.empty() and not uncovered.is_empty():
            failures.append(f"{layer}: the GDS's shapes reach {extent.to_dtype(layout.dbu)}, "
                            f"beyond the obstruction")
    free_number = drawing[args.free][0]
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        if info.layer == free_number and not top.bbox(info_index).empty():
            failures.append(f"the GDS has shapes on {args.free} ({info.layer}/{info.datatype})")
    if any(layer == args.free for rects in macro.pins.values() for layer, *_ in rects):
        failures.append(f"a pin of the LEF lies on {args.free}")

    print(f"{Path(args.lef).name}: {len(macro.pins)} pins with {sum(map(len, macro.pins.values()))} shapes, "
          f"obstructions on {', '.join(sorted(obstructed))}; {len(stray)} stray labels in the GDS")
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"{len(failures)} failures")
        sys.exit(1)


if __name__ == "__main__":
    main()
