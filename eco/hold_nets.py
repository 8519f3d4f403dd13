"""Routing session that holds every unchanged wire"""

import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
for lef in os.environ["ECO_LEFS"].split():
    design.evalTclString("read_lef %s" % lef)
design.evalTclString("read_def %s" % os.environ["ECO_ROUTE_DEF"])
block = design.getBlock()

# Free the nets whose wires cross a new cell on M2 or below
# Their wires can cover every access point of a new cell's pins, which left
# shorts that no repair pass removed while they were held.
new_cell = re.compile(os.environ["ECO_NEW_CELLS"])
boxes = [inst.getBBox() for inst in block.getInsts() if new_cell.match(inst.getName())]
low_layers = {"M1", "V1", "M2"}


def crosses_new_cell(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            layers = [item.getTechVia().getBottomLayer().getName()] if item.isVia() and item.getTechVia() else []
            layer = item.getTechLayer()
            if layer is not None:
                layers.append(layer.getName())
            if not low_layers.intersection(layers):
                continue
            for box in boxes:
                if item.xMin() < box.xMax() and item.xMax() > box.xMin() and item.yMin() < box.yMax() and item.yMax() > box.yMin():
                    return True
    return False


freed = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is not None and not net.isSpecial() and crosses_new_cell(wire):
        odb.dbWire_destroy(wire)
        freed += 1
print("hold: %d new cells, wires of %d nets across them freed" % (len(boxes), freed))

# Turn each routed net into a special net with the same shapes
# The router then keeps them as they are and routes only the nets whose
# wires are gone.
held = 0
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = shape.point.getX(), shape.point.getY()
                via = item.getTechVia()
                if via is None:
                    via = item.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print("hold: %d nets held with %d shapes" % (held, shapes))
design.evalTclString("write_db %s" % os.environ["ECO_HELD_DB"])
