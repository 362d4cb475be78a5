#!/usr/bin/env python3
"""Scan hop wire on the flops' output nets, and what a placement-ordered chain would save."""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

import numpy


def fail(message):
    print(f"SCAN HOP WIRE FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Dump of scripts/scan_hop_wire.tcl

class Net:
    def __init__(self, name, driver):
        self.name = name
        self.driver = driver
        self.pins = []
        self.segments = []
        self.vias = []
        self.points = []


def read_dump(path):
    if not os.path.exists(path):
        fail(f"{path} not found")
    flops = {}
    hops = {}
    ends = {}
    nets = {}
    lengths = {}
    header = {}

    def read_record(words):
        if not words:
            return
        kind = words[0]
        if kind in ("database", "units", "routed_nets"):
            header[kind] = words[1]
        elif kind == "flop":
            name, part, qn_net, x, y, clock, data_flop, data_clock = words[1:9]
            flops[name] = dict(part=part, net=qn_net, x=int(x), y=int(y), clock=clock,
                               data_flop=data_flop, data_clock=data_clock)
        elif kind == "hop":
            count = int(words[3])
            hops[words[1]] = (words[2], words[4:4 + count])
        elif kind == "end":
            count = int(words[4])
            ends[int(words[1])] = (words[2], words[3], words[5:5 + count])
        elif kind == "net":
            nets[words[1]] = Net(words[1], words[2])
        elif kind == "pin":
            net, inst, master, mterm, direction = words[1:6]
            shapes = words[6:]
            if len(shapes) % 5:
                raise ValueError("pin shapes not in fives")
            rects = [(shapes[i], *map(int, shapes[i + 1:i + 5])) for i in range(0, len(shapes), 5)]
            if not rects:
                raise ValueError(f"{inst}/{mterm} has no pin shape")
            nets[net].pins.append(dict(inst=inst, master=master, mterm=mterm, direction=direction,
                                       rects=rects))
        elif kind == "port":
            net, port = words[1:3]
            box = list(map(int, words[3:7]))
            nets[net].pins.append(dict(inst="port", master="port", mterm=port, direction="PORT",
                                       rects=[(None, *box)]))
        elif kind == "seg":
            nets[words[1]].segments.append((words[2], *map(int, words[3:7])))
        elif kind == "via":
            nets[words[1]].vias.append((words[2], words[3], int(words[4]), int(words[5])))
        elif kind == "node":
            nets[words[1]].points.append((words[2], int(words[3]), int(words[4])))
        elif kind == "length":
            lengths[words[1]] = int(words[2])
        else:
            raise ValueError(f"unknown record {kind}")
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            try:
                read_record(line.split())
            except (ValueError, KeyError, IndexError) as error:
                fail(f"{path}:{number}: unreadable line ({error})")
    for key in ("database", "units", "routed_nets"):
        if key not in header:
            fail(f"{path} has no {key} line, so the dump is cut short")
    if not flops or not ends:
        fail(f"{path} holds no flops or no chain ends")
    return header, flops, hops, ends, nets, lengths


# Chains from the scan_in ports

def build_chains(flops, hops, ends):
    following = {}
    for flop, (source, cells) in hops.items():
        if source in following:
            fail(f"{source} feeds two scan inputs")
        following[source] = flop
    last_flops = {flop: index for index, (flop, pin, cells) in ends.items()}
    chains = {}
    for index in sorted(ends):
        port = f"port:scan_in[{index}]"
        if port not in following:
            fail(f"scan_in[{index}] feeds no flop")
        chain = [following[port]]
        while chain[-1] not in last_flops:
            if chain[-1] not in following or len(chain) > len(flops):
                fail(f"chain {index} breaks after {chain[-1]}")
            chain.append(following[chain[-1]])
        if last_flops[chain[-1]] != index:
            fail(f"chain {index} ends on scan_out[{last_flops[chain[-1]]}]")
        chains[index] = chain
    stitched = sum(len(chain) for chain in chains.values())
    if stitched != len(flops):
        fail(f"{stitched} flops in chains and {len(flops)} scan flops")
    return chains


# Routed wire as a graph

def pin_centre(pin):
    rects = pin["rects"]
    return ((min(r[1] for r in rects) + max(r[3] for r in rects)) / 2,
            (min(r[2] for r in rects) + max(r[4] for r in rects)) / 2)


def wire_graph(net):
    """Edges (node, node, length) of a net's routed wire, split where another shape meets a segment."""
    points = collections.defaultdict(set)
    for layer, x0, y0, x1, y1 in net.segments:
        points[layer].update([(x0, y0), (x1, y1)])
    for bottom, top, x, y in net.vias:
        points[bottom].add((x, y))
        points[top].add((x, y))
    for layer, x, y in net.points:
        points[layer].add((x, y))
    edges = []
    for layer, x0, y0, x1, y1 in net.segments:
        if x0 != x1 and y0 != y1:
            fail(f"{net.name} has a diagonal segment on {layer}")
        if x0 == x1:
            low, high = sorted((y0, y1))
            cuts = sorted({y for (x, y) in points[layer] if x == x0 and low <= y <= high})
            nodes = [(layer, x0, y) for y in cuts]
        else:
            low, high = sorted((x0, x1))
            cuts = sorted({x for (x, y) in points[layer] if y == y0 and low <= x <= high})
            nodes = [(layer, x, y0) for x in cuts]
        for first, second in zip(nodes, nodes[1:]):
            edges.append((first, second, abs(second[1] - first[1]) + abs(second[2] - first[2])))
    for bottom, top, x, y in net.vias:
        edges.append(((bottom, x, y), (top, x, y), 0))
    return edges, points


def attach_pins(net, points):
    """Graph nodes that touch each pin's shapes."""
    touching = []
    for pin in net.pins:
        nodes = set()
        for layer, x0, y0, x1, y1 in pin["rects"]:
            layers = [layer] if layer is not None else list(points)
            for name in layers:
                for (x, y) in points.get(name, ()):
                    if x0 <= x <= x1 and y0 <= y <= y1:
                        nodes.add((name, x, y))
        touching.append(nodes)
    return touching


def pruned_length(edges, terminals):
    """Wire left after cutting away every branch that reaches no terminal."""
    adjacent = collections.defaultdict(list)
    for index, (a, b, length) in enumerate(edges):
        adjacent[a].append(index)
        adjacent[b].append(index)
    alive = [True] * len(edges)
    degree = {node: len(items) for node, items in adjacent.items()}
    leaves = [node for node, count in degree.items() if count == 1 and node not in terminals]
    while leaves:
        node = leaves.pop()
        for index in adjacent[node]:
            if alive[index]:
                alive[index] = False
                a, b, length = edges[index]
                other = b if a == node else a
                degree[node] -= 1
                degree[other] -= 1
                if degree[other] == 1 and other not in terminals:
                    leaves.append(other)
    return sum(length for (a, b, length), kept in zip(edges, alive) if kept)


def connected(edges, groups):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b, length in edges:
        parent[root(a)] = root(b)
    roots = {root(node) for group in groups for node in group}
    return len(roots) <= 1


# Estimates from pin centres

def manhattan_mst(points):
    points = numpy.asarray(points, dtype=float)
    count = len(points)
    if count < 2:
        return 0.0
    inside = numpy.zeros(count, dtype=bool)
    inside[0] = True
    best = numpy.abs(points - points[0]).sum(axis=1)
    total = 0.0
    for _ in range(count - 1):
        best_out = numpy.where(inside, numpy.inf, best)
        nearest = int(best_out.argmin())
        total += best_out[nearest]
        inside[nearest] = True
        best = numpy.minimum(best, numpy.abs(points - points[nearest]).sum(axis=1))
    return total


def steiner(points):
    """Iterated 1-Steiner on the Hanan grid: the tree's length and its Steiner points."""
    points = list(dict.fromkeys((float(x), float(y)) for x, y in points))
    if len(points) < 2:
        return 0.0, []
    if len(points) <= 3:
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        extra = []
        if len(points) == 3:
            extra = [(sorted(xs)[1], sorted(ys)[1])]
        return max(xs) - min(xs) + max(ys) - min(ys), extra
    added = []
    length = manhattan_mst(points)
    xs = sorted({p[0] for p in points})
    ys = sorted({p[1] for p in points})
    while True:
        candidates = [(x, y) for x in xs for y in ys if (x, y) not in points and (x, y) not in added]
        best, best_point = length, None
        for candidate in candidates:
            trial = manhattan_mst(points + added + [candidate])
            if trial < best - 1e-9:
                best, best_point = trial, candidate
        if best_point is None:
            return length, added
        added.append(best_point)
        length = best


def hpwl(points):
    if not points:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Sign-off data: SPEF wire capacitance, activity, Liberty pin capacitance

def read_spef(path, wanted):
    if not os.path.exists(path):
        fail(f"{path} not found")
    names = {}
    caps = {}
    total = 0.0
    unit = None
    in_name_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e-12, "FF": 1e-15}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_name_map = True
            elif line[:1] == "*" and line[1:2].isalpha():
                in_name_map = False
                if not line.startswith("*D_NET"):
                    continue
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                cap = float(words[2])
                total += cap
                if name in wanted:
                    caps[name] = cap
            elif in_name_map and line[:1] == "*" and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
    if unit is None:
        fail(f"{path} has no *C_UNIT line")
    missing = wanted - set(caps)
    if missing:
        fail(f"{len(missing)} nets missing from {path}, for example {sorted(missing)[0]}")
    return {name: cap * unit for name, cap in caps.items()}, total * unit


def read_activity(path, wanted):
    if not os.path.exists(path):
        fail(f"{path} not found")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as activity:
        for line in activity:
            match = pattern.match(line.rstrip("\n"))
            if match:
                key = plain(match.group(1))
                if key in wanted:
                    rates[key] = float(match.group(2))
    missing = wanted - set(rates)
    if missing:
        fail(f"{len(missing)} pins without activity in {path}, for example {sorted(missing)[0]}")
    return rates


def activity_key(inst, mterm):
    return plain(inst).replace("/", ".") + "." + mterm


def read_pin_caps(paths, masters):
    caps = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = None
            pin = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                if match and pin is not None and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(match.group(1)) * 1e-15
    return caps


def read_instances(path):
    if not os.path.exists(path):
        fail(f"{path} not found")
    table = {}
    with open(path) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header[:4] != ["instance", "cell", "internal_w", "switching_w"]:
            fail(f"{path} has the header {header}")
        for line in rows:
            words = line.rstrip("\n").split("\t")
            table[words[0]] = (float(words[2]), float(words[3]))
    return table


# Chain order: open paths with fixed ends, costs from one unit's exit net to
# the next unit's scan input

def path_cost(order, cost):
    return float(sum(cost[a, b] for a, b in zip(order, order[1:])))


def improve(order, cost, blocks):
    """2-opt and or-opt moves, each inside one block of the path, until none gains.

    Blocks keep their sizes and sequence under these moves, so a position's
    block never changes."""
    order = list(order)
    size = len(order)
    block_of = numpy.asarray(blocks)
    changed = True
    while changed:
        changed = False

        # 2-opt: reverse order[i..j]
        for i in range(1, size - 2):
            sequence = numpy.asarray(order)
            forward = numpy.concatenate(([0.0], numpy.cumsum(cost[sequence[:-1], sequence[1:]])))
            backward = numpy.concatenate(([0.0], numpy.cumsum(cost[sequence[1:], sequence[:-1]])))
            j = numpy.arange(i + 1, size - 1)
            j = j[block_of[j] == block_of[i]]
            if len(j) == 0:
                continue
            delta = (cost[sequence[i - 1], sequence[j]] + cost[sequence[i], sequence[j + 1]]
                     - cost[sequence[i - 1], sequence[i]] - cost[sequence[j], sequence[j + 1]]
                     + (backward[j] - backward[i]) - (forward[j] - forward[i]))
            best = int(delta.argmin())
            if delta[best] < -1e-9:
                end = int(j[best])
                order[i:end + 1] = order[i:end + 1][::-1]
                changed = True

        # or-opt: move order[i..i+span-1], either way round, into another gap of its block
        for span in (1, 2, 3):
            i = 1
            while i + span < size:
                last = i + span - 1
                if block_of[last] != block_of[i]:
                    i += 1
                    continue
                segment = order[i:last + 1]
                rest = numpy.asarray(order[:i] + order[last + 1:])
                rest_blocks = numpy.concatenate((block_of[:i], block_of[last + 1:]))
                gaps = numpy.arange(0, len(rest) - 1)
                gaps = gaps[(rest_blocks[gaps] == block_of[i]) | (rest_blocks[gaps + 1] == block_of[i])]
                removed = (cost[order[i - 1], order[i]] + cost[order[last], order[last + 1]]
                           - cost[order[i - 1], order[last + 1]])
                inner = path_cost(segment, cost)
                inner_reversed = path_cost(segment[::-1], cost)
                left = rest[gaps]
                right = rest[gaps + 1]
                gain = removed + inner - (cost[left, segment[0]] + cost[segment[-1], right]
                                          - cost[left, right] + inner)
                gain_reversed = removed + inner - (cost[left, segment[-1]] + cost[segment[0], right]
                                                   - cost[left, right] + inner_reversed)
                best = int(gain.argmax())
                best_reversed = int(gain_reversed.argmax())
                if max(gain[best], gain_reversed[best_reversed]) > 1e-9:
                    if gain[best] < gain_reversed[best_reversed]:
                        best = best_reversed
                        segment = segment[::-1]
                    gap = int(gaps[best])
                    rest = list(rest)
                    order = rest[:gap + 1] + segment + rest[gap + 1:]
                    changed = True
                i += 1
    return order


def nearest_neighbour(order, cost, blocks):
    """Greedy tour through each block, from the fixed start to the fixed end."""
    result = [order[0]]
    last = order[-1]
    for block in sorted(set(blocks), key=blocks.index):
        left = [unit for unit, owner in zip(order[1:-1], blocks[1:-1]) if owner == block]
        while left:
            costs = cost[result[-1], left]
            pick = left[int(numpy.argmin(costs))]
            result.append(pick)
            left.remove(pick)
    result.append(last)
    return result


def block_labels(order, part_of):
    """Blocks of one part each, in chain order, as the stitch lays them."""
    labels = []
    seen = []
    for unit in order:
        part = part_of[unit]
        if not seen or seen[-1] != part:
            if part in seen:
                fail(f"a chain enters part {part} twice")
            seen.append(part)
        labels.append(part)
    return labels, seen


def chain_units(chain, flops, first_stages):
    """A synchronizer's two stages as one unit, since the stitch keeps them together."""
    units = []
    position = 0
    while position < len(chain):
        flop = chain[position]
        if (flop in first_stages and position + 1 < len(chain)
                and flops[chain[position + 1]]["data_flop"] == flop
                and flops[chain[position + 1]]["clock"] == flops[flop]["clock"]):
            units.append([flop, chain[position + 1]])
            position += 2
        else:
            units.append([flop])
            position += 1
    return units


BINS = (0.0, 1.0, 2.0, 5.0, 10.0, 20.0, 50.0, float("inf"))


# Main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--activity")
    parser.add_argument("--instances")
    parser.add_argument("--liberty", nargs="*")
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--nets", help="per-net table, tab-separated")
    parser.add_argument("--placed", action="store_true",
                        help="no routed wire: Steiner and HPWL estimates only")
    arguments = parser.parse_args()

    header, flops, hops, ends, nets, lengths = read_dump(arguments.dump)
    um = 1.0 / float(header["units"])
    chains = build_chains(flops, hops, ends)
    routed = not arguments.placed
    if routed and int(header["routed_nets"]) == 0:
        fail(f"{header['database']} has no routed wire")
    lines = [f"database {header['database']}"]
    say = lines.append

    # Scan pins: each SI, each input of a cell on a hop, each chain's output gate input
    scan_pins = {(name, "SI") for name in flops}
    hop_cells = set()
    for flop, (source, cells) in hops.items():
        hop_cells.update(cells)
    for index, (flop, gate_pin, cells) in ends.items():
        hop_cells.update(cells)
        gate, pin = gate_pin.rsplit("/", 1)
        scan_pins.add((gate, pin))
    for net in nets.values():
        for pin in net.pins:
            if pin["inst"] in hop_cells and pin["direction"] == "INPUT":
                scan_pins.add((pin["inst"], pin["mterm"]))

    # Per net: routed wire, the part that only scan pins need, estimates
    flop_nets = {data["net"]: name for name, data in flops.items()}
    cell_nets = [name for name in nets if name not in flop_nets]
    results = {}
    unattached = 0
    broken = 0
    for name, net in nets.items():
        is_scan = [(pin["inst"], pin["mterm"]) in scan_pins for pin in net.pins]
        centres = [pin_centre(pin) for pin in net.pins]
        functional = [c for c, scan in zip(centres, is_scan) if not scan]
        tree_with, _ = steiner(centres)
        tree_without, steiner_points = steiner(functional)
        entry = dict(scan_pins=sum(is_scan), hpwl=hpwl(centres) * um, hpwl_functional=hpwl(functional) * um,
                     steiner=tree_with * um, steiner_functional=tree_without * um,
                     tree_points=functional + steiner_points)
        if routed:
            edges, points = wire_graph(net)
            touching = attach_pins(net, points)
            unattached += sum(1 for nodes in touching if not nodes)
            broken += 0 if connected(edges, touching) else 1
            all_terminals = set().union(*touching)
            functional_terminals = set().union(*[nodes for nodes, scan in zip(touching, is_scan) if not scan])
            entry["routed"] = sum(length for a, b, length in edges) * um
            if lengths.get(name) is None or abs(lengths[name] * um - entry["routed"]) > 1e-6:
                fail(f"{name}: graph length {entry['routed']} um and dump length {lengths.get(name)}")
            # the scan branch is what the scan pins add over the functional pins alone,
            # so that stubs that reach no pin count in neither
            entry["routed_scan"] = (pruned_length(edges, all_terminals)
                                    - pruned_length(edges, functional_terminals)) * um
        results[name] = entry
    if routed:
        say(f"wire trace: {unattached} pins without a wire node, {broken} nets not in one piece")
        if unattached or broken:
            fail("the wire trace did not reach every pin")

    # Sign-off data
    rates = collections.defaultdict(lambda: 1.0)
    if routed:
        if not (arguments.spef and arguments.activity and arguments.liberty):
            fail("a routed database needs --spef, --activity and --liberty")
        caps, design_cap = read_spef(arguments.spef, set(plain(n) for n in nets))
        keys = {name: activity_key(*net.driver.rsplit("/", 1)) for name, net in nets.items()}
        by_key = read_activity(arguments.activity, set(keys.values()))
        rates = {name: by_key[key] for name, key in keys.items()}
        libraries = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
        if not libraries:
            fail("no Liberty file matches --liberty")
        pin_caps = read_pin_caps(libraries, {pin["master"] for net in nets.values() for pin in net.pins})
        for name, net in nets.items():
            entry = results[name]
            entry["wire_cap"] = caps[plain(name)]
            entry["scan_wire_cap"] = entry["wire_cap"] * entry["routed_scan"] / max(entry["routed"], 1e-12)
            entry["pin_cap"] = entry["scan_pin_cap"] = 0.0
            for pin in net.pins:
                if pin["direction"] != "INPUT":
                    continue
                if (pin["master"], pin["mterm"]) not in pin_caps:
                    fail(f"no Liberty capacitance for {pin['master']}/{pin['mterm']}")
                cap = pin_caps[(pin["master"], pin["mterm"])]
                entry["pin_cap"] += cap
                if (pin["inst"], pin["mterm"]) in scan_pins:
                    entry["scan_pin_cap"] += cap
        instances = read_instances(arguments.instances) if arguments.instances else {}
        design_length = sum(lengths.values()) * um
        say(f"design: {int(header['routed_nets'])} routed signal nets, {design_length:.1f} um, "
            f"{design_cap * 1e15:.1f} fF of wire in the SPEF")
    half_v2 = 0.5 * arguments.voltage ** 2

    def power(name, cap):
        return half_v2 * rates[name] * cap

    # Flop output nets
    flop_list = sorted(flop_nets)
    sums = collections.Counter()
    for name in flop_list:
        entry = results[name]
        for key in ("hpwl", "hpwl_functional", "steiner", "steiner_functional"):
            sums[key] += entry[key]
        if routed:
            sums["routed"] += entry["routed"]
            sums["routed_scan"] += entry["routed_scan"]
            sums["rate_routed"] += rates[name] * entry["routed"]
            sums["rate_scan"] += rates[name] * entry["routed_scan"]
            for key in ("wire_cap", "scan_wire_cap", "pin_cap", "scan_pin_cap"):
                sums[key] += entry[key]
                sums[key + "_w"] += power(name, entry[key])
            flop = plain(flop_nets[name])
            if flop in instances:
                sums["signoff_switching"] += instances[flop][1]
    say("")
    say(f"flop output nets: {len(flop_list)}, with a scan pin (SI, hop cell or chain output gate): "
        f"{sum(1 for n in flop_list if results[n]['scan_pins'])}")
    if routed:
        say(f"  routed wire {sums['routed']:.1f} um ({100 * sums['routed'] / design_length:.1f}% of the design), "
            f"scan branches {sums['routed_scan']:.1f} um ({100 * sums['routed_scan'] / sums['routed']:.1f}%, "
            f"{100 * sums['routed_scan'] / design_length:.1f}% of the design)")
        say(f"  wire capacitance {sums['wire_cap'] * 1e15:.1f} fF, scan branches "
            f"{sums['scan_wire_cap'] * 1e15:.1f} fF ({100 * sums['scan_wire_cap'] / sums['wire_cap']:.1f}%)")
        say(f"  pin capacitance {sums['pin_cap'] * 1e15:.1f} fF, scan pins {sums['scan_pin_cap'] * 1e15:.1f} fF")
        say(f"  func switching power: wire {sums['wire_cap_w'] * 1e3:.4f} mW, scan branches "
            f"{sums['scan_wire_cap_w'] * 1e3:.4f} mW ({100 * sums['scan_wire_cap_w'] / sums['wire_cap_w']:.1f}%), "
            f"pins {sums['pin_cap_w'] * 1e3:.4f} mW, scan pins {sums['scan_pin_cap_w'] * 1e3:.4f} mW")
        say(f"  scan branches' share of length weighted by toggle rate {100 * sums['rate_scan'] / sums['rate_routed']:.1f}%")
        if instances:
            say(f"  flops' switching power: sign-off's per-instance table {sums['signoff_switching'] * 1e3:.4f} mW, "
                f"here {(sums['wire_cap_w'] + sums['pin_cap_w']) * 1e3:.4f} mW")
    say(f"  HPWL {sums['hpwl']:.1f} um, {sums['hpwl_functional']:.1f} um without scan pins "
        f"(scan {sums['hpwl'] - sums['hpwl_functional']:.1f} um, "
        f"{100 * (1 - sums['hpwl_functional'] / sums['hpwl']):.1f}%)")
    say(f"  Steiner {sums['steiner']:.1f} um, {sums['steiner_functional']:.1f} um without scan pins "
        f"(scan {sums['steiner'] - sums['steiner_functional']:.1f} um, "
        f"{100 * (1 - sums['steiner_functional'] / sums['steiner']):.1f}%)")

    # Cells on hops and their nets, which switch in func when their flop does
    cell_sums = collections.Counter()
    for name in cell_nets:
        entry = results[name]
        cell_sums["steiner"] += entry["steiner"]
        if routed:
            cell_sums["routed"] += entry["routed"]
            cell_sums["switching"] += power(name, entry["wire_cap"] + entry["pin_cap"])
            cell_sums["active"] += 1 if rates[name] > 0 else 0
    if routed:
        internal = sum(instances.get(plain(cell), (0.0, 0.0))[0] for cell in hop_cells)
        say(f"cells on hops: {len(hop_cells)}, output nets {cell_sums['routed']:.1f} um routed, "
            f"{cell_sums['active']} of {len(cell_nets)} nets switching in func, switching "
            f"{cell_sums['switching'] * 1e3:.4f} mW"
            + (f", internal {internal * 1e3:.4f} mW (sign-off's per-instance table)" if instances else ""))
        drivers = {nets[name].driver.rsplit("/", 1)[0]: name for name in cell_nets}
        classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for cell in hop_cells:
            label = re.sub(r"[0-9]+$", "", cell.split("/")[-1])
            name = drivers[cell]
            classes[label][0] += 1
            classes[label][1] += results[name]["routed"]
            classes[label][2] += power(name, results[name]["wire_cap"] + results[name]["pin_cap"])
            classes[label][3] += instances.get(plain(cell), (0.0, 0.0))[0]
        say(f"  {'cells':<10} {'count':>5} {'routed um':>10} {'switching mW':>13} {'internal mW':>12}")
        for label, (count, wire, switching, inner) in sorted(classes.items()):
            say(f"  {label:<10} {count:>5} {wire:>10.1f} {switching * 1e3:>13.4f} {inner * 1e3:>12.4f}")
    else:
        say(f"cells on hops: {len(hop_cells)}, output nets {cell_sums['steiner']:.1f} um Steiner")

    # Hop estimates: Manhattan distance from the exit net's functional tree
    # (pins and Steiner points) to the next unit's SI
    si_centre = {}
    for net in nets.values():
        for pin in net.pins:
            if pin["mterm"] == "SI" and pin["inst"] in flops:
                si_centre[pin["inst"]] = pin_centre(pin)
    first_stages = {name for name, data in flops.items()
                    if data["data_flop"] != "-" and data["data_clock"] != data["clock"]}
    plans = []
    pairs = 0
    for index, chain in sorted(chains.items()):
        units = chain_units(chain, flops, first_stages)
        pairs += sum(1 for unit in units if len(unit) == 2)
        count = len(units)
        parts = {u: flops[unit[0]]["part"] for u, unit in enumerate(units)}
        labels, sequence = block_labels(list(range(count)), parts)
        blocks = [sequence.index(label) for label in labels]
        exits = [flops[unit[-1]]["net"] for unit in units]
        entries = numpy.asarray([si_centre.get(unit[0], (numpy.nan, numpy.nan)) for unit in units])
        distance = numpy.zeros((count, count))
        for u, net in enumerate(exits):
            tree = numpy.asarray(results[net]["tree_points"], dtype=float).reshape(-1, 2)
            if len(tree) == 0:
                tree = numpy.asarray([pin_centre(p) for p in nets[net].pins
                                      if p["direction"] == "OUTPUT"], dtype=float)
            distance[u] = numpy.abs(entries[None, :, :] - tree[:, None, :]).sum(axis=2).min(axis=0) * um
        distance = numpy.nan_to_num(distance, nan=0.0)
        numpy.fill_diagonal(distance, 0.0)
        weight = numpy.asarray([rates[net] for net in exits])
        plans.append(dict(index=index, chain=chain, units=units, blocks=blocks, sequence=sequence,
                          parts=parts, exits=exits, distance=distance, weight=weight))

    # Routed scan branch against the estimate, on the hops wired straight to the next SI
    binned = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for plan in plans:
        for u in range(len(plan["units"]) - 1):
            following = plan["units"][u + 1][0]
            if hops[following][1] or not routed:
                continue
            estimate = plan["distance"][u, u + 1]
            slot = numpy.searchsorted(BINS, estimate, side="right") - 1
            binned[slot][0] += 1
            binned[slot][1] += estimate
            binned[slot][2] += results[plan["exits"][u]]["routed_scan"]
    ratio = numpy.ones(len(BINS) - 1)
    if routed:
        say("")
        say("routed scan branch against the estimate, hops without a cell between the flops")
        say(f"{'estimate um':>14} {'hops':>6} {'estimate':>9} {'routed':>9} {'ratio':>6}")
        for slot in range(len(BINS) - 1):
            hops_in, estimate, wire = binned[slot]
            if hops_in:
                ratio[slot] = wire / estimate if estimate > 0 else 1.0
            label = f"{BINS[slot]:g} to {BINS[slot + 1]:g}"
            say(f"{label:>14} {hops_in:>6} {estimate:>9.1f} {wire:>9.1f} "
                f"{(wire / estimate if estimate else float('nan')):>6.3f}")
        for slot in range(len(BINS) - 1):
            if binned[slot][0] < 20:
                fail(f"too few hops ({binned[slot][0]}) to calibrate estimates of {BINS[slot]:g} um and up")

    def calibrated(matrix):
        slots = numpy.clip(numpy.searchsorted(BINS, matrix, side="right") - 1, 0, len(BINS) - 2)
        return matrix * ratio[slots]

    # New orders, each chain keeping its flops, ends and parts' sequence
    wire_per_um = sums["wire_cap"] / sums["routed"] if routed else 0.0
    watts = half_v2 * wire_per_um
    totals = collections.Counter()
    rows = []
    for plan in plans:
        distance, blocks = plan["distance"], plan["blocks"]
        wire_cost = calibrated(distance)
        # A small floor on the toggle rate keeps the order of flops that the
        # workload leaves still from wandering, at no cost in power.
        floor = 0.01 * max(float(plan["weight"].mean()), 1.0)
        power_cost = wire_cost * (plan["weight"][:, None] + floor)
        current = list(range(len(plan["units"])))
        candidates = [current, nearest_neighbour(current, wire_cost, blocks)]
        by_wire = min((improve(start, wire_cost, blocks) for start in candidates),
                      key=lambda order: path_cost(order, wire_cost))
        candidates.append(by_wire)
        by_power = min((improve(start, power_cost, blocks) for start in candidates),
                       key=lambda order: path_cost(order, power_cost))
        toggled = wire_cost * plan["weight"][:, None]
        for order in (by_wire, by_power):
            if order[0] != 0 or order[-1] != current[-1] or sorted(order) != current:
                fail(f"chain {plan['index']}: a new order moved its ends or lost a unit")
            if block_labels(order, plan["parts"])[1] != plan["sequence"]:
                fail(f"chain {plan['index']}: a new order changed its parts' sequence")
        row = dict(chain=plan["index"], flops=len(plan["chain"]), parts="+".join(plan["sequence"]),
                   current=path_cost(current, wire_cost), wire=path_cost(by_wire, wire_cost),
                   power_wire=path_cost(by_power, wire_cost),
                   current_w=path_cost(current, toggled) * watts,
                   wire_w=path_cost(by_wire, toggled) * watts,
                   power_w=path_cost(by_power, toggled) * watts)
        rows.append(row)
        for key in ("current", "wire", "power_wire", "current_w", "wire_w", "power_w"):
            totals[key] += row[key]

    say("")
    say(f"chain order: {len(plans)} chains, {pairs} synchronizer pairs kept together, hop wire "
        + ("as routed um from the calibrated estimate, and its func switching power" if routed
           else "as the estimate in um"))
    say("(now: the stitch's order; by wire: shortest wire"
        + ("; by power: least toggle rate times wire)" if routed else ")"))
    say(f"{'chain':>5} {'flops':>5} {'parts':<16} {'now um':>8} {'by wire':>8}"
        + (f" {'by power':>8} {'now mW':>8} {'by wire':>8} {'by power':>8}" if routed else ""))
    for row in rows + [dict(chain="all", flops=len(flops), parts="", **totals)]:
        say(f"{row['chain']:>5} {row['flops']:>5} {row['parts']:<16} {row['current']:>8.1f} {row['wire']:>8.1f}"
            + (f" {row['power_wire']:>8.1f} {row['current_w'] * 1e3:>8.4f} {row['wire_w'] * 1e3:>8.4f}"
               f" {row['power_w'] * 1e3:>8.4f}" if routed else ""))
    say(f"hop wire saved by a wire-ordered chain: {totals['current'] - totals['wire']:.1f} um of "
        f"{totals['current']:.1f} um ({100 * (1 - totals['wire'] / totals['current']):.1f}%)")
    if routed:
        say(f"wire capacitance {wire_per_um * 1e15:.4f} fF per routed um of the flop output nets")
        say(f"func switching power saved: {(totals['current_w'] - totals['wire_w']) * 1e3:.4f} mW wire-ordered, "
            f"{(totals['current_w'] - totals['power_w']) * 1e3:.4f} mW ordered by toggle rate times wire")

    if arguments.nets:
        with open(arguments.nets, "w") as table:
            columns = ["net", "driver", "kind", "toggle_per_s", "hpwl_um", "hpwl_functional_um",
                       "steiner_um", "steiner_functional_um"]
            if routed:
                columns += ["routed_um", "routed_scan_um", "wire_cap_ff", "scan_wire_cap_ff"]
            table.write("\t".join(columns) + "\n")
            for name in flop_list + sorted(cell_nets):
                entry = results[name]
                values = [plain(name), plain(nets[name].driver), "flop" if name in flop_nets else "hop cell",
                          f"{rates[name]:.6g}"] + [f"{entry[key]:.3f}" for key in
                                                  ("hpwl", "hpwl_functional", "steiner", "steiner_functional")]
                if routed:
                    values += [f"{entry['routed']:.3f}", f"{entry['routed_scan']:.3f}",
                               f"{entry['wire_cap'] * 1e15:.4f}", f"{entry['scan_wire_cap'] * 1e15:.4f}"]
                table.write("\t".join(values) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
