# Vt mix of the standard cells in a database
#
#   openroad -python -exit scripts/check_vt.py --db DESIGN.odb
#
# Taps, fillers and decaps carry no logic and are not counted.

import argparse
import re
import sys

SLVT_LIMIT = 25.0
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def vt_counts(block):
    counts = {"SL": 0, "L": 0, "R": 0, "other": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or PHYSICAL_ONLY.match(name):
            continue
        match = FLAVOUR.search(name)
        counts[match.group(1) if match else "other"] += 1
    return counts


def vt_rule(block, limit=SLVT_LIMIT):
    """Verdict and message of the SLVT share rule."""
    counts = vt_counts(block)
    total = sum(counts.values())
    if total == 0:
        return False, "no standard cells"
    share = 100 * counts["SL"] / total
    message = (f"{share:.1f}% SLVT, {100 * counts['L'] / total:.1f}% LVT, "
               f"{100 * counts['R'] / total:.1f}% RVT of {total} cells, limit {limit:.0f}% SLVT")
    if counts["other"]:
        return False, f"{message}; {counts['other']} cells of no known Vt"
    return share <= limit, message


def main():
    from openroad import Design, Tech

    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    args = parser.parse_args(sys.argv[1:])

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    ok, message = vt_rule(design.getBlock())
    print(f"{'PASS' if ok else 'FAIL'} vt: {message}")
    print("VT CHECK PASSED" if ok else "VT CHECK FAILED")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL vt: {type(error).__name__}: {error}")
        print("VT CHECK FAILED")
        sys.exit(2)
