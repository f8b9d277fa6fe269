import os
import sys

import odb
from openroad import Design, Tech

# ORDER THE TRUNK WIRES
# The clock trunks went into the detailed route as fixed wiring, one path for
# each wire and via. Extraction needs each net's wire as a tree from its
# pins, so the wires are ordered here, which also writes them as routed.
results = os.environ["RESULTS_DIR"]
database = os.path.join(results, "5_2_route.odb")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

fixed = set()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    decoder.next()
    if decoder.getWireType() == "FIXED":
        fixed.add(net.getName())
if not fixed:
    print("clock_trunk_order: no fixed wiring in 5_2_route.odb, so the trunk step did not run", file=sys.stderr)
    sys.exit(1)

# Ordering drops the router's patches (RECT records), which fill gaps such as
# 2 nm corner gaps between via enclosures on neighbouring tracks. Each trunk
# net's patches are read here and written back after ordering. The decoder's
# getRect takes output arguments, which the Python binding cannot pass, so a
# patch's offsets are read from the wire's records: a RECT opcode holds the
# first offset and three operands follow it.
WIRE_OPCODE_MASK = 0x1F
WIRE_RECT = 14


def patches_of(wire):
    records = [tuple(wire.getData(index + offset) for offset in range(4))
               for index in range(wire.length()) if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT]
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            found.append((layer, point, records[len(found)]))
    if len(found) != len(records):
        print(f"clock_trunk_order: {len(records)} patch records but {len(found)} patches decoded", file=sys.stderr)
        sys.exit(1)
    return found


patches = {name: patches_of(block.findNet(name).getWire()) for name in fixed}
print(f"clock_trunk_order: {sum(len(found) for found in patches.values())} router patches on the trunk nets")

# Ordering works on the whole block, and it would also merge the detailed
# router's own wires into paths with mixed end extensions, which the GDS
# writer then draws short. So every other wire is held aside meanwhile.
held = []
for net in block.getNets():
    wire = net.getWire()
    if wire is not None and net.getName() not in fixed:
        wire.detach()
        held.append((wire, net))
odb.orderWires(design.getLogger(), block)
for wire, net in held:
    wire.attach(net)

lost = 0
for name in sorted(fixed):
    wire = block.findNet(name).getWire()
    kept = len(patches_of(wire))
    if kept == len(patches[name]):
        continue
    if kept:
        lost += 1
        print(f"clock_trunk_order: {name} kept {kept} of its {len(patches[name])} patches in ordering")
        continue
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    for layer, point, deltas in patches[name]:
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(*point)
        encoder.addRect(*deltas)
    encoder.end()
    if len(patches_of(wire)) != len(patches[name]):
        lost += 1
        print(f"clock_trunk_order: {name} has {len(patches_of(wire))} patches after ordering, "
              f"{len(patches[name])} before")
if lost:
    print(f"clock_trunk_order: {lost} trunk nets lost patches", file=sys.stderr)
    sys.exit(1)

unconnected = []
for name in sorted(fixed):
    net = block.findNet(name)
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    joined = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.ITERM:
            joined.add(decoder.getITerm().getName())
        elif opcode == odb.dbWireDecoder.BTERM:
            joined.add(decoder.getBTerm().getName())
    pins = {iterm.getName() for iterm in net.getITerms()} | {bterm.getName() for bterm in net.getBTerms()}
    if pins - joined:
        unconnected.append(f"{name}: {sorted(pins - joined)[:4]}")
for line in unconnected:
    print(f"clock_trunk_order: pins not reached by the wire of {line}")
if unconnected:
    print(f"clock_trunk_order: {len(unconnected)} trunk nets leave pins unconnected", file=sys.stderr)
    sys.exit(1)
odb.write_db(block.getDb(), database)
print(f"clock_trunk_order: {len(fixed)} trunk wires ordered from their pins")
