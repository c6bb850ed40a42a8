# Supply pins of two revisions: the M9 straps that are the block's VDD and
# VSS terminals must be the same shapes in both databases
#
# Run in OpenROAD's Python:
#   openroad -python -exit scripts/check_supply_pins.py --base BASE.odb --final FINAL.odb
# The sign-off configuration of the final revision freezes ports, pins and the
# outline, but not the supply terminals; this script holds those.
# tests/cases/supply_pin_move.py writes a copy with one strap moved, which
# must fail (make supply-pins-negative).

import argparse
import sys

import odb

LAYER = "M9"
SUPPLIES = ("VDD", "VSS")


def supply_pins(block, name):
    """Return {net: sorted boxes in dbu} of the M9 pins of each supply, and a
    list of problems that stop the comparison."""
    pins = {}
    problems = []
    for supply in SUPPLIES:
        bterm = block.findBTerm(supply)
        if bterm is None:
            problems.append(f"{name}: no terminal {supply}")
            continue
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == LAYER:
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not boxes:
            problems.append(f"{name}: {supply} has no pin on {LAYER}")
        pins[supply] = sorted(boxes)
    return pins, problems


def load(path):
    # A database of its own for each revision: the two must not share one
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"FAIL supply pins: cannot read {path}")
        sys.exit(1)
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    base_block = load(args.base)
    final_block = load(args.final)
    dbu = base_block.getDbUnitsPerMicron()
    base, problems = supply_pins(base_block, "base")
    final, final_problems = supply_pins(final_block, "final")
    problems += final_problems

    ok = not problems
    for problem in problems:
        print(f"FAIL supply pins: {problem}")
    for supply in SUPPLIES:
        a = base.get(supply, [])
        b = final.get(supply, [])
        missing = sorted(set(a) - set(b))
        added = sorted(set(b) - set(a))
        same = bool(a) and not missing and not added and len(a) == len(b)
        ok = ok and same
        print(f"{'PASS' if same else 'FAIL'} supply pins {supply}: {len(a)} {LAYER} pins in the base, "
              f"{len(b)} in the final, {len(missing)} missing and {len(added)} new")
        for box in (missing[:5] if not same else []):
            print(f"  missing {supply} " + " ".join(f"{v / dbu:.3f}" for v in box))
        for box in (added[:5] if not same else []):
            print(f"  new {supply} " + " ".join(f"{v / dbu:.3f}" for v in box))
    print(f"{'PASS' if ok else 'FAIL'} supply pins")
    sys.exit(0 if ok else 1)


main()
