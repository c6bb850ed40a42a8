# Clock insertion, skew and port register arrival from the reports of flow/clock_skew.tcl
#
#   python3 flow/clock_skew.py FOLDER [CORNER ...]
#
# A port register may sit at most 5% of its clock's period from the mean
# arrival at that clock's flops, at every corner. The skew of clk at its
# flops is bounded at the slow corner (Line coverage unit specification,
# Clock tree).

import re
import statistics
import sys
from pathlib import Path

PORT_REGISTER_SHARE = 0.05
CLOCKS = ("clk", "reg_clk")
SKEW_BOUNDS = {("slow", "clk"): 60.0}

folder = Path(sys.argv[1])
corners = sys.argv[2:] or ["slow", "typical", "fast"]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


for corner in corners:
    log = folder / f"{corner}.log"
    if not log.exists():
        fail(f"{corner}: {log} missing")
        continue
    text = log.read_text()
    if "CLOCKS done" not in text:
        fail(f"{corner}: the report session did not finish")
        continue

    periods = {name: float(value) for name, value in re.findall(r"^CLOCK (\S+) period (\S+)$", text, re.M)}
    parasitics = re.search(r"^CLOCKS parasitics (.+)$", text, re.M)
    if not parasitics:
        fail(f"{corner}: the report does not say which parasitics it used")
        continue
    print(f"{corner} corner, parasitics {parasitics.group(1)}")

    arrivals = {}
    for clock, kind, value, inst in re.findall(r"^ARRIVAL (\S+) (flop|macro) (\S+) (.+)$", text, re.M):
        arrivals[inst] = (clock, kind, float(value))
    for clock, pin in re.findall(r"^NOARRIVAL (\S+) (.+)$", text, re.M):
        fail(f"{corner}: no {clock} arrival at {pin}")

    ports = {}
    for direction, port, inst in re.findall(r"^PORTREG (in|out) (\S+) (.+)$", text, re.M):
        ports.setdefault(inst, set()).add(port)

    means = {}
    for clock in CLOCKS:
        if clock not in periods:
            fail(f"{corner}: no period for {clock}")
            continue
        flops = [value for name, (owner, kind, value) in arrivals.items() if owner == clock and kind == "flop"]
        macros = [value for name, (owner, kind, value) in arrivals.items() if owner == clock and kind == "macro"]
        if not flops:
            fail(f"{corner}: no flops on {clock}")
            continue
        means[clock] = statistics.fmean(flops)
        print(f"  {clock:7s} insertion {min(flops):7.1f} / {means[clock]:7.1f} / {max(flops):7.1f} ps "
              f"(min / mean / max over {len(flops)} flops), skew {max(flops) - min(flops):6.1f} ps")
        bound = SKEW_BOUNDS.get((corner, clock))
        if bound is not None and max(flops) - min(flops) > bound:
            fail(f"{corner}: {clock} skew {max(flops) - min(flops):.1f} ps at its flops, bound {bound:.1f} ps")
        if macros:
            print(f"  {clock:7s} macros    {min(macros):7.1f} / {statistics.fmean(macros):7.1f} / "
                  f"{max(macros):7.1f} ps over {len(macros)} macro clock pins")

    for clock in means:
        bound = PORT_REGISTER_SHARE * periods[clock]
        offsets = sorted((arrivals[inst][2] - means[clock], inst) for inst in ports
                         if inst in arrivals and arrivals[inst][0] == clock)
        if not offsets:
            fail(f"{corner}: no port register found on {clock}")
            continue
        print(f"  {clock:7s} port registers {len(offsets)}, from {offsets[0][0]:+.1f} to {offsets[-1][0]:+.1f} ps "
              f"of the mean arrival, bound {bound:.1f} ps")
        outside = [(offset, inst) for offset, inst in offsets if abs(offset) > bound]
        for offset, inst in sorted(outside, key=lambda item: -abs(item[0]))[:10]:
            fail(f"{corner}: port register {inst} ({clock}, {', '.join(sorted(ports[inst])[:3])}) "
                 f"is {offset:+.1f} ps from the mean arrival, bound {bound:.1f} ps")
        if len(outside) > 10:
            fail(f"{corner}: {len(outside) - 10} more port registers on {clock} outside the bound")

    unclocked = sorted(inst for inst in ports if inst not in arrivals)
    for inst in unclocked[:10]:
        fail(f"{corner}: port path at {inst} ({', '.join(sorted(ports[inst])[:3])}), which is no register of a clock")

if failures:
    print(f"CLOCK SKEW FAILED: {len(failures)} findings")
    sys.exit(1)
print("CLOCK SKEW PASSED: skew within its bound, and every port register within 5% of its "
      "clock's period of the mean arrival")
