# ============================================================================
# ir_engine_spoil.py : engine copy with M7 straps cut over a slice
# ============================================================================
#
# Usage: openroad -python -exit scripts/ir_engine_spoil.py ENGINE_ODB SLICE OUT_ODB [cut|thin]
#
# cut removes every M7 strap over the slice, thin all but one in eight of
# each net, which leaves the slice connected at an eighth of the grid.

import sys

import odb

source, slice_name, target = sys.argv[1:4]
mode = sys.argv[4] if len(sys.argv) > 4 else "cut"
if mode not in ("cut", "thin"):
    sys.exit(f"ir_engine_spoil: mode {mode} is neither cut nor thin")

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
inst = block.findInst(slice_name)
if inst is None:
    sys.exit(f"ir_engine_spoil: no instance {slice_name}")
outline = inst.getBBox()
left, bottom, right, top = outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()


def over_slice(box):
    return left <= box.xMin() and box.xMax() <= right and box.yMin() < top and box.yMax() > bottom


def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


# ----------------------------------------------------------------------------
# Straps and their vias
# ----------------------------------------------------------------------------
# Each M7 strap over the slice keeps its ends beyond the slice outline, and
# every via that lands on a removed strap inside the outline goes with it.
# An end of less than 1 um carries no via and would be left floating, so it
# goes too.
straps = 0
vias = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    boxes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M7" and over_slice(box):
                boxes.append(box)
    boxes.sort(key=lambda box: (box.xMin(), box.yMin()))
    columns = sorted({(box.xMin(), box.xMax()) for box in boxes})
    if mode == "thin":
        columns = [column for index, column in enumerate(columns) if index % 8]
    removed = set(columns)

    def on_removed(box):
        middle = (box.xMin() + box.xMax()) // 2
        return any(low <= middle <= high for low, high in removed)

    for wire in net.getSWires():
        for box in list(wire.getWires()):
            if box.isVia():
                if "M7" in via_layers(box) and over_slice(box) and on_removed(box):
                    odb.dbSBox.destroy(box)
                    vias += 1
                continue
            layer = box.getTechLayer()
            if layer.getName() != "M7" or not over_slice(box):
                continue
            if (box.xMin(), box.xMax()) not in removed:
                continue
            kind = box.getWireShapeType()
            shortest = block.getDbUnitsPerMicron()
            if bottom - box.yMin() >= shortest:
                odb.dbSBox.create(wire, layer, box.xMin(), box.yMin(), box.xMax(), bottom, kind)
            if box.yMax() - top >= shortest:
                odb.dbSBox.create(wire, layer, box.xMin(), top, box.xMax(), box.yMax(), kind)
            odb.dbSBox.destroy(box)
            straps += 1

if straps == 0:
    sys.exit(f"ir_engine_spoil: no M7 strap crosses {slice_name}")
odb.write_db(db, target)
print(f"ir_engine_spoil: {mode}, {straps} M7 straps cut and {vias} vias removed over {slice_name}")
