# Copy of a netlist with one scan fault planted, for the negative scan shift run
#
#   python3 tests/cases/scan_break.py NETLIST.v OUT.v --cut 3:400
#   python3 tests/cases/scan_break.py NETLIST.v OUT.v --swap 0:100,15:40
#
# --cut opens the scan input of a chain's flop at a position (0 is the first
# after scan_in). --swap exchanges the scan inputs of two flops.

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import Netlist  # noqa: E402


def chain_flops(netlist, chain):
    flops = []
    net = netlist.find(f"scan_in[{chain}]")
    while True:
        scan_inputs, _ = netlist.reach(net)
        if len(scan_inputs) != 1:
            return flops
        flops.append(scan_inputs[0][0])
        net = netlist.pins[flops[-1]]["QN"]


def place(text):
    chain, position = (int(part) for part in text.split(":"))
    return chain, position


def statement_span(text, inst):
    for name in (re.escape("\\" + inst) + r"\s", re.escape(inst) + r"\s"):
        match = re.search(r"^ \S+ " + name + r"\s*\(", text, re.M)
        if match:
            return match.start(), text.index(";", match.start())
    raise ValueError(f"no instance {inst}")


SCAN_INPUT = re.compile(r"\.SI\((\\\S+\s|[^()\s]*)\)")


def scan_input(text, inst):
    start, end = statement_span(text, inst)
    return SCAN_INPUT.search(text, start, end).group(1)


def set_scan_input(text, inst, token):
    """Sets the SI connection of one instance as written; an empty one leaves it open."""
    start, end = statement_span(text, inst)
    statement, count = SCAN_INPUT.subn(lambda _: f".SI({token})", text[start:end])
    if count != 1:
        raise ValueError(f"{inst} has no single SI connection")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut", type=place)
    group.add_argument("--swap", type=lambda text: [place(part) for part in text.split(",")])
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    text = open(args.netlist).read()
    places = [args.cut] if args.cut else args.swap
    flops = []
    for chain, position in places:
        chain_list = chain_flops(netlist, chain)
        if position >= len(chain_list):
            sys.exit(f"chain {chain} has {len(chain_list)} flops, no position {position}")
        flops.append(chain_list[position])

    if args.cut:
        text = set_scan_input(text, flops[0], "")
        print(f"cut: scan input of {flops[0]} (chain {args.cut[0]}, position {args.cut[1]}) left open")
    else:
        first, second = flops
        first_net, second_net = scan_input(text, first), scan_input(text, second)
        text = set_scan_input(text, first, second_net)
        text = set_scan_input(text, second, first_net)
        print(f"swap: scan inputs of {first} and {second} exchanged")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
