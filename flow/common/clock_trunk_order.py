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
