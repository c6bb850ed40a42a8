# CI verdict on the placed design from the reports of flow/place_checks.tcl
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
modes = sys.argv[2:] or ["func", "shift"]
failures = []


def section(text, name):
    match = re.search(rf"CHECK {name} begin\n(.*?)CHECK {name} end", text, re.S)
    if match is None:
        failures.append(f"{name}: report missing")
        return ""
    return match.group(1)


for mode in modes:
    log = folder / f"{mode}.log"
    if not log.exists():
        failures.append(f"{mode}: {log} missing")
        continue
    text = log.read_text()
    if "CHECK done" not in text:
        failures.append(f"{mode}: the report session did not finish")

    # A get_* that matches nothing leaves its exception without an object list.
    for line in section(text, "sdc").splitlines():
        if re.search(r"not found|\[ERROR|matches nothing", line):
            failures.append(f"{mode} constraints: {line.strip()}")

    setup = section(text, "setup")
    for line in setup.splitlines():
        if re.search(r"unconstrained endpoint|unclocked|no clock|missing set_(in|out)put_delay|\[ERROR", line, re.I):
            failures.append(f"{mode} endpoints: {line.strip()}")

    if mode == "func":
        placement = section(text, "placement")
        for line in placement.splitlines():
            if re.search(r"ERROR|violation|overlap|not placed|Invalid", line, re.I):
                failures.append(f"placement: {line.strip()}")
        supply = section(text, "supply")
        for line in supply.splitlines():
            if re.search(r"UNCONNECTED|GRID|PSM-00(38|39|69)|Unconnected", line):
                failures.append(f"supply: {line.strip()}")

categories = {}
for failure in failures:
    categories.setdefault(failure.split(":")[0], []).append(failure)
for category, items in categories.items():
    for item in items[:5]:
        print(f"FAIL {item}")
    if len(items) > 5:
        print(f"FAIL {category}: {len(items) - 5} more")
if failures:
    print("PLACE CHECKS FAILED")
    sys.exit(1)
print("PLACE CHECKS PASSED: constraints match, every endpoint constrained, placement legal, supplies connected")
