# Scan chains of a netlist, traced from scan_in to scan_out
#
#   python3 scripts/scan_chains.py NETLIST.v --chains 16 --include OUT.vh
#
# The include file gives the testbench each chain's traced length, inversion
# parity and clock. A structural fault exits 1 after the file is written, so
# that the simulation still runs and shows what the fault does.

import argparse
import re
import sys

PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV|CLKBUF)")
INVERTING = re.compile(r"(INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PORTS = ("clk", "reg_clk")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.loads = {}
        self.driver = {}
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in ("input", "output", "wire", "inout"):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.join(net_name(match.group(1)), net_name(match.group(2)))
                continue
            match = INSTANCE.match(statement)
            if match is None:
                raise ValueError(f"unparsed statement: {statement[:80]}")
            name = net_name(match.group(2))
            self.cells[name] = match.group(1)
            self.pins[name] = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.test_mode = self.buffered("test_mode")

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def reach(self, net, inverted=0, seen=None):
        """Scan inputs and test_mode gates that a net reaches through buffers and inverters."""
        seen = set() if seen is None else seen
        scan_inputs, gates = [], []
        for inst, pin in self.loads.get(net, []):
            cell = self.cells[inst]
            if pin == "SI":
                scan_inputs.append((inst, inverted))
            elif PASS_THROUGH.match(cell) and pin == "A" and inst not in seen:
                seen.add(inst)
                more = self.reach(self.pins[inst].get("Y"), inverted ^ bool(INVERTING.match(cell)), seen)
                scan_inputs += more[0]
                gates += more[1]
            elif cell.startswith("AND2") and self.test_mode & set(self.pins[inst].values()):
                gates.append((inst, inverted))
        return scan_inputs, gates

    def through_buffers(self, net, port, inverted=0, depth=0):
        """The inversion from a net to a port through buffers and inverters, or None."""
        if net == port:
            return inverted
        if depth > 16:
            return None
        for inst, pin in self.loads.get(net, []):
            cell = self.cells[inst]
            if PASS_THROUGH.match(cell) and pin == "A":
                found = self.through_buffers(self.pins[inst].get("Y"), port,
                                             inverted ^ bool(INVERTING.match(cell)), depth + 1)
                if found is not None:
                    return found
        return None

    def buffered(self, net):
        """A net and its copies behind buffers."""
        nets, pending = set(), [self.find(net)]
        while pending:
            net = pending.pop()
            nets.add(net)
            for inst, pin in self.loads.get(net, []):
                if pin == "A" and re.match(r"(BUF|HB)", self.cells[inst]) and "Y" in self.pins[inst]:
                    pending.append(self.pins[inst]["Y"])
        return nets

    def clock_root(self, net):
        ports = {self.find(port): port for port in CLOCK_PORTS}
        for _ in range(200):
            if net in ports:
                return ports[net]
            if net not in self.driver:
                return None
            inst, _pin = self.driver[net]
            cell = self.cells[inst]
            if cell.startswith("ICG"):
                net = self.pins[inst].get("CLK")
            elif PASS_THROUGH.match(cell):
                net = self.pins[inst].get("A")
            else:
                return None
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    scan_flops = sorted(inst for inst, cell in netlist.cells.items() if cell.startswith("SDF"))
    faults = []
    seen = {}
    chains = []

    for chain in range(args.chains):
        net = netlist.find(f"scan_in[{chain}]")
        out_port = netlist.find(f"scan_out[{chain}]")
        length, parity, clocks, end = 0, 0, set(), None
        while True:
            scan_inputs, gates = netlist.reach(net)
            if len(scan_inputs) > 1:
                faults.append(f"chain {chain} forks after {length} flops into "
                              f"{', '.join(inst for inst, _ in scan_inputs[:3])}")
                break
            if scan_inputs:
                flop, inverted = scan_inputs[0]
                if flop in seen:
                    faults.append(f"chain {chain} meets {flop} of chain {seen[flop]} again after {length} flops")
                    break
                seen[flop] = chain
                clocks.add(netlist.clock_root(netlist.pins[flop].get("CLK")))
                parity ^= inverted ^ 1
                length += 1
                net = netlist.pins[flop].get("QN")
                if net is None:
                    faults.append(f"chain {chain} stops at {flop}, whose QN is open")
                    break
                continue
            # A gate drives its scan output directly or through the output buffer.
            ends = []
            for inst, inverted in gates:
                through = netlist.through_buffers(netlist.pins[inst].get("Y"), out_port)
                if through is not None:
                    ends.append((inst, inverted ^ through))
            if not gates:
                faults.append(f"chain {chain} breaks after {length} flops, with no scan input or scan_out gate")
                break
            if len(ends) != 1:
                reached = ", ".join(sorted(str(netlist.pins[inst].get("Y")) for inst, _ in gates))
                faults.append(f"chain {chain} reaches {reached} after {length} flops, not scan_out[{chain}]")
                break
            parity ^= ends[0][1]
            end = ends[0][0]
            break
        if length == 0:
            faults.append(f"chain {chain} has no flops")
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {chain} is clocked from {sorted(str(clock) for clock in clocks)}")
        clock = sorted(str(clock) for clock in clocks)[0] if clocks else "None"
        chains.append((length, parity, clock))
        print(f"trace: chain {chain:2d} {length:5d} flops on {clock:7s} "
              f"{'inverting' if parity else 'non-inverting'}, "
              f"{'ends at ' + end if end else 'open end'}")

    orphans = [flop for flop in scan_flops if flop not in seen]
    if orphans:
        faults.append(f"{len(orphans)} of {len(scan_flops)} scan flops are in no chain, such as {orphans[0]}")
    print(f"trace: {sum(length for length, _, _ in chains)} of {len(scan_flops)} scan flops in {args.chains} chains")

    # Chain table for the testbench, chain 0 in the low bits
    with open(args.include, "w") as include:
        include.write("// Written by scripts/scan_chains.py from the netlist under test\n")
        include.write(f"localparam integer CHAINS = {args.chains};\n")
        include.write(f"localparam integer LONGEST_CHAIN = {max(length for length, _, _ in chains)};\n")
        lengths = ", ".join(f"32'd{length}" for length, _, _ in reversed(chains))
        include.write(f"localparam [32*CHAINS-1:0] CHAIN_LENGTH = {{{lengths}}};\n")
        parities = "".join(str(parity) for _, parity, _ in reversed(chains))
        include.write(f"localparam [CHAINS-1:0] CHAIN_INVERTS = {args.chains}'b{parities};\n")
        on_reg_clk = "".join("1" if clock == "reg_clk" else "0" for _, _, clock in reversed(chains))
        include.write(f"localparam [CHAINS-1:0] CHAIN_ON_REG_CLK = {args.chains}'b{on_reg_clk};\n")

    for fault in faults:
        print(f"trace: FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
