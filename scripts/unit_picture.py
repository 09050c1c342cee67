# ============================================================================
# unit_picture.py : engine picture with top units in colour
# ============================================================================

import os
import re
import sys

import odb
import klayout.db as kdb
import klayout.lay as lay

odb_path = os.environ.get("UNITS_ODB", "")
png_path = os.environ.get("UNITS_PNG", "")
if not os.path.isfile(odb_path) or not png_path:
    sys.exit(f"unit_picture: needs UNITS_ODB (got '{odb_path}') and UNITS_PNG (got '{png_path}')")

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
# Stations are matched first. Among the rest the first prefix wins, so the
# CRC and the repeater come before their parents.
UNITS = [
    ("CRC", "u_decoder/u_crc", 0x7b3fb5),
    ("decoder", "u_decoder", 0x1f5fd0),
    ("sequencer", "u_sequencer", 0xd62728),
    ("collector", "u_collector", 0xff8c00),
    ("repeater", "u_distributor/u_repeater", 0x8b4513),
    ("distributor", "u_distributor", 0xe040b0),
]

# Database names keep the Verilog escapes, as in g_station\[3\].u_station.
STATION = re.compile(r"u_distributor/g_station\\?\[(\d+)\\?\]\.u_station/")

# Neighbours across the band and along it get different shades.
STATION_COLOURS = [0x0b6b2e, 0x66c266, 0x138f5a, 0x9be3a0,
                   0x7fd68a, 0x0e7c3a, 0xa8e6b8, 0x2fa84f]

OTHER_COLOUR = 0xc8c8c8
SKIPPED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
database = odb.read_db(odb.dbDatabase.create(), odb_path)
block = database.getChip().getBlock()
dbu = 1.0 / block.getDefUnits()

layout = kdb.Layout()
layout.dbu = dbu
top = layout.create_cell(block.getName())
styles = {}


def layer(name, fill, frame=None, width=1, hollow=False):
    number = len(styles) + 1
    styles[number] = (fill, fill if frame is None else frame, width, hollow)
    return top.shapes(layout.layer(kdb.LayerInfo(number, 0, name)))


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


other_shapes = layer("other", OTHER_COLOUR)
unit_shapes = {unit: layer(unit, colour) for unit, _, colour in UNITS}
station_shapes = [layer(f"station{n}", colour) for n, colour in enumerate(STATION_COLOURS)]
slice_shapes = layer("slice", 0, 0x404040, width=2, hollow=True)
pin_shapes = layer("pin", 0x808080)
port_shapes = layer("row_port", 0x000000)
die_shapes = layer("die", 0, 0x000000, width=2, hollow=True)
pad_shapes = layer("pad", 0xffffff)
text_shapes = layer("text", 0xffffff)

die = box(block.getDieArea())
die_shapes.insert(die)

counts = {unit: 0 for unit, _, _ in UNITS}
station_counts = [0] * len(STATION_COLOURS)
station_sums = [[0, 0] for _ in STATION_COLOURS]
other_count = 0
slices = []

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
for inst in block.getInsts():
    master = inst.getMaster()
    cell = box(inst.getBBox())

    if master.isBlock():
        slices.append((inst.getName(), cell))
        slice_shapes.insert(cell)
        row_port = kdb.Box()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = box(iterm.getBBox())
            pin_shapes.insert(pin.enlarged(150, 150))
            if iterm.getMTerm().getName().startswith("row_"):
                row_port += pin
        if not row_port.empty():
            port_shapes.insert(row_port.enlarged(0, 1200))
        continue

    if master.isFiller() or master.getType().startswith(SKIPPED_TYPES):
        continue

    name = inst.getName()
    station = STATION.match(name)
    if station:
        number = int(station.group(1))
        station_shapes[number].insert(cell)
        station_counts[number] += 1
        station_sums[number][0] += cell.center().x
        station_sums[number][1] += cell.center().y
        continue

    for unit, prefix, _ in UNITS:
        if name.startswith(prefix + "/"):
            unit_shapes[unit].insert(cell)
            counts[unit] += 1
            break
    else:
        other_shapes.insert(cell)
        other_count += 1

if not slices or sum(counts.values()) + sum(station_counts) == 0:
    sys.exit(f"unit_picture: no slices or no unit cells in {odb_path}")

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------
# The view draws text in its stick font, scaled with the text height, so the
# sizes below are in microns on the die. The stick font is about 0.8 heights
# wide per character, which sizes the white pad kept under a label.
def label(string, x, y, height, centred=True, pad=False):
    size = int(height / dbu)
    text = kdb.Text(string, kdb.Trans(kdb.Vector(int(x), int(y))))
    text.size = size
    text.halign = kdb.HAlign.HAlignCenter if centred else kdb.HAlign.HAlignLeft
    text.valign = kdb.VAlign.VAlignCenter
    text_shapes.insert(text)
    if pad:
        half_width = int(0.42 * size * len(string)) + size // 2
        centre = kdb.Point(int(x), int(y))
        pad_shapes.insert(kdb.Box(centre, centre).enlarged(half_width, size))


for name, cell in slices:
    label(name, cell.center().x, cell.center().y, 8.0)

for number, (total, sums) in enumerate(zip(station_counts, station_sums)):
    if total:
        label(f"station {number}", sums[0] / total, sums[1] / total, 3.5, pad=True)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
prefixes = {unit: prefix for unit, prefix, _ in UNITS}
prefixes["distributor"] = "rest of u_distributor"
entries = [(f"{unit}  {prefixes[unit]}  {counts[unit]}", [unit_shapes[unit]])
           for unit in ("decoder", "CRC", "sequencer", "collector", "repeater", "distributor")]
entries.append((f"stations  u_distributor/g_station[0-7]  {sum(station_counts)}", station_shapes))
entries.append((f"other cells  {other_count}", [other_shapes]))
entries.append(("slice pins, row port in black", [pin_shapes, port_shapes]))

columns = 3
column_width = die.width() // columns
row_pitch = int(9.0 / dbu)
swatch = int(6.0 / dbu)
legend_top = die.bottom - int(6.0 / dbu)
for index, (string, targets) in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = legend_top - (index // columns) * row_pitch
    stripe = swatch // len(targets)
    for offset, shapes in enumerate(targets):
        shapes.insert(kdb.Box(x + offset * stripe, y - swatch, x + (offset + 1) * stripe, y))
    label(string, x + swatch + int(2.5 / dbu), y - swatch // 2, 4.5, centred=False)

legend_bottom = legend_top - ((len(entries) + columns - 1) // columns) * row_pitch
caption = f"{block.getName()}  {odb_path}  (cell counts, fill and taps not drawn)"
label(caption, die.left, legend_bottom - int(2.0 / dbu), 4.0, centred=False)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Text is drawn in the view's text colour and its origin as a dot in the frame
# colour of its layer, which is white to hide the dot.
view.set_config("text-color", "#000000")
view.set_config("text-font", "3")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()

node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    fill, frame, width, hollow = styles[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 1 if hollow else 0
    properties.transparent = False
    view.set_layer_properties(node, properties)
    node.next()

margin = int(4.0 / dbu)
target = kdb.Box(die.left - margin, legend_bottom - int(4.0 / dbu) - margin,
                 die.right + margin, die.top + margin)
width = 2400
height = round(width * target.height() / target.width())
view.save_image_with_options(png_path, width, height, 2, 1, 0, target.to_dtype(dbu), False)

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
for unit, _, _ in UNITS:
    print(f"unit_picture: {unit:<16} {counts[unit]:>6}")
for number, total in enumerate(station_counts):
    print(f"unit_picture: station {number:<8} {total:>6}")
print(f"unit_picture: {'other':<16} {other_count:>6}")
print(f"unit_picture: wrote {png_path} ({width} x {height})")
