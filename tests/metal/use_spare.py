#!/usr/bin/env python3
# ==============================================================================
# use_spare.py  Layout copy with spare cells connected by text edit
# ==============================================================================
"""Copy a netlist, its DEF and its chain file with spare cells put to use.

A spare flip-flop that joins a chain takes the clock, scan enable and data
nets of the chain member that it goes in front of, and that member's scan
input net; the member then reads the spare's QN on a new net. A flip-flop
used off the chains takes the same nets but keeps its scan input tied.
Other pins are moved onto the net of a named pin, onto a new net, or left
open. Only connections change, so the copy suits the spare and scan checks
and the equivalence input, not the router."""

import argparse
import re
import sys

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def fail(message):
    sys.exit(f"use_spare: {message}")


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.readlines()
        self.blocks = {}
        for index, line in enumerate(self.lines):
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                end = index
                while not self.lines[end].rstrip().endswith(");"):
                    end += 1
                self.blocks[match.group(2).lstrip("\\")] = (index, end)
        self.new_wires = []

    def block(self, instance):
        if instance not in self.blocks:
            fail(f"instance {instance} not in the netlist")
        start, end = self.blocks[instance]
        return "".join(self.lines[start:end + 1])

    def net(self, instance, pin):
        match = re.search(r"\." + pin + r"\(([^()]*)\)", self.block(instance))
        if not match or not match.group(1).strip():
            fail(f"{instance} {pin} is open in the netlist")
        return match.group(1)

    def connect(self, instance, pin, net):
        text = self.block(instance)
        pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
        if pattern.search(text):
            text = pattern.sub(lambda _: f".{pin}({net})", text, count=1)
        elif net:
            text = re.sub(r"\)\s*;\s*$", f",\n    .{pin}({net}));\n", text)
        start, end = self.blocks[instance]
        self.lines[start] = text
        for index in range(start + 1, end + 1):
            self.lines[index] = ""
        self.blocks[instance] = (start, start)

    def write(self, path):
        if self.new_wires:
            first = next(index for index, line in enumerate(self.lines) if re.match(r"^\s*wire\b", line))
            self.lines[first] = "".join(f" wire {name};\n" for name in self.new_wires) + self.lines[first]
        with open(path, "w") as handle:
            handle.writelines(self.lines)


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.readlines()
        self.start = next(i for i, line in enumerate(self.lines) if re.match(r"^NETS\s+\d+\s*;", line))
        self.end = next(i for i in range(self.start, len(self.lines)) if self.lines[i].startswith("END NETS"))
        self.new_nets = []

    def find(self, instance, pin):
        """Line of the connection and first line of its net statement."""
        token = f"( {def_name(instance)} {pin} )"
        head = None
        for index in range(self.start + 1, self.end):
            line = self.lines[index]
            if line.startswith("    - "):
                head = index
            if token in line:
                return index, head
        return None, None

    def net(self, instance, pin):
        _, head = self.find(instance, pin)
        if head is None:
            fail(f"{instance} {pin} is on no net of the DEF")
        return head

    def disconnect(self, instance, pin):
        index, _ = self.find(instance, pin)
        if index is not None:
            token = f"( {def_name(instance)} {pin} )"
            self.lines[index] = self.lines[index].replace(" " + token, "", 1).replace(token, "", 1)

    def connect_head(self, instance, pin, head):
        self.disconnect(instance, pin)
        name_end = re.match(r"^    - \S+", self.lines[head]).end()
        line = self.lines[head]
        self.lines[head] = line[:name_end] + f" ( {def_name(instance)} {pin} )" + line[name_end:]

    def connect_new(self, name, pins):
        for instance, pin in pins:
            self.disconnect(instance, pin)
        tokens = " ".join(f"( {def_name(instance)} {pin} )" for instance, pin in pins)
        self.new_nets.append(f"    - {name} {tokens} + USE SIGNAL ;\n")

    def write(self, path):
        count = int(self.lines[self.start].split()[1]) + len(self.new_nets)
        self.lines[self.start] = f"NETS {count} ;\n"
        self.lines[self.end:self.end] = self.new_nets
        with open(path, "w") as handle:
            handle.writelines(self.lines)


# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and not line.startswith("#"):
                chains.setdefault(int(fields[0]), {})[int(fields[1])] = fields[2]
    return {chain: [members[position] for position in sorted(members)] for chain, members in chains.items()}


def write_chains(chains, path):
    with open(path, "w") as handle:
        for chain in sorted(chains):
            handle.writelines(f"{chain} {position} {name}\n" for position, name in enumerate(chains[chain]))


# ------------------------------------------------------------------------------
# Edits on both views
# ------------------------------------------------------------------------------
class Copy:
    def __init__(self, netlist, layout):
        self.netlist = netlist
        self.layout = layout

    def move(self, instance, pin, reference, reference_pin):
        if self.netlist:
            self.netlist.connect(instance, pin, self.netlist.net(reference, reference_pin))
        if self.layout:
            self.layout.connect_head(instance, pin, self.layout.net(reference, reference_pin))

    def new_net(self, name, pins):
        if self.netlist:
            self.netlist.new_wires.append(name)
            for instance, pin in pins:
                self.netlist.connect(instance, pin, name)
        if self.layout:
            self.layout.connect_new(name, pins)

    def open(self, instance, pin):
        if self.netlist:
            self.netlist.connect(instance, pin, "")
        if self.layout:
            self.layout.disconnect(instance, pin)

    def use_flop(self, spare, member):
        for pin in ("CLK", "SE", "D"):
            self.move(spare, pin, member, pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--chains")
    parser.add_argument("--join-chain", nargs=3, action="append", default=[], metavar=("SPARE", "CHAIN", "POSITION"),
                        help="spare flip-flop in front of the chain member at POSITION")
    parser.add_argument("--use-off-chain", nargs=2, action="append", default=[], metavar=("SPARE", "MEMBER"),
                        help="spare flip-flop on the clock, scan enable and data nets of MEMBER, scan input tied")
    parser.add_argument("--move", nargs=4, action="append", default=[], metavar=("INSTANCE", "PIN", "REFERENCE", "PIN"),
                        help="pin onto the net of the reference pin")
    parser.add_argument("--drive", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "NET"),
                        help="pin alone on a new net")
    parser.add_argument("--open", nargs=2, action="append", default=[], metavar=("INSTANCE", "PIN"))
    parser.add_argument("--out-netlist")
    parser.add_argument("--out-def")
    parser.add_argument("--out-chains")
    args = parser.parse_args()
    for given, wanted in ((args.netlist, args.out_netlist), (args.def_path, args.out_def), (args.chains, args.out_chains)):
        if bool(given) != bool(wanted):
            fail("each input needs its output and each output its input")

    netlist = Netlist(args.netlist) if args.netlist else None
    layout = Layout(args.def_path) if args.def_path else None
    chains = read_chains(args.chains) if args.chains else None
    if args.join_chain and chains is None:
        fail("--join-chain needs --chains")
    copy = Copy(netlist, layout)

    for spare, chain, position in args.join_chain:
        chain, position = int(chain), int(position)
        if chain not in chains or not 0 <= position < len(chains[chain]):
            fail(f"chain {chain} has no position {position}")
        member = chains[chain][position]
        copy.use_flop(spare, member)
        copy.move(spare, "SI", member, "SI")
        copy.new_net(f"eco_scan_{spare}", [(spare, "QN"), (member, "SI")])
        chains[chain].insert(position, spare)
        print(f"use_spare: {spare} joins chain {chain} at position {position}, in front of {member}")
    for spare, member in args.use_off_chain:
        copy.use_flop(spare, member)
        print(f"use_spare: {spare} clocked beside {member}, on no chain")
    for instance, pin, reference, reference_pin in args.move:
        copy.move(instance, pin, reference, reference_pin)
        print(f"use_spare: {instance} {pin} onto the net of {reference} {reference_pin}")
    for instance, pin, net in args.drive:
        copy.new_net(net, [(instance, pin)])
        print(f"use_spare: {instance} {pin} on the new net {net}")
    for instance, pin in args.open:
        copy.open(instance, pin)
        print(f"use_spare: {instance} {pin} left open")

    if netlist:
        netlist.write(args.out_netlist)
    if layout:
        layout.write(args.out_def)
    if chains is not None:
        write_chains(chains, args.out_chains)


if __name__ == "__main__":
    main()
