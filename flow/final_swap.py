# Threshold-voltage swaps on the filled layout

import re
import sys
from pathlib import Path

import odb

build_dir = Path(sys.argv[1])
db = odb.dbDatabase.create()
odb.read_db(db, str(build_dir / "6_1_fill.odb"))
block = db.getChip().getBlock()

# Apply each swap that the extracted timing chose
count = 0
for line in (build_dir / "reports/vt_swaps.txt").read_text().splitlines():
    # Each line is a Tcl list, which braces a name that holds a backslash
    name, before, after = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
    inst = block.findInst(name)
    master = db.findMaster(after)
    if inst is None or master is None or inst.getMaster().getName() != before:
        sys.exit(f"final: cannot swap {name} from {before} to {after}")
    # Skip a resize that the swap step let through, since a wider cell overlaps its neighbour on the
    # filled rows (the top's wire8705, BUFx3 to BUFx6f, shorted on M1)
    if master.getWidth() != inst.getMaster().getWidth():
        print(f"Final: {name} not swapped from {before} to {after}, which is a resize", flush=True)
        continue
    if not inst.swapMaster(master):
        sys.exit(f"final: {name} refused {after}")
    count += 1
print(f"Final: {count} threshold-voltage swaps applied", flush=True)
odb.write_db(db, str(build_dir / "6_final.odb"))
