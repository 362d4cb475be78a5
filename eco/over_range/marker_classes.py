# Router-check markers of a database by rule, layer and the shapes at each marker (openroad -python -no_init)
#
#   openroad -python -no_init marker_classes.py REPORT DB OUT [EXPECTED]
#
# REPORT is a marker report of repair_check.tcl on DB, and EXPECTED the
# count that the check printed. Every shape on a marker's layer that meets
# its box, edges included, is looked up in DB. A report line that is not
# read, a source without a shape at its box, or a total that differs from
# the report's markers or from EXPECTED stops the script.

import os
import re
import sys
from collections import Counter

import odb

RULE = re.compile(r"^violation type: (\S.*?)\s*$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
BOX = re.compile(r"^\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)\s*$")
SOURCE_KINDS = ("net", "iterm", "bterm", "obstruction", "inst")
BIN = 2000


def fail(message):
    print(f"marker_classes: {message}", flush=True)
    sys.exit(1)


def read_report(path):
    """[(rule, [(kind, name)], (x1, y1, x2, y2) in um, layer)], and the
    number of 'violation type' lines in the text."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    markers = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = RULE.match(line)
        if match:
            if markers and markers[-1][3] is None:
                fail(f"{path}:{number}: marker before this line has no box")
            markers.append([match.group(1), None, None, None])
            continue
        if not markers:
            fail(f"{path}:{number}: line before any marker: {line}")
        marker = markers[-1]
        match = SOURCES.match(line)
        if match and marker[1] is None and marker[2] is None:
            sources = []
            for token in match.group(1).split():
                kind, colon, name = token.partition(":")
                if not colon or kind not in SOURCE_KINDS:
                    fail(f"{path}:{number}: source not read: {token}")
                sources.append((kind, name))
            if not sources:
                fail(f"{path}:{number}: marker names no source")
            marker[1] = sources
            continue
        match = BOX.match(line)
        if match and marker[1] is not None and marker[2] is None:
            marker[2] = tuple(float(value) for value in match.group(1, 2, 3, 4))
            marker[3] = match.group(5)
            continue
        fail(f"{path}:{number}: line not read: {line}")
    if markers and markers[-1][3] is None:
        fail(f"{path}: the last marker has no box")
    stated = sum(line.count("violation type") for line in lines)
    return [tuple(marker) for marker in markers], stated


def transformed(inst, box):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        inst.getTransform().apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return xs[0], ys[0], xs[1], ys[1]


def wire_shapes(net):
    """The metal of a net's wire: (layer, box, kind, item) for segments, via
    pads and patches, where item tells one via from another."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "ROUTING":
                        shapes.append((layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x,
                                                         box.yMax() + y), "via pad", (x, y)))
            else:
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                shapes.append((shape.getTechLayer().getName(), box, "wire", box))
    # Patches (the router's RECT opcodes) are not path shapes
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.RECT:
            deltas = [wire.getData(decoder.getJunctionId() + offset) for offset in range(4)]
            x, y = point
            box = (x + min(deltas[0], deltas[2]), y + min(deltas[1], deltas[3]),
                   x + max(deltas[0], deltas[2]), y + max(deltas[1], deltas[3]))
            shapes.append((decoder.getLayer().getName(), box, "patch", box))
        op = decoder.next()
    return shapes


def layout_shapes(block, wanted):
    """Every routing-layer shape in the bins of WANTED ({(layer, bx, by)}):
    {bin: [(box, owner, kind, item)]}, where owner is ('net', name),
    ('iterm', 'inst/pin') or ('obstruction', inst)."""
    found = {}

    def add(layer, box, owner, kind, item=None):
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                if (layer, bx, by) in wanted:
                    found.setdefault((layer, bx, by), []).append((box, owner, kind, item or box))

    areas = {(bx, by) for _, bx, by in wanted}

    def near(box):
        return any((bx, by) in areas for bx in range(box.xMin() // BIN, box.xMax() // BIN + 1)
                   for by in range(box.yMin() // BIN, box.yMax() // BIN + 1))

    for net in block.getNets():
        owner = ("net", net.getName())
        for layer, box, kind, item in wire_shapes(net):
            add(layer, box, owner, kind, item)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    for part in (box.getTechVia() or box.getBlockVia()).getBoxes():
                        if part.getTechLayer().getType() == "ROUTING":
                            add(part.getTechLayer().getName(), (part.xMin() + x, part.yMin() + y, part.xMax() + x,
                                                                part.yMax() + y), owner, "supply via", (x, y))
                    continue
                kind = {"FOLLOWPIN": "cell rail", "STRIPE": "grid strap"}.get(box.getWireShapeType(), "special wire")
                add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), owner, kind)
    for inst in block.getInsts():
        if not near(inst.getBBox()):
            continue
        master = inst.getMaster()
        macro = master.getType() == "BLOCK"
        for term in inst.getITerms():
            net = term.getNet()
            supply = term.getSigType() in ("POWER", "GROUND")
            pin = f"{inst.getName()}/{term.getMTerm().getName()}"
            owner = ("net", net.getName()) if net is not None else ("iterm", pin)
            kind = ("macro" if macro else "cell") + (" supply pin" if supply else " pin")
            for mpin in term.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                        add(box.getTechLayer().getName(), transformed(inst, box), owner, kind, pin)
        for box in master.getObstructions():
            if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                add(box.getTechLayer().getName(), transformed(inst, box), ("obstruction", inst.getName()),
                    "macro obstruction" if macro else "cell obstruction", inst.getName())
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                    ("net", term.getNet().getName()), "port pin", term.getName())
    for blockage in block.getObstructions():
        box = blockage.getBBox()
        if box.getTechLayer() is not None:
            add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                ("obstruction", "block"), "routing blockage")
    return found


def plural(kind):
    return kind + "es" if kind.endswith("ch") else kind + "s"


def named(owner, source, block):
    kind, name = source
    if kind == "net":
        return owner == ("net", name)
    if kind == "iterm":
        return owner == ("iterm", name)
    if kind == "bterm":
        term = block.findBTerm(name)
        return term is not None and term.getNet() is not None and owner == ("net", term.getNet().getName())
    if kind == "inst":
        return owner == ("obstruction", name)
    return owner[0] == "obstruction"


def covered(box, shapes):
    """Whether the union of SHAPES covers BOX (a box of no width or height
    is a line or a point)."""
    def cells(low, high, edges):
        if low == high:
            return [low]
        cuts = sorted({low, high} | {edge for edge in edges if low < edge < high})
        return [(a + b) / 2 for a, b in zip(cuts, cuts[1:])]
    xs = cells(box[0], box[2], [edge for shape in shapes for edge in (shape[0], shape[2])])
    ys = cells(box[1], box[3], [edge for shape in shapes for edge in (shape[1], shape[3])])
    return all(any(s[0] <= x <= s[2] and s[1] <= y <= s[3] for s in shapes) for x in xs for y in ys)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: marker_classes.py REPORT DB OUT [EXPECTED]")
    report, db_path, out = sys.argv[1:4]
    if os.path.exists(out):
        os.remove(out)
    markers, stated = read_report(report)
    if len(markers) != stated:
        fail(f"{len(markers)} markers read, but the report has {stated} 'violation type' lines")
    if len(sys.argv) == 5 and len(markers) != int(sys.argv[4]):
        fail(f"{len(markers)} markers in {report}, but its check counted {sys.argv[4]}")

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"no block in {db_path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    for rule, sources, box, layer in markers:
        for kind, name in sources:
            if kind == "net" and block.findNet(name) is None:
                fail(f"{rule} marker on {layer} names net {name}, which {db_path} lacks")

    boxes = [tuple(round(value * dbu) for value in box) for _, _, box, _ in markers]
    wanted = {(layer, bx, by) for (_, _, _, layer), box in zip(markers, boxes)
              for bx in range(box[0] // BIN, box[2] // BIN + 1) for by in range(box[1] // BIN, box[3] // BIN + 1)}
    shapes = layout_shapes(block, wanted)

    # Each marker's class
    classes = Counter()
    rules = Counter()
    kinds_named = Counter()
    others = Counter()
    for (rule, sources, _, layer), box in zip(markers, boxes):
        meeting = {}
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                for shape, owner, kind, item in shapes.get((layer, bx, by), []):
                    if shape[0] <= box[2] and shape[2] >= box[0] and shape[1] <= box[3] and shape[3] >= box[1]:
                        meeting[(shape, owner, kind, item)] = True
        per_source = []
        mine = []
        for source in sources:
            found = [(shape, kind, item) for shape, owner, kind, item in meeting if named(owner, source, block)]
            if not found:
                fail(f"{rule} marker at {box} on {layer}: no shape of {source[0]}:{source[1]} meets its box")
            items = Counter(kind for kind, _ in {(kind, item) for _, kind, item in found})
            per_source.append(" + ".join(f"{number} {plural(kind)}" if number > 1 else kind
                                         for kind, number in sorted(items.items())))
            mine += [shape for shape, _, _ in found]
        unnamed = sorted({kind for _, owner, kind, _ in meeting
                          if not any(named(owner, source, block) for source in sources)})
        count = Counter(kind for kind, _ in sources)
        source_text = ", ".join(f"{number} {kind}{'s' if number > 1 else ''}" for kind, number in sorted(count.items()))
        key = (rule, layer, source_text, " | ".join(sorted(per_source)),
               "yes" if covered(box, mine) else "no", ", ".join(unnamed) or "none")
        classes[key] += 1
        rules[(rule, layer)] += 1
        for kind in {kind for _, owner, kind, _ in meeting if any(named(owner, source, block) for source in sources)}:
            kinds_named[kind] += 1
        for kind in unnamed:
            others[kind] += 1

    total = sum(classes.values())
    if total != len(markers) or total != stated:
        fail(f"{total} markers classified, {len(markers)} read, {stated} in the report")

    # Tables
    layers = sorted({layer for _, layer in rules}, key=lambda name: (len(name), name))
    command = " ".join(["openroad -python -no_init", os.path.relpath(__file__)] + sys.argv[1:])
    lines = [f"# Written by make eco-marker-classes ({command}) from {report}, its sources looked up in {db_path}",
             "", "Markers by rule and layer", ""]
    rows = [[rule] + [rules.get((rule, layer), "") for layer in layers]
            + [sum(number for (name, _), number in rules.items() if name == rule)]
            for rule in sorted({rule for rule, _ in rules})]
    rows.append(["All"] + [sum(number for (_, name), number in rules.items() if name == layer) for layer in layers]
                + [total])
    lines += table(["Rule"] + layers + ["All"], rows)
    lines += ["", "Markers by class (shapes of the named sources that meet the box, one group per source, with the",
              "number of distinct vias, pins or wire pieces; inside: the box lies wholly inside the named",
              "sources' own metal)", ""]
    rows = [list(key[:4]) + [key[4], key[5], number] for key, number in
            sorted(classes.items(), key=lambda item: (item[0][0], item[0][1], -item[1], item[0]))]
    lines += table(["Rule", "Layer", "Sources", "Shapes at the box", "Inside", "Other shapes at the box", "Markers"],
                   rows)
    lines += ["", "Markers by kind of named shape (a marker counts under each kind that it names)", ""]
    all_kinds = ["wire", "via pad", "patch", "cell pin", "cell obstruction", "macro pin", "macro obstruction",
                 "port pin", "routing blockage", "grid strap", "cell rail", "supply via", "cell supply pin",
                 "macro supply pin", "special wire"]
    all_kinds += sorted((set(kinds_named) | set(others)) - set(all_kinds))
    lines += table(["Kind", "Markers", "Other shapes at a box"],
                   [[kind, kinds_named.get(kind, 0), others.get(kind, 0)] for kind in all_kinds])
    inside = sum(number for key, number in classes.items() if key[4] == "yes")
    lines += ["", f"{total} markers classified, {len(markers)} in the report; "
              f"{inside} lie wholly inside the named sources' own metal"]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"marker_classes: {lines[-1]}")


if __name__ == "__main__":
    main()
