# Hand-off views read back against the routed database
#
#   python3 scripts/check_views.py VIEWS CHECKS
#
# CHECKS holds the logs of scripts/views_pins.py (pins.log) and of the
# timer sessions of scripts/check_views.tcl (MODE.log, model_CORNER.log).
# A view or a log that is missing, empty or cut short fails.

import argparse
import re
import sys
from pathlib import Path

DESIGN = "line_coverage"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = ("clk", "reg_clk")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
TOOL_COMPLAINT = re.compile(r"\[(WARNING|ERROR) |^Error|not found|Segmentation|Signal \d+ received", re.I)

failures = []


def report(ok, check, message):
    print(f"{'PASS' if ok else 'FAIL'} {check}: {message}")
    if not ok:
        failures.append(check)


def read_log(path, check):
    """The text of a session log that ran to its end, or None."""
    if not path.is_file() or path.stat().st_size == 0:
        report(False, check, f"{path} missing or empty")
        return None
    text = path.read_text(errors="replace")
    if "VIEWS done" not in text and "PINS done" not in text:
        report(False, check, f"{path.name} did not run to its end")
        for line in text.splitlines()[-5:]:
            print(f"    {line}")
        return None
    return text


def complaints(text, after):
    """Warnings and errors that the tool printed after a marker line."""
    start = text.find(after)
    if start < 0:
        return [f"no line '{after}'"]
    return [line for line in text[start:].splitlines() if TOOL_COMPLAINT.search(line)]


# Database pins

def database_pins(checks):
    text = read_log(checks / "pins.log", "database")
    if text is None:
        return None
    units = re.search(r"^UNITS (\d+)$", text, re.M)
    die = re.search(r"^DIE (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", text, re.M)
    if not units or not die:
        report(False, "database", "no units or die area in pins.log")
        return None
    pins = {}
    for name, use, direction, layer, *box in re.findall(
            r"^PIN (\S+) (\S+) (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", text, re.M):
        pin = pins.setdefault(name, {"use": use, "direction": direction, "shapes": []})
        pin["shapes"].append((layer, *map(int, box)))
    if not pins:
        report(False, "database", "no pins in pins.log")
        return None
    return {"units": int(units.group(1)), "die": tuple(map(int, die.groups())), "pins": pins}


# Abstract

class LefError(Exception):
    pass


def parse_lef(path, units):
    """Macro name, size and pins of an abstract; any statement it can't place is an error."""
    text = re.sub(r"#.*", "", path.read_text(errors="replace"))
    tokens = text.replace(";", " ; ").split()
    position = 0

    def take(count=1):
        nonlocal position
        if position + count > len(tokens):
            raise LefError("file ends inside a statement")
        words = tokens[position:position + count]
        position += count
        return words if count > 1 else words[0]

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    def scaled(value):
        try:
            return round(float(value) * units)
        except ValueError:
            raise LefError(f"'{value}' is not a number")

    macro = None
    while position < len(tokens) and macro is None:
        if take() == "MACRO":
            macro = {"name": take(), "size": None, "pins": {}}
    if macro is None:
        raise LefError("no MACRO")

    while True:
        word = take()
        if word == "END":
            if take() != macro["name"]:
                raise LefError("macro ends under another name")
            break
        if word == "SIZE":
            width, by, height, end = take(4)
            if by != "BY" or end != ";":
                raise LefError("SIZE statement")
            macro["size"] = (scaled(width), scaled(height))
        elif word == "PIN":
            name = take()
            pin = {"use": "SIGNAL", "direction": None, "shapes": []}
            while (word := take()) != "END":
                if word == "DIRECTION":
                    pin["direction"] = statement()[0]
                elif word == "USE":
                    pin["use"] = statement()[0]
                elif word == "PORT":
                    layer = None
                    while (word := take()) != "END":
                        if word == "LAYER":
                            layer = statement()[0]
                        elif word == "RECT":
                            values = statement()
                            if values and values[0] == "MASK":
                                values = values[2:]
                            if len(values) != 4 or layer is None:
                                raise LefError(f"RECT of pin {name}")
                            pin["shapes"].append((layer, *map(scaled, values)))
                        elif word in ("POLYGON", "VIA"):
                            raise LefError(f"{word} in pin {name} is not compared")
                        else:
                            statement()
                else:
                    statement()
            if take() != name:
                raise LefError(f"pin {name} ends under another name")
            macro["pins"][name] = pin
        elif word == "OBS":
            while take() != "END":
                pass
        else:
            if word not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                raise LefError(f"unknown statement {word}")
            statement()
    return macro


def check_lef(views, database):
    path = views / f"{DESIGN}.lef"
    if not path.is_file() or path.stat().st_size == 0:
        report(False, "lef", f"{path} missing or empty")
        return
    try:
        macro = parse_lef(path, database["units"])
    except LefError as error:
        report(False, "lef", f"{path.name} does not parse: {error}")
        return

    x0, y0, x1, y1 = database["die"]
    if macro["name"] != DESIGN or macro["size"] != (x1 - x0, y1 - y0):
        report(False, "lef", f"macro {macro['name']} of size {macro['size']}, die {x1 - x0} x {y1 - y0}")
        return

    expected = database["pins"]
    found = macro["pins"]
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    moved = []
    for name in sorted(set(expected) & set(found)):
        want = expected[name]
        have = found[name]
        shapes = sorted((layer, a - x0, b - y0, c - x0, d - y0) for layer, a, b, c, d in want["shapes"])
        use_ok = have["use"] == want["use"] if want["use"] in SUPPLIES.values() else have["use"] in ("SIGNAL", "CLOCK")
        if sorted(have["shapes"]) != shapes or have["direction"] != want["direction"] or not use_ok:
            moved.append(name)
    for label, names in (("missing", missing), ("not in the database", extra), ("differ", moved)):
        if names:
            report(False, "lef", f"{len(names)} pins {label}: {' '.join(names[:5])}")

    for name, use in SUPPLIES.items():
        pin = found.get(name)
        layers = {shape[0] for shape in pin["shapes"]} if pin else set()
        if not pin or pin["use"] != use or layers != {SUPPLY_LAYER}:
            report(False, "lef", f"supply {name} is not a {use} pin on {SUPPLY_LAYER} alone (layers {sorted(layers)})")

    if not (missing or extra or moved) and all(name in found for name in SUPPLIES):
        signal = [name for name in found if name not in SUPPLIES]
        layers = sorted({shape[0] for name in signal for shape in found[name]["shapes"]})
        straps = " and ".join(f"{name} {len(found[name]['shapes'])}" for name in SUPPLIES)
        report(True, "lef", f"{len(found)} pins match the database in name, direction, layer and position "
                            f"({len(signal)} signal pins on {'/'.join(layers)}; M9 straps {straps})")


# Netlist ports

def check_netlist(views, database):
    path = views / f"{DESIGN}.v"
    if not path.is_file() or path.stat().st_size == 0:
        report(False, "netlist", f"{path} missing or empty")
        return
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\S+)\s*;",
                                             path.read_text(errors="replace"), re.M):
        for bit in range(int(width) + 1) if width else [None]:
            ports[name if bit is None else f"{name}[{bit}]"] = direction.upper()
    expected = {name: pin["direction"] for name, pin in database["pins"].items() if name not in SUPPLIES}
    differ = sorted(name for name in set(ports) | set(expected) if ports.get(name) != expected.get(name))
    if differ:
        report(False, "netlist", f"{len(differ)} ports differ from the database: {' '.join(differ[:5])}")
    else:
        report(True, "netlist", f"{len(ports)} ports match the database in name and direction, no supply port")


# Layout

def check_gds(views, database):
    path = views / f"{DESIGN}.gds"
    if not path.is_file() or path.stat().st_size == 0:
        report(False, "gds", f"{path} missing or empty")
        return
    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(str(path))
    except Exception as error:
        report(False, "gds", f"{path.name} does not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        report(False, "gds", f"top cells {tops}")
        return
    box = layout.top_cell().dbbox()
    x0, y0, x1, y1 = (value / database["units"] for value in database["die"])
    outside = max(x0 - box.left, y0 - box.bottom, box.right - x1, box.top - y1)
    report(outside <= 0.001, "gds", f"top cell {DESIGN}, {box.width():.3f} x {box.height():.3f} um "
                                    f"within the die {x1 - x0:.3f} x {y1 - y0:.3f} um")


# Netlist, parasitics and constraints

def check_mode(checks, mode):
    check = f"sdc {mode}"
    text = read_log(checks / f"{mode}.log", check)
    if text is None:
        return
    problems = complaints(text, "VIEWS libraries read")
    linked = re.search(r"^VIEWS netlist linked: (\d+) cells", text, re.M)
    if not linked or int(linked.group(1)) == 0:
        problems.append("netlist not linked")
    for corner in CORNERS:
        annotation = re.search(rf"^VIEWS parasitics {corner}: (\d+) drivers unannotated, (\d+) of them with loads$",
                               text, re.M)
        if not annotation or int(annotation.group(2)):
            problems.append(f"{corner}: loaded nets without parasitics")
    clocks = re.search(r"^VIEWS clocks (.*)$", text, re.M)
    if not clocks or sorted(clocks.group(1).split()) != sorted(CLOCKS):
        problems.append(f"clocks {clocks.group(1) if clocks else 'not reported'}")
    for problem in problems[:10]:
        print(f"    {problem}")
    if problems:
        report(False, check, f"{len(problems)} problems")
    else:
        report(True, check, f"netlist of {linked.group(1)} cells linked, SPEF of {' '.join(CORNERS)} on every "
                            f"loaded net, constraints read with no warning")


# Timing models

def insertion(library, clock):
    """Min and max clock tree path (rising) of a clock pin of the model, in ps."""
    pin = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % re.escape(clock), library, re.S)
    if not pin:
        return None
    values = {}
    for kind, rise in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*"
                                 r'values\("([-0-9.e]+)"\)', pin.group(1)):
        values[kind] = float(rise)
    return (values["min"], values["max"]) if len(values) == 2 else None


def check_model(views, checks, corner):
    check = f"model {corner}"
    path = views / f"{DESIGN}_{corner}.lib"
    if not path.is_file() or path.stat().st_size == 0:
        report(False, check, f"{path} missing or empty")
        return
    text = read_log(checks / f"model_{corner}.log", check)
    if text is None:
        return
    problems = complaints(text, "VIEWS start")
    pins = dict(re.findall(r"^VIEWS model pin (\S+) (\S+)$", text, re.M))
    ports = dict(re.findall(r"^VIEWS netlist port (\S+) (\S+)$", text, re.M))
    # write_timing_model takes the database's supply terminals for plain
    # input pins.
    supplies = [name for name in SUPPLIES if pins.pop(name, None) == "input"]
    if not ports:
        problems.append("no netlist ports")
    for name in sorted(set(ports) | set(pins)):
        if pins.get(name) != ports.get(name):
            problems.append(f"pin {name}: model {pins.get(name)}, netlist {ports.get(name)}")
    if "library setup time" not in text or "u_block/cov_data[0]" not in text:
        problems.append("no timed path through the model")

    library = path.read_text(errors="replace")
    figures = []
    for clock in CLOCKS:
        values = insertion(library, clock)
        if values is None:
            problems.append(f"no clock tree path on {clock}")
        else:
            figures.append(f"{clock} insertion {values[0]:.1f} to {values[1]:.1f} ps")
    for problem in problems[:10]:
        print(f"    {problem}")
    if problems:
        report(False, check, f"{len(problems)} problems")
    else:
        extra = f", and {' and '.join(supplies)} as inputs" if supplies else ""
        report(True, check, f"{len(ports)} pins match the netlist{extra}; " + ", ".join(figures))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("checks", type=Path)
    args = parser.parse_args()

    for name in ([f"{DESIGN}_{corner}.spef" for corner in CORNERS]
                 + [f"{DESIGN}_{mode}.sdc" for mode in MODES]):
        path = args.views / name
        if not path.is_file() or path.stat().st_size == 0:
            report(False, "views", f"{path} missing or empty")

    database = database_pins(args.checks)
    if database:
        check_lef(args.views, database)
        check_netlist(args.views, database)
        check_gds(args.views, database)
    for mode in MODES:
        check_mode(args.checks, mode)
    for corner in CORNERS:
        check_model(args.views, args.checks, corner)

    print("VIEWS CHECK PASSED" if not failures else f"VIEWS CHECK FAILED ({', '.join(dict.fromkeys(failures))})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
