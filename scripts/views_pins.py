# Die and pin shapes of a database, in database units, for scripts/check_views.py
#
#   openroad -python -exit scripts/views_pins.py --db DESIGN.odb

import argparse
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
args = parser.parse_args(sys.argv[1:])

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()

die = block.getDieArea()
print(f"UNITS {block.getDbUnitsPerMicron()}")
print(f"DIE {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            print(f"PIN {bterm.getName()} {bterm.getSigType()} {bterm.getIoType()} {box.getTechLayer().getName()} "
                  f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
print("PINS done")
