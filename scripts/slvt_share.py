import argparse
import sys
from collections import Counter

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
args = parser.parse_args()

db = odb.read_db(odb.dbDatabase.create(), args.database)
if db is None or db.getChip() is None:
    print(f"slvt share: FAIL: cannot read {args.database}")
    sys.exit(1)

flavours = Counter()
for inst in db.getChip().getBlock().getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    flavours[name.rsplit("_", 1)[-1]] += 1

total = sum(flavours.values())
unknown = set(flavours) - {"R", "L", "SL"}
if total == 0 or unknown:
    print(f"slvt share: FAIL: {total} cells, unknown flavours {sorted(unknown)}")
    sys.exit(1)

for flavour in ("R", "L", "SL"):
    print(f"{flavour:>2}  {flavours[flavour]:6d}  {100.0 * flavours[flavour] / total:5.1f}%")
share = 100.0 * flavours["SL"] / total
if share > args.limit:
    print(f"slvt share: FAIL: {share:.1f}% SLVT, limit {args.limit:g}%")
    sys.exit(1)
print(f"slvt share: PASS: {share:.1f}% SLVT of {total} cells, limit {args.limit:g}%")
