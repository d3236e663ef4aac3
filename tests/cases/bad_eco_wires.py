"""Copy of an ECO database with one clock trunk's wires taken out (openroad -python)."""
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
trunks = sorted((net for net in block.getNets() if net.getWireType() == "FIXED" and net.getWire() is not None),
                key=lambda net: net.getName())
if not trunks:
    print(f"no trunk net with wires in {args.odb}", file=sys.stderr)
    sys.exit(1)
net = trunks[0]
odb.dbWire.destroy(net.getWire())
odb.write_db(db, args.out)
print(net.getName())
