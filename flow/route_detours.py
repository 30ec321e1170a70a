# Routed wires against global route guides

# Run with: openroad -python -no_init -exit flow/route_detours.py DATABASE PATTERN...
# where each PATTERN is a net name or a glob of net names.

import fnmatch
import sys

import odb
from openroad import Design, Tech

database = sys.argv[1]
patterns = sys.argv[2:]
if not patterns:
    sys.exit("give the database and at least one net name or pattern")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"route_detours: {database}, {len(patterns)} patterns")


# Sum a net's routed length by layer and count its vias
def routed(net):
    lengths = {}
    vias = 0
    wire = net.getWire()
    if wire is None:
        return lengths, vias
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                vias += 1
            else:
                layer = box.getTechLayer().getName()
                lengths[layer] = lengths.get(layer, 0) + max(box.getDX(), box.getDY()) / dbu
    return lengths, vias


# Sum a net's guide length by layer, each guide counted along its longer side
def guided(net):
    lengths = {}
    for guide in net.getGuides():
        box = guide.getBox()
        layer = guide.getLayer().getName()
        lengths[layer] = lengths.get(layer, 0) + max(box.dx(), box.dy()) / dbu
    return lengths


# Half the perimeter of the box around the net's pins
def pin_span(net):
    xs = []
    ys = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
        ys.append((box.yMin() + box.yMax()) // 2)
    if not xs:
        return 0.0
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu


def layers(lengths):
    return " ".join(f"{name}:{lengths[name]:.1f}" for name in sorted(lengths))


# Collect the matching nets
rows = []
for net in block.getNets():
    name = net.getName()
    if net.getSigType() != "SIGNAL" or not any(fnmatch.fnmatchcase(name, p) for p in patterns):
        continue
    wires, vias = routed(net)
    guides = guided(net)
    span = pin_span(net)
    length = sum(wires.values())
    rows.append((length / span if span > 0 else 0.0, name, span, sum(guides.values()), length, vias,
                 layers(guides), layers(wires)))
if not rows:
    sys.exit("no signal net matches the patterns")

# Print the nets, the longest detour first
rows.sort(reverse=True)
print(f"{'net':40s} {'span':>7s} {'guide':>7s} {'routed':>7s} {'ratio':>5s} {'vias':>4s}  guide layers / routed layers (um)")
for ratio, name, span, guide, length, vias, guide_layers, wire_layers in rows:
    print(f"{name:40s} {span:7.1f} {guide:7.1f} {length:7.1f} {ratio:5.2f} {vias:4d}  {guide_layers} / {wire_layers}")
print(f"{len(rows)} nets")
