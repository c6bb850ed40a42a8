# Negative case of scripts/check_supply_pins.py: a copy of a database with
# one VDD strap on M9 moved 1 um east
#
#   openroad -python -exit tests/cases/supply_pin_move.py IN.odb OUT.odb

import sys

import odb

SHIFT_UM = 1.0

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
shift = int(SHIFT_UM * block.getDbUnitsPerMicron())
bterm = block.findBTerm("VDD")
# The pin is rebuilt with the same boxes, the west-most M9 box moved
for bpin in list(bterm.getBPins()):
    boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
    on_m9 = sorted((box for box in boxes if box[0].getName() == "M9"), key=lambda box: box[1])
    if not on_m9:
        continue
    first = on_m9[0]
    status = bpin.getPlacementStatus()
    odb.dbBPin.destroy(bpin)
    rebuilt = odb.dbBPin.create(bterm)
    for layer, x1, y1, x2, y2 in boxes:
        if (layer, x1, y1, x2, y2) == first:
            x1, x2 = x1 + shift, x2 + shift
        odb.dbBox.create(rebuilt, layer, x1, y1, x2, y2)
    rebuilt.setPlacementStatus(status)
    odb.write_db(db, sys.argv[2])
    print(f"moved the VDD strap at x = {first[1] / block.getDbUnitsPerMicron():.3f} um by {SHIFT_UM} um")
    sys.exit(0)
print("no VDD pin on M9 to move")
sys.exit(1)
