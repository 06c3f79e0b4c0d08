# Pins of a saved route round that the router's incremental step would stop
# on with DRT-1231, listed so that droute.tcl strips their nets of wires first.
#
# In its incremental step the router gives a window every pin that a via or a
# wire end of the window touches, and stops when none of that pin's access
# points lies in the window. That happens where a saved wire joins a pin in a
# window next to the one that holds the pin's access point. The list is
# wider than the router's own test, since the database keeps only each pin's
# preferred access point.
#
# Usage: openroad -python route_access.py ROUND.odb WINDOW_GCELLS OUT.txt
import bisect
import sys

import odb

database, window, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
grid = block.getGCellGrid()
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
if len(grid_x) < 2 or len(grid_y) < 2:
    sys.exit(f"route_access: {database} has no gcell grid")


def window_of(x, y):
    return ((bisect.bisect_right(grid_x, x) - 1) // window,
            (bisect.bisect_right(grid_y, y) - 1) // window)


pins = []
routed = 0
joined = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    # via centres and wire ends on the pin layers
    points = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        points.append((path.point.getX(), path.point.getY(), path.layer.getName()))
        while paths.getNextShape(shape):
            points.append((shape.point.getX(), shape.point.getY(), shape.layer.getName()))
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                points.append((shape.point.getX(), shape.point.getY(),
                               via.getBottomLayer().getName()))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            continue
        box = iterm.getBBox()
        touching = [(x, y) for x, y, layer in points if layer in ("M1", "M2")
                    and box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()]
        if not touching:
            continue
        origin_x, origin_y = inst.getLocation()
        access = {window_of(origin_x + p.getPoint()[0], origin_y + p.getPoint()[1])
                  for p in iterm.getPrefAccessPoints()}
        if not access:
            continue
        joined += 1
        if any(window_of(x, y) not in access for x, y in touching):
            pins.append(inst.getName() + "/" + iterm.getMTerm().getName())

if routed == 0 or joined == 0:
    sys.exit(f"route_access: {database} has {routed} routed nets and {joined} joined pins")
with open(out, "w") as file:
    file.write("".join(pin + "\n" for pin in pins))
print(f"route_access: {len(pins)} of {joined} joined pins meet their wire outside "
      f"the window of their access point ({routed} routed nets, windows of {window} gcells)")
