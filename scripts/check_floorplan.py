# Floorplan and scan rules of line_coverage, checked on a placed database
#
# Run in OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py --db PLACED.odb --config flow/config.mk
# A DEF needs its LEF files too (--lef TECH.lef CELLS.lef ...).

import argparse
import re
import sys

from openroad import Design, Tech

from check_vt import vt_rule

ASPECT = 1.5
BIN_CHANNEL_RANGE = (4.0, 8.0)
# Derived in the specification (Floorplan) from where a converging route
# put its violations
DENSITY_LIMIT = 0.75
DENSITY_WINDOW = 10.0
UPRIGHT = ("R0", "MY", "MX", "R180")
LINE_GROUP = ["line_valid"] + [f"line_data[{bit}]" for bit in range(128)] + ["line_ready"]
READ_GROUP = (["cov_req_valid"] + [f"cov_req_bin[{bit}]" for bit in range(4)]
              + ["cov_req_ready", "cov_valid"] + [f"cov_data[{bit}]" for bit in range(128)]
              + ["cov_ready"])
PASS_THROUGH = ("BUF", "HB", "INV")

failures = []


def report(ok, rule, message):
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {message}")
    if not ok:
        failures.append(rule)


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def union_area(boxes, clip):
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3]))
             for b in boxes]
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    edges = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def halo_box(inst, dbu):
    box = box_um(inst.getBBox(), dbu)
    halo = inst.getHalo()
    if halo is None:
        return box
    return (box[0] - halo.xMin() / dbu, box[1] - halo.yMin() / dbu,
            box[2] + halo.xMax() / dbu, box[3] + halo.yMax() / dbu)


def load(args):
    tech = Tech()
    if args.db.endswith(".def"):
        for lef in args.lef:
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(args.db)
    else:
        design = Design(tech)
        design.readDb(args.db)
    return tech, design


def check_outline(block, dbu):
    die = box_um(block.getDieArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report(abs(aspect - ASPECT) < 0.005 and width > height, "aspect",
           f"die {width:.3f} x {height:.3f} um, {aspect:.4f}:1, long side "
           f"{'north' if width > height else 'west'}")
    return die


def check_pins(block, dbu, die):
    edges = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            report(False, "pins", f"{name} is not placed")
            continue
        box = box_um(bterm.getBBox(), dbu)
        sides = [side for side, touches in (("north", abs(box[3] - die[3]) < 1e-3),
                                            ("west", abs(box[0] - die[0]) < 1e-3),
                                            ("south", abs(box[1] - die[1]) < 1e-3),
                                            ("east", abs(box[2] - die[2]) < 1e-3)) if touches]
        edges[name] = (sides[0] if len(sides) == 1 else "+".join(sides) or "inside",
                       (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    wrong = [f"{name} ({edge})" for name, (edge, _, _) in edges.items() if edge not in ("north", "west")]
    report(not wrong, "pin sides", "only north and west" if not wrong else
           f"{len(wrong)} pins elsewhere, such as {', '.join(sorted(wrong)[:5])}")

    north = {name for name, (edge, _, _) in edges.items() if edge == "north"}
    expected = set(LINE_GROUP) | set(READ_GROUP)
    report(north == expected, "north edge",
           "both 128-bit interfaces and nothing else" if north == expected else
           f"missing {sorted(expected - north)[:5]}, extra {sorted(north - expected)[:5]}")

    middle = (die[0] + die[2]) / 2
    for group, side, label in ((LINE_GROUP, "west", "line input"), (READ_GROUP, "east", "coverage read")):
        present = [name for name in group if name in north]
        xs = [edges[name][1] for name in present]
        in_half = all((x < middle) if side == "west" else (x > middle) for x in xs)
        in_order = all(a < b for a, b in zip(xs, xs[1:]))
        problems = []
        if len(present) != len(group):
            problems.append(f"{len(group) - len(present)} of {len(group)} pins not on the north edge")
        if not in_half:
            problems.append(f"not all in the {side} half")
        if not in_order:
            problems.append("out of order")
        report(not problems, f"{label} group",
               f"{len(group)} pins in the {side} half, west to east in bit order"
               if not problems else ", ".join(problems))


def check_macros(block, dbu, die):
    core = box_um(block.getCoreArea(), dbu)
    grid = block.getTech().getManufacturingGrid() / dbu
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for inst in macros:
        box = box_um(inst.getBBox(), dbu)
        if inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{inst.getName()} leaves the core")
        x, y = inst.getLocation()
        if x % round(grid * dbu) or y % round(grid * dbu):
            problems.append(f"{inst.getName()} is off the manufacturing grid")
        if inst.getOrient() not in UPRIGHT:
            problems.append(f"{inst.getName()} is turned ({inst.getOrient()})")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlap(box_um(first.getBBox(), dbu), box_um(second.getBBox(), dbu)) > 1e-6:
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    report(not problems, "macros", f"{len(macros)} macros placed, upright, inside the core"
           if not problems else "; ".join(problems[:6]))

    halos = [inst.getName() for inst in macros
             if inst.getHalo() is None or min(box_um(inst.getHalo(), dbu)) < 0
             or box_um(inst.getHalo(), dbu) == (0, 0, 0, 0)]
    report(not halos, "halos", "every macro has a halo" if not halos else
           f"no halo on {', '.join(halos[:5])}")

    banks = {}
    for inst in macros:
        match = re.search(r"gen_bank\\?\[(\d+)\\?\]", inst.getName())
        if match and inst.getMaster().getName() == "fakeram_256x128":
            banks[int(match.group(1))] = inst
    problems = []
    if sorted(banks) != list(range(16)):
        report(False, "bin array", f"found bins {sorted(banks)}")
        return None
    rows = sorted({banks[bank].getLocation()[1] for bank in banks})
    if len(rows) != 2 or any(sum(1 for inst in banks.values() if inst.getLocation()[1] == row) != 8 for row in rows):
        problems.append("not two rows of eight")
    for pair in range(8):
        a, b = banks[2 * pair], banks[2 * pair + 1]
        if a.getLocation()[1] != b.getLocation()[1]:
            problems.append(f"pair {pair} is split between rows")
            continue
        if {a.getOrient(), b.getOrient()} != {"R0", "MY"}:
            problems.append(f"pair {pair} is {a.getOrient()}/{b.getOrient()}")
            continue
        west, east = sorted((a, b), key=lambda inst: inst.getLocation()[0])
        west_box, east_box = box_um(west.getBBox(), dbu), box_um(east.getBBox(), dbu)
        west_pin = box_um(west.findITerm("clk").getBBox(), dbu)
        east_pin = box_um(east.findITerm("clk").getBBox(), dbu)
        facing = (abs(west_pin[2] - west_box[2]) < 0.1 and abs(east_pin[0] - east_box[0]) < 0.1)
        channel = east_box[0] - west_box[2]
        if not facing:
            problems.append(f"pair {pair} does not face itself")
        if not BIN_CHANNEL_RANGE[0] <= channel <= BIN_CHANNEL_RANGE[1]:
            problems.append(f"pair {pair} channel is {channel:.2f} um")
    array = (min(box_um(inst.getBBox(), dbu)[0] for inst in banks.values()),
             min(box_um(inst.getBBox(), dbu)[1] for inst in banks.values()),
             max(box_um(inst.getBBox(), dbu)[2] for inst in banks.values()),
             max(box_um(inst.getBBox(), dbu)[3] for inst in banks.values()))
    if core[2] - array[2] > 1.0:
        problems.append(f"array ends {core[2] - array[2]:.1f} um short of the east edge")
    others = [inst.getName() for inst in macros if inst not in banks.values()
              and box_um(inst.getBBox(), dbu)[2] > array[0]]
    if others:
        problems.append(f"{', '.join(others)} east of the array's west side")
    report(not problems, "bin array",
           f"{array[2] - array[0]:.1f} x {array[3] - array[1]:.1f} um at the east end, "
           "pairs MY/R0 facing across their channels" if not problems else "; ".join(problems))
    return array


def check_density_and_utilization(block, dbu, array, utilization_limit=None):
    core = box_um(block.getCoreArea(), dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    keepouts = [halo_box(inst, dbu) for inst in macros]
    keepouts += [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages()
                 if not blockage.isSoft() and blockage.getMaxDensity() in (0, 100)]
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if re.match(r"(FILLER|DECAP)", master.getName()):
            continue
        cells.append(box_um(inst.getBBox(), dbu))

    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in cells)
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(keepouts, core)
    text = (f"{100 * cell_area / free:.1f}% ({cell_area:.0f} um2 of standard cells "
            f"and taps over {free:.0f} um2 of core outside macros and halos)")
    if utilization_limit is None:
        print(f"INFO utilization: {text}")
    else:
        report(cell_area / free <= utilization_limit, "utilization",
               f"{text}, limit {100 * utilization_limit:.0f}%")
    ok, message = vt_rule(block)
    report(ok, "vt", message)

    if array is None:
        report(False, "density", "no bin array to measure outside")
        return
    step = DENSITY_WINDOW
    worst = (0.0, None)
    columns = int((core[2] - core[0]) // step) + 1
    rows = int((core[3] - core[1]) // step) + 1
    buckets = {}
    for cell in cells:
        for column in range(int((cell[0] - core[0]) // step), int((cell[2] - core[0]) // step) + 1):
            for row in range(int((cell[1] - core[1]) // step), int((cell[3] - core[1]) // step) + 1):
                buckets.setdefault((column, row), []).append(cell)
    for column in range(columns):
        for row in range(rows):
            window = (core[0] + column * step, core[1] + row * step,
                      min(core[0] + (column + 1) * step, core[2]), min(core[1] + (row + 1) * step, core[3]))
            if window[2] <= window[0] or window[3] <= window[1] or overlap(window, array) > 0:
                continue
            area = (window[2] - window[0]) * (window[3] - window[1])
            open_area = area - union_area(keepouts, window)
            if open_area < 0.25 * step * step:
                continue
            used = sum(overlap(window, cell) for cell in buckets.get((column, row), []))
            if used / open_area > worst[0]:
                worst = (used / open_area, window)
    where = f" at ({worst[1][0]:.0f}, {worst[1][1]:.0f}) um" if worst[1] else ""
    report(worst[0] <= DENSITY_LIMIT, "density",
           f"highest local density outside the bin array {100 * worst[0]:.1f}%{where}, "
           f"in {step:.0f} um windows, limit {100 * DENSITY_LIMIT:.0f}%")


def check_layers(block, settings):
    tech = block.getTech()
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    ok = (low, high) == ("M2", "M7")
    levels = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
    if levels[0] > 0 and levels[1] > 0:
        ok = ok and levels == (tech.findLayer("M2").getRoutingLevel(), tech.findLayer("M7").getRoutingLevel())
    pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                  if bterm.getSigType() not in ("POWER", "GROUND")
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    outside = pin_layers - {f"M{level}" for level in range(2, 8)}
    report(ok and not outside, "routing layers",
           f"signals on {low} to {high}, pins on {', '.join(sorted(pin_layers))}"
           + (f", database levels {levels[0]} to {levels[1]}" if min(levels) > 0 else ""))


def clock_root(iterm):
    while True:
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif master.startswith(PASS_THROUGH) or master.startswith("CKINV"):
            iterm = inst.findITerm("A")
        else:
            return None


def follow(net):
    """Scan input pins and port that a chain net reaches, through buffers and inverters."""
    scan_inputs, gates, ports = [], [], [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            scan_inputs.append(inst)
        elif master.startswith(PASS_THROUGH):
            more = follow(inst.findITerm("Y").getNet())
            scan_inputs += more[0]
            gates += more[1]
            ports += more[2]
        elif master.startswith("AND2"):
            gates.append(inst)
    return scan_inputs, gates, ports


def check_scan(block, settings):
    chains_wanted = int(settings.get("SCAN_CHAINS", "16"))
    exclude = settings.get("SCAN_EXCLUDE", "*u_sync*").split()
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
    patterns = [re.compile(pattern.replace(".", r"\.").replace("*", ".*").replace("[", r"\[")
                           .replace("]", r"\]") + "$") for pattern in exclude]
    synchronisers = [inst.getName() for inst in block.getInsts()
                     if any(pattern.match(inst.getName()) for pattern in patterns)
                     and inst.getMaster().getName().startswith(("DFF", "SDF"))]
    scanned_sync = [name for name in synchronisers if block.findInst(name).getMaster().getName().startswith("SDF")]
    report(not scanned_sync, "synchronisers",
           f"{len(synchronisers)} synchroniser flops, none scanned" if not scanned_sync
           else f"scanned: {', '.join(scanned_sync[:5])}")
    if not stitched:
        print(f"INFO scan: {len(scan_flops)} scan flops, chains not stitched yet")
        return

    seen = set()
    chains = []
    problems = []
    for chain in range(chains_wanted):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length, clocks = 0, set()
        while net is not None:
            scan_inputs, gates, ports = follow(net)
            if len(scan_inputs) > 1:
                problems.append(f"chain {chain} forks")
                break
            if scan_inputs:
                flop = scan_inputs[0]
                if flop.getName() in seen:
                    problems.append(f"chain {chain} meets {flop.getName()} again")
                    break
                seen.add(flop.getName())
                clocks.add(clock_root(flop.findITerm("CLK")))
                length += 1
                net = flop.findITerm("QN").getNet()
                continue
            gated = [gate for gate in gates if "test_mode" in
                     (clock_root(gate.findITerm("A")), clock_root(gate.findITerm("B")))]
            # The last flop may also drive a functional port; the chain itself must leave
            # through the test_mode gate to its own scan output and nowhere else.
            ends = [port for gate in gated if gate.findITerm("Y").getNet()
                    for port in follow(gate.findITerm("Y").getNet())[2]]
            ends += [name for name in ports if name.startswith("scan_out")]
            if ends != [f"scan_out[{chain}]"] or not gated:
                problems.append(f"chain {chain} ends at {ends or 'nothing'}, "
                                f"{'through' if gated else 'without'} a test_mode gate")
            break
        if len(clocks) > 1 or None in clocks:
            problems.append(f"chain {chain} mixes clocks {sorted(str(clock) for clock in clocks)}")
        chains.append((length, sorted(str(clock) for clock in clocks)))
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    summary = ", ".join(f"{length} ({'/'.join(clocks)})" for length, clocks in chains)
    report(not problems and len(chains) == chains_wanted, "scan chains",
           f"{len(chains)} chains: {summary}" if not problems else "; ".join(problems[:6]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    # The revision's utilization target in percent, judged on its final
    # database (48 for the base revision, 52 for the final revision); left
    # out, utilization is only printed, as during placement
    parser.add_argument("--utilization", type=float, default=None)
    args = parser.parse_args(sys.argv[1:])

    settings = flow_settings(args.config)
    tech, design = load(args)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = check_outline(block, dbu)
    check_pins(block, dbu, die)
    array = check_macros(block, dbu, die)
    check_density_and_utilization(block, dbu, array,
                                  None if args.utilization is None else args.utilization / 100)
    check_layers(block, settings)
    check_scan(block, settings)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(failures)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL check: {type(error).__name__}: {error}")
    print("FLOORPLAN CHECK FAILED: check")
    sys.exit(2)
