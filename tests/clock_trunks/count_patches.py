import argparse

import odb

# Counts the router's patches (RECT records) in the wires of the nets that
# the trunk step wrote (--nets), or of all routed nets.
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--nets", help="file with one net name a line")
args = parser.parse_args()

WIRE_OPCODE_MASK = 0x1F
WIRE_RECT = 14
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
names = open(args.nets).read().split() if args.nets else None
nets = [block.findNet(name) for name in names] if names else [net for net in block.getNets() if net.getWire()]
count = 0
for net in nets:
    if net is None or net.getWire() is None:
        raise SystemExit("count_patches: a listed net has no wire")
    wire = net.getWire()
    count += sum(1 for index in range(wire.length()) if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT)
print(f"count_patches: {count} patches on {len(nets)} nets")
