#!/usr/bin/env python3
"""Scan chain map of a stitched netlist, traced from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

# single-input cells a chain link or a clock may pass through, and whether they invert
FOLLOWERS = [
    (re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$"), "A", "Y", 0),
    (re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$"), "A", "Y", 1),
]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def follower(cell):
    for pattern, input_pin, output_pin, inverts in FOLLOWERS:
        if pattern.match(cell):
            return input_pin, output_pin, inverts
    return None


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        body = text[text.index(");", text.index("module")) + 2:]
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("input", "output", "wire", "module", "assign"):
                continue
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in PIN.findall(connections) if net.strip()}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if re.search(r"^\s*assign\b", body, re.M):
            raise ChainError("netlist holds assign statements, which this map does not follow")

    @staticmethod
    def is_output(cell, pin):
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN") or pin.startswith("rd_out")

    def link(self, net):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, parity))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, parity))
                    continue
                through = follower(cell)
                if through and pin == through[0] and through[1] in self.pins[name]:
                    pending.append((self.pins[name][through[1]], parity ^ through[2]))
        return found

    def clock_root(self, name):
        net = self.pins[name].get("CLK")
        parity = 0
        for _ in range(10000):
            if net is None:
                return None, parity
            if self.ports.get(net) == "input":
                return net, parity
            if net not in self.driver:
                return None, parity
            source, _pin = self.driver[net]
            cell = self.cells[source]
            through = follower(cell)
            if through:
                net = self.pins[source].get(through[0])
                parity ^= through[2]
            elif CLOCK_GATE.match(cell):
                net = self.pins[source].get("CLK")
            else:
                return None, parity
        return None, parity


def trace(netlist):
    flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    chain_count = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if chain_count == 0:
        raise ChainError("no scan_in port")
    chains = []
    placed = {}
    for chain in range(chain_count):
        members = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            reached = netlist.link(net)
            if len(reached) != 1:
                where = members[-1][0] if members else net
                names = ", ".join(item[1] for item in reached) or "nothing"
                raise ChainError(f"chain {chain}: after {where} the scan path reaches {names}")
            kind, name, parity = reached[0]
            inversions += parity
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends on {name}")
                members_out = parity
                break
            if name in placed:
                raise ChainError(f"chain {chain}: {name} already on chain {placed[name]}")
            placed[name] = chain
            members.append((name, parity))
            inversions += 1
            net = netlist.pins[name].get("QN")
            if net is None:
                raise ChainError(f"chain {chain}: {name} has no QN net")
        clocks = set()
        for name, _parity in members:
            root, clock_parity = netlist.clock_root(name)
            if root is None or clock_parity:
                raise ChainError(f"chain {chain}: clock of {name} not traced to a port")
            clocks.add(root)
        if len(clocks) != 1:
            raise ChainError(f"chain {chain} runs on {' and '.join(sorted(clocks))}")
        if not members:
            raise ChainError(f"chain {chain} holds no flop")
        chains.append({"chain": chain, "clock": clocks.pop(), "members": members,
                       "out_parity": members_out, "inversions": inversions})
    # the spare groups' scan flops stay off the chains (specification, Spare cells)
    loose = sorted(name for name in flops - set(placed) if not name.startswith("spare_"))
    if loose:
        raise ChainError(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    return chains, len(flops - set(placed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--map", required=True, help="chain, clock, length and inversion parity a line")
    parser.add_argument("--order", required=True, help="flops of every chain from scan_in on")
    args = parser.parse_args()

    try:
        chains, spares = trace(Netlist(args.netlist))
    except (ChainError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    with open(args.map, "w") as out:
        for chain in chains:
            out.write(f"{chain['chain']} {chain['clock']} {len(chain['members'])} {chain['inversions'] % 2}\n")
    with open(args.order, "w") as out:
        out.write("# generated by tests/scan/scan_chains.py from the netlist\n")
        out.write("# chain position flop inverters_before\n")
        for chain in chains:
            for position, (name, parity) in enumerate(chain["members"]):
                out.write(f"{chain['chain']} {position} {name} {parity}\n")
            out.write(f"{chain['chain']} out scan_out[{chain['chain']}] {chain['out_parity']}\n")
    for chain in chains:
        print(f"chain {chain['chain']:2d} {chain['clock']:4s} {len(chain['members']):5d} flops,"
              f" {chain['inversions']} inversions")
    print(f"{sum(len(chain['members']) for chain in chains)} scan flops on {len(chains)} chains,"
          f" {spares} spare scan flops left off them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
