"""Run from the repository as: openroad -python -exit scripts/layout_picture.py
(IN_DB and PICTURE override the placed database and the image path; PICTURE_HIGHLIGHT, a
comma-separated list of instance name prefixes, marks those instances in red)."""

import os
import re

import klayout.db as kdb
import klayout.lay as klay
import odb

design = os.environ.get("DESIGN_NAME", "ilama_evb")
build_dir = os.environ.get("BUILD_DIR", f"build/{design}")
in_db = os.environ.get("IN_DB") or f"{build_dir}/4_place.odb"
picture = os.environ.get("PICTURE") or f"{build_dir}/reports/layout.png"
width_px = int(os.environ.get("PICTURE_WIDTH", "800"))
bin_um = 20.0

database = odb.dbDatabase.create()
odb.read_db(database, in_db)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(design)

# name, fill, frame, dither pattern (0 solid, 1 hollow, 5 sparse)
styles = [
    ("density1", 0xE8EEF7, 0xE8EEF7, 0),
    ("density2", 0xB9CCE6, 0xB9CCE6, 0),
    ("density3", 0x7FA3D1, 0x7FA3D1, 0),
    ("density4", 0x3F6FB0, 0x3F6FB0, 0),
    ("density5", 0x163E78, 0x163E78, 0),
    ("macro", 0xB0B0B0, 0x505050, 5),
    ("pin_edge", 0xD02020, 0xD02020, 0),
    ("region", 0xF0A030, 0xE07000, 1),
    ("core", 0x808080, 0x808080, 1),
    ("die", 0x000000, 0x000000, 1),
    ("port", 0xC000C0, 0xC000C0, 0),
    ("highlight", 0xE02020, 0xA00000, 0),
    ("label", 0x000000, 0x000000, 0),
]
layers = {}
for index, (name, _, _, _) in enumerate(styles):
    layers[name] = layout.layer(index + 1, 0, name)


def add_box(layer, box):
    top.shapes(layers[layer]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


die = block.getDieArea()
core = block.getCoreArea()
add_box("die", die)
add_box("core", core)

# cell density in bins
step = int(bin_um * dbu)
columns = (die.xMax() - die.xMin()) // step + 1
rows = (die.yMax() - die.yMin()) // step + 1
area = [[0.0] * columns for _ in range(rows)]
for inst in block.getInsts():
    master = inst.getMaster()
    # fill cells aside, so that a final database shows its logic as a placed one does
    if master.isBlock() or not inst.isPlaced() or master.getName().startswith("sg13g2_fill"):
        continue
    box = inst.getBBox()
    column = (box.xMin() + box.xMax()) // 2 // step
    row = (box.yMin() + box.yMax()) // 2 // step
    area[row][column] += float(master.getWidth()) * master.getHeight()
for row in range(rows):
    for column in range(columns):
        fill = area[row][column] / (step * step)
        if fill <= 0.02:
            continue
        level = min(5, 1 + int(fill / 0.2))
        top.shapes(layers[f"density{level}"]).insert(
            kdb.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))

# macros and the edge that carries their signal pins
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    add_box("macro", box)
    pins = [iterm.getBBox() for iterm in inst.getITerms()
            if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
    x_min = min(pin.xMin() for pin in pins)
    x_max = max(pin.xMax() for pin in pins)
    edge = int(4 * dbu)
    if x_min - box.xMin() < box.xMax() - x_max:
        top.shapes(layers["pin_edge"]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMin() + edge, box.yMax()))
    else:
        top.shapes(layers["pin_edge"]).insert(kdb.Box(box.xMax() - edge, box.yMin(), box.xMax(), box.yMax()))
    match = re.search(r"g_lane\\?\[(\d)\\?\].*u_(low|high)", inst.getName())
    if match:
        label = kdb.Text(f"{match.group(1)} {match.group(2)}",
                         kdb.Trans(kdb.Trans.R90, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        top.shapes(layers["label"]).insert(label)

# lane regions
for region in block.getRegions():
    for box in region.getBoundaries():
        add_box("region", box)
        label = kdb.Text(region.getName(), kdb.Trans((box.xMin() + box.xMax()) // 2, box.yMax() + int(12 * dbu)))
        top.shapes(layers["label"]).insert(label)

# ports, drawn larger than life
mark = int(6 * dbu)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        top.shapes(layers["port"]).insert(kdb.Box(x - mark // 2, y - mark, x + mark // 2, y + mark))

# highlighted instances, each drawn at least 6 um wide so that it shows at this scale
prefixes = [prefix for prefix in os.environ.get("PICTURE_HIGHLIGHT", "").split(",") if prefix]
if prefixes:
    half = int(3 * dbu)
    marked = 0
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if not any(name.startswith(prefix) for prefix in prefixes):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        top.shapes(layers["highlight"]).insert(kdb.Box(x - half, y - half, x + half, y + half))
        marked += 1
    print(f"layout_picture: {marked} instances marked")

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "40")
view.set_config("text-font", "1")
view.show_layout(layout, False)
view.clear_layers()
for name, fill, frame, dither in styles:
    node = klay.LayerPropertiesNode()
    node.source = f"{layers[name] + 1}/0@1"
    node.source_layer_index = layers[name]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

die_ratio = (die.yMax() - die.yMin()) / (die.xMax() - die.xMin())
height_px = int(width_px * die_ratio) + 20
os.makedirs(os.path.dirname(picture) or ".", exist_ok=True)
view.save_image(picture, width_px, height_px)
print(f"layout_picture: {picture} ({width_px} x {height_px} px)")
