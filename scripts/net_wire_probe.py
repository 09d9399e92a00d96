# Probe: the wire of one net within a window around one instance, decoded from the database, so
# that two databases can be compared (runs/drt-access.rst). Run with openroad's Python:
#   DB=... NET=net19735 INST='g_egress[5].u_egress/g_entry[3].stored[21]$_DFF_P_' \
#     openroad -python -exit -no_init scripts/net_wire_probe.py
# INST is the instance name without the escapes that the database may store.
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock()
net = block.findNet(os.environ["NET"])
if net is None:
    sys.exit("net_wire_probe: no net " + os.environ["NET"])
insts = [i for i in block.getInsts() if i.getName().replace("\\", "") == os.environ["INST"]]
if len(insts) != 1:
    sys.exit("net_wire_probe: %s matches %d instances, not one" % (os.environ["INST"], len(insts)))
x, y = insts[0].getLocation()
wire = net.getWire()
if wire is None:
    print("probe: net %s has no wire" % net.getName())
    sys.exit(0)
D = odb.dbWireDecoder
decoder = D()
decoder.begin(wire)
layer = None
point = None
count = 0


def near(p):
    return x - 800 < p[0] < x + 1800 and y - 500 < p[1] < y + 800


while True:
    opcode = decoder.next()
    if opcode == D.END_DECODE:
        break
    if opcode in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
        layer = decoder.getLayer().getName() if decoder.getLayer() else layer
        point = None
    elif opcode in (D.POINT, D.POINT_EXT):
        p = decoder.getPoint()
        point = (p[0], p[1])
        if near(point):
            print("probe: point on %s at %d %d" % (layer, point[0], point[1]))
            count += 1
    elif opcode in (D.VIA, D.TECH_VIA):
        via = decoder.getTechVia() if opcode == D.TECH_VIA else decoder.getVia()
        if point and near(point):
            print("probe: via %s at %d %d" % (via.getName(), point[0], point[1]))
            count += 1
print("probe: %d points and vias of %s within the window of %s at %d %d"
      % (count, net.getName(), os.environ["INST"], x, y))
