# Probe (not a check): the routed length per layer of the nets named on the
# command line, from a database.
#   openroad -python -no_init -exit runs/probes/net_layers.py DB NET ...
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
D = odb.dbWireDecoder


def per_layer(net):
    wire = net.getWire()
    if wire is None:
        raise SystemExit(f"{net.getName()} has no wire")
    lengths = {}
    decoder = D()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (D.VIA, D.TECH_VIA):
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            layer = via.getTopLayer().getName() if bottom == layer else bottom
        elif op in (D.POINT, D.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                step = abs(point[0] - last[0]) + abs(point[1] - last[1])
                lengths[layer] = lengths.get(layer, 0.0) + step / block.getDbUnitsPerMicron()
            last = point
    return lengths


for name in sys.argv[2:]:
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"no net {name}")
    lengths = per_layer(net)
    text = ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(lengths.items()))
    print(f"{name}: {text}")
