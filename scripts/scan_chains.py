#!/usr/bin/env python3
"""Trace the scan chains of a flat gate netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1", "assign"}

# Cells the chain may pass, by master name without the Vt suffix
FLOP = re.compile(r"^SDF([HL])x\d+$")
LATCH = re.compile(r"^D([HL])Lx\d+$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)$")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+(p\d+)?)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    instances = []
    assigns = []
    position = 0

    def statement_end(start):
        depth = 0
        index = start
        while index < len(tokens):
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
            elif tokens[index] == ";" and depth == 0:
                return index
            index += 1
        raise NetlistError("statement at token %d has no end" % start)

    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            position += 1
            continue
        end = statement_end(position)
        if token == "assign":
            body = tokens[position + 1:end]
            if len(body) != 3 or body[1] != "=":
                raise NetlistError("unparsed assign: %s" % " ".join(body))
            assigns.append((net_name(body[0]), net_name(body[2])))
        elif token not in KEYWORDS:
            master = token
            name = net_name(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise NetlistError("unparsed statement at %s %s" % (master, name))
            pins = {}
            index = position + 3
            while index < end - 1:
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise NetlistError("unparsed pin list of %s" % name)
                pin = tokens[index + 1]
                depth = 0
                close = index + 2
                while True:
                    if tokens[close] == "(":
                        depth += 1
                    elif tokens[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                inner = tokens[index + 3:close]
                if len(inner) == 1 and not inner[0][0].isdigit():
                    pins[pin] = net_name(inner[0])
                index = close + 1
            cell = VT_SUFFIX.sub("", master)
            instances.append((master, cell, name, pins))
        position = end + 1

    return instances, assigns


class Netlist:
    def __init__(self, instances, assigns):
        self.instances = instances
        self.loads = defaultdict(list)
        self.outputs = {}
        for master, cell, name, pins in instances:
            for pin, net in pins.items():
                if pin in ("QN", "Q", "Y"):
                    self.outputs[(name, pin)] = net
                else:
                    self.loads[net].append((name, cell, pin))

        # An assign is a wire between two nets, followed like a buffer
        for target, source in assigns:
            self.loads[source].append((target, "assign", None))


def successors(netlist, start, ports):
    """Chain elements reached from a net through buffers and inverters."""
    found = []
    seen = set()
    pending = [(start, 0, 0, 0)]
    while pending:
        net, inversions, buffers, inverters = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.append(("port", net, None, inversions, buffers, inverters))
        for name, cell, pin in netlist.loads.get(net, []):
            if cell == "assign":
                pending.append((name, inversions, buffers, inverters))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((netlist.outputs.get((name, "Y")), inversions, buffers + 1, inverters))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((netlist.outputs.get((name, "Y")), inversions + 1, buffers, inverters + 1))
            elif FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, cell, inversions, buffers, inverters))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", name, cell, inversions, buffers, inverters))
    return found


def capture(cell, arrival):
    """Half-period index at which an element passes data that arrived at arrival."""
    flop = FLOP.match(cell)
    if flop:
        edge_parity = 0 if flop.group(1) == "H" else 1
        edge = int(arrival) + 1
        while edge % 2 != edge_parity:
            edge += 1
        return edge
    latch = LATCH.match(cell)
    open_parity = 1 if latch.group(1) == "L" else 0
    if int(arrival) % 2 == open_parity:
        return arrival
    return int(arrival) + 1


def trace(netlist, count):
    ports = {"scan_out[%d]" % index for index in range(count)}
    chains = []
    in_chain = {}
    for index in range(count):
        net = "scan_in[%d]" % index
        source = net
        elements = []
        parity = 0
        buffers = 0
        inverters = 0
        # Times are in half periods of scan_clk, rising edges even. scan_in is
        # driven a quarter period before the rising edge that takes it.
        arrival = 1.5
        while True:
            found = successors(netlist, net, ports)
            if not found:
                raise NetlistError("chain %d is broken after %s (net %s): nothing takes its data" % (index, source, net))
            if len(found) > 1:
                names = ", ".join(item[1] for item in found)
                raise NetlistError("chain %d branches after %s into %s" % (index, source, names))
            kind, name, cell, inversions, more_buffers, more_inverters = found[0]
            parity ^= inversions & 1
            buffers += more_buffers
            inverters += more_inverters
            if kind == "port":
                if name != "scan_out[%d]" % index:
                    raise NetlistError("chain %d ends on %s" % (index, name))
                break
            if name in in_chain:
                raise NetlistError("chain %d reaches %s, already in chain %d" % (index, name, in_chain[name]))
            in_chain[name] = index
            elements.append((kind, name, cell))
            source = name
            arrival = capture(cell, arrival)
            if kind == "flop":
                parity ^= 1
                net = netlist.outputs.get((name, "QN"))
            else:
                net = netlist.outputs.get((name, "Q"))
            if not net:
                raise NetlistError("chain %d stops at %s, whose output is unconnected" % (index, name))
        # scan_out is sampled a quarter period after each rising edge
        sample = int((arrival - 0.5) // 2) + 1
        chains.append({
            "index": index,
            "cycles": sample,
            "parity": parity,
            "flops": sum(1 for kind, _, _ in elements if kind == "flop"),
            "latches": sum(1 for kind, _, _ in elements if kind == "latch"),
            "buffers": buffers,
            "inverters": inverters,
            "first": elements[0][1] if elements else "-",
            "last": elements[-1][1] if elements else "-",
        })
    return chains, in_chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True, help="chain table for the shift testbench")
    args = parser.parse_args()

    try:
        netlist = Netlist(*read_netlist(args.netlist))
        chains, in_chain = trace(netlist, args.chains)
    except (NetlistError, OSError) as error:
        print("FAIL scan_chains: %s" % error)
        return 1

    # Spare flops (spare_*) are left out by name: they join a chain only
    # through a metal change that puts them to use.
    flops = [name for master, cell, name, pins in netlist.instances if FLOP.match(cell)]
    spares = {name for name in flops if name.lstrip("\\").startswith("spare_")}
    scan_flops = [name for name in flops if name not in spares]
    outside = [name for name in scan_flops if name not in in_chain]
    lengths = [chain["flops"] for chain in chains]

    print("%-6s %7s %7s %7s %8s %8s  %s" % ("chain", "flops", "cycles", "latches", "buffers", "parity", "last"))
    for chain in chains:
        print("%-6d %7d %7d %7d %8d %8s  %s" % (chain["index"], chain["flops"], chain["cycles"], chain["latches"],
                                                chain["buffers"] + chain["inverters"],
                                                "inverts" if chain["parity"] else "true", chain["last"]))
    spread = max(lengths) / min(lengths) - 1 if min(lengths) else float("inf")
    print("chain lengths %d to %d flops, longest %.1f%% over shortest" % (min(lengths), max(lengths), 100 * spread))
    print("scan flops %d, in chains %d, outside every chain %d, %d spare flops aside" %
          (len(scan_flops), len(scan_flops) - len(outside), len(outside), len(spares)))
    for name in outside[:10]:
        print("  outside: %s" % name)
    if outside:
        print("FAIL scan_chains: %d scan flops are in no chain" % len(outside))
        return 1

    lines = ["# Generated by scripts/scan_chains.py from %s" % args.netlist,
             "# chain cycles parity flops latches buffers inverters first last"]
    for chain in chains:
        lines.append("%(index)d %(cycles)d %(parity)d %(flops)d %(latches)d %(buffers)d %(inverters)d "
                     "%(first)s %(last)s" % chain)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("PASS scan_chains: %d chains traced" % len(chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
