# Reads the GDS view back in KLayout (klayout -b -rd gds=... -rd top=... -rd die=...
# -rd allow_empty=... -r check_gds.py): one top cell named after the block, as large as
# the die, and no empty cell but those the flow allows (GDS_ALLOW_EMPTY, the
# fakeram macros, which ship no layout).
import re
import sys

import klayout.db as db

layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:  # noqa: BLE001 - any reader error fails the view
    print(f"FAIL: {gds} does not read: {error}")
    sys.exit(1)
failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    failures.append(f"top cells {tops}, expected [{top}]")
else:
    box = layout.top_cell().dbbox()
    want = [float(x) for x in die.split()]
    have = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > 0.001 for a, b in zip(have, want)):
        failures.append(f"the top cell spans {have} um, the die {want} um")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
allowed = [name for name in empty if re.fullmatch(allow_empty, name)]
for name in empty:
    if name not in allowed:
        failures.append(f"cell {name} is empty")
for failure in failures:
    print(f"FAIL: {failure}")
print(f"views: {gds}: top {tops}, {layout.cells()} cells, empty as the flow allows: {' '.join(allowed) or 'none'}")
print("check_gds: " + (f"{len(failures)} failures" if failures else "pass"))
sys.exit(1 if failures else 0)
