#!/usr/bin/env python3
"""Scan chains of a flat tical netlist, traced from scan_in[i] through SI and QN to scan_out[i]."""

import argparse
import re
import sys

MAX_CHAIN = 500
# The core_clk chains are stitched by clock region. A chain stays behind one
# region gate, or runs through one of these pairs in this order, crossing
# once from the region whose clock arrives later into the earlier one.
JOINED_REGIONS = [("gate_r0", "gate_r3"), ("gate_r5", "gate_r4")]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"cannot read the netlist near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield match.group()


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            self.items = list(tokens(stream.read()))
        self.index = 0
        self.modules = 0
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.parse()

    def take(self):
        item = self.items[self.index]
        self.index += 1
        return item

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    # Net name with an optional constant bit or part select
    def net(self):
        item = self.take()
        if item == "{":
            depth = 1
            while depth:
                item = self.take()
                depth += {"{": 1, "}": -1}.get(item, 0)
            return None
        if not (item.startswith("\\") or re.match(r"[A-Za-z_]", item)):
            return None
        name = item[1:] if item.startswith("\\") else item
        if self.peek() == "[":
            select = ""
            while self.peek() != "]":
                select += self.take()
            self.take()
            select = select[1:]
            if ":" in select:
                return None
            name = f"{name}[{select}]"
        return name

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                self.modules += 1
                self.skip_statement()
            elif word in ("input", "output", "inout"):
                width = 0
                if self.peek() == "[":
                    self.take()
                    msb = int(self.take())
                    self.take()
                    lsb = int(self.take())
                    self.take()
                    width = abs(msb - lsb) + 1
                while True:
                    name = self.take()
                    name = name[1:] if name.startswith("\\") else name
                    self.ports[name] = (word, width)
                    if self.take() == ";":
                        break
            elif word in ("wire", "reg", "supply0", "supply1"):
                self.skip_statement()
            elif word == "assign":
                left = self.net()
                self.take()
                right = self.net()
                self.skip_statement()
                if left is not None and right is not None:
                    self.join(left, right)
            elif word == "endmodule":
                pass
            else:
                self.instance(word)

    def instance(self, cell):
        if self.peek() == "#":
            self.take()
            self.skip_parentheses()
        name = self.take()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        self.take()
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take()
            if self.peek() == ")":
                pins[pin] = None
            else:
                pins[pin] = self.net()
            self.take()
        self.take()
        self.take()
        self.instances[name] = (cell, pins)

    def skip_parentheses(self):
        depth = 0
        while True:
            item = self.take()
            depth += {"(": 1, ")": -1}.get(item, 0)
            if depth == 0:
                return

    # Nets joined by assign statements
    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second


def is_buffer(cell):
    return re.match(r"(BUF|HB\d)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="file of chain lengths and inversions for the bench")
    parser.add_argument("--report", required=True, help="chain members, one flop per line")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    if netlist.modules != 1:
        raise SystemExit(f"expected one flat module, found {netlist.modules}")

    loads = {}
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            net = netlist.find(net)
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))

    # Scan inputs reached from a net through buffers and inverters
    def reach(net):
        found = []
        outputs = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            outputs.append((net, inversions))
            for name, pin in loads.get(net, []):
                cell, pins = netlist.instances[name]
                if pin == "SI":
                    found.append((name, inversions))
                elif is_buffer(cell) or is_inverter(cell) or test_mode_gate(cell, pins, pin):
                    output = pins.get("Y")
                    if output is not None:
                        stack.append((netlist.find(output), inversions + is_inverter(cell)))
        return found, outputs

    # Input port behind a net, through buffers
    def source_port(net):
        for _ in range(64):
            net = netlist.find(net)
            if net in port_nets:
                return port_nets[net]
            driver = drivers.get(net, [])
            if len(driver) != 1:
                return None
            cell, pins = netlist.instances[driver[0][0]]
            if not is_buffer(cell) or pins.get("A") is None:
                return None
            net = pins["A"]
        return None

    # The chain outputs pass an AND with test_mode, which is high while shifting
    def test_mode_gate(cell, pins, pin):
        if not cell.startswith("AND2"):
            return False
        others = [net for other, net in pins.items() if other in ("A", "B") and other != pin and net is not None]
        return len(others) == 1 and source_port(others[0]) == "test_mode"

    # Clock port behind a clock pin
    def clock_port(net):
        for _ in range(64):
            net = netlist.find(net)
            if net in port_nets and netlist.ports[port_nets[net].split("[")[0]][0] == "input":
                return port_nets[net]
            driver = drivers.get(net, [])
            if len(driver) != 1:
                return None
            cell, pins = netlist.instances[driver[0][0]]
            if cell.startswith("ICG"):
                net = pins.get("CLK")
            elif is_buffer(cell) or is_inverter(cell):
                net = pins.get("A")
            else:
                return None
            if net is None:
                return None
        return None

    # Region gate behind a clock pin: the first path component of the ICG
    def clock_region(net):
        for _ in range(64):
            net = netlist.find(net)
            driver = drivers.get(net, [])
            if len(driver) != 1:
                return None
            name = driver[0][0]
            cell, pins = netlist.instances[name]
            if cell.startswith("ICG"):
                return name.lstrip("\\").split("/")[0]
            if not (is_buffer(cell) or is_inverter(cell)):
                return None
            net = pins.get("A")
            if net is None:
                return None
        return None

    # A width of 0 marks a scalar port
    port_nets = {}
    for port, (direction, width) in netlist.ports.items():
        names = [f"{port}[{bit}]" for bit in range(width)] if width else [port]
        for name in names:
            port_nets[netlist.find(name)] = name

    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise SystemExit("the netlist has no scan_in or scan_out port")
    count = netlist.ports["scan_in"][1]
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if cell.startswith("SDF")}

    failures = []
    chained = set()
    lines = []
    report = []
    for chain in range(count):
        net = netlist.find(f"scan_in[{chain}]")
        end = netlist.find(f"scan_out[{chain}]")
        members = []
        inversions = 0
        clocks = set()
        regions = []
        broken = None
        while True:
            found, outputs = reach(net)
            at_end = [depth for reached, depth in outputs if reached == end]
            if len(found) > 1:
                broken = f"fans out to {len(found)} scan inputs after {len(members)} flops"
                break
            if found and at_end:
                broken = f"reaches scan_out[{chain}] and a scan input after {len(members)} flops"
                break
            if not found:
                if not at_end:
                    broken = f"ends after {len(members)} flops without reaching scan_out[{chain}]"
                elif not members:
                    broken = "has no flops"
                else:
                    inversions += at_end[0]
                break
            flop, depth = found[0]
            if flop in chained:
                broken = f"meets {flop}, which is already on a chain, after {len(members)} flops"
                break
            cell, pins = netlist.instances[flop]
            if not cell.startswith("SDF"):
                broken = f"enters {flop} ({cell}), which is not a scan flop"
                break
            chained.add(flop)
            members.append(flop)
            inversions += depth + 1
            clocks.add(clock_port(pins.get("CLK")) if pins.get("CLK") else None)
            region = clock_region(pins["CLK"]) if pins.get("CLK") else None
            if not regions or regions[-1] != region:
                regions.append(region)
            if pins.get("QN") is None:
                broken = f"stops at {flop}, whose QN is open"
                break
            net = netlist.find(pins["QN"])

        clock_names = sorted(str(clock) for clock in clocks)
        clock = clock_names[0] if len(clock_names) == 1 else "+".join(clock_names)
        if broken:
            failures.append(f"chain {chain} is broken: it {broken}")
        if len(clocks) != 1 or None in clocks:
            failures.append(f"chain {chain} is clocked by {clock}")
        if len(members) > MAX_CHAIN:
            failures.append(f"chain {chain} has {len(members)} flops, over {MAX_CHAIN}")
        region_text = "-"
        if clock == "core_clk":
            region_text = "+".join(str(region) for region in regions[:6])
            if len(regions) > 6:
                region_text += f"+... ({len(regions)} runs)"
            if None in regions:
                failures.append(f"chain {chain} has a flop behind no region gate")
            elif len(regions) > 1 and tuple(regions) not in JOINED_REGIONS:
                failures.append(f"chain {chain} runs through regions {region_text}, "
                                "not one region or a joined pair in order")
        print(f"chain {chain:2d}  {clock:10s} {len(members):4d} flops  {'inverting' if inversions % 2 else 'non-inverting'}"
              f"  {region_text}")
        lines.append(f"{len(members):x} {inversions % 2:x}")
        report.append(f"chain {chain} {clock} {len(members)} {region_text}")
        report.extend(f"  {member}" for member in members)

    missing = scan_flops - chained
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")

    with open(arguments.chains, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")

    print(f"{len(chained)} of {len(scan_flops)} scan flops on {count} chains")
    for failure in failures:
        print(f"ERROR: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
