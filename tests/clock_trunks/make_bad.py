import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--edit", required=True, choices=["far_pin", "no_fixed", "list_fixed"])
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()


def fixed(net):
    wire = net.getWire()
    if wire is None:
        return False
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    decoder.next()
    return decoder.getWireType() == "FIXED"


trunks = sorted((net for net in block.getNets() if fixed(net)), key=lambda net: net.getName())
if not trunks:
    raise SystemExit("make_bad: no fixed trunk wiring in the input")

# LIST FIXED
# Not a fault: writes the names of the nets with fixed wiring to --out.
if args.edit == "list_fixed":
    with open(args.out, "w") as stream:
        stream.write("".join(net.getName() + "\n" for net in trunks))
    print(f"make_bad: listed {len(trunks)} nets in {args.out}")
    raise SystemExit(0)

# FAR PIN
# A signal buffer's input moves onto the first trunk, which its wire does not reach.
if args.edit == "far_pin":
    trunk = trunks[0]
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getName().startswith("BUF") or inst.getName().startswith("clk"):
            continue
        pin = inst.findITerm("A")
        if pin is None or pin.getNet() is None or pin.getNet().getSigType() != "SIGNAL":
            continue
        pin.disconnect()
        pin.connect(trunk)
        print(f"make_bad: {pin.getName()} moved onto {trunk.getName()}")
        break
    else:
        raise SystemExit("make_bad: no signal buffer found")

# NO FIXED WIRING
if args.edit == "no_fixed":
    for net in trunks:
        odb.dbWire.destroy(net.getWire())
    print(f"make_bad: wiring of {len(trunks)} trunks removed")

odb.write_db(db, args.out)
print(f"make_bad: wrote {args.out}")
