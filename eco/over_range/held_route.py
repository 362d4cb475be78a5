# ECO routing with the unchanged nets held as special wires
#
#   openroad -python -no_init held_route.py hold INSERT_DB START_DB NETS SCRATCH_DB ROUTED_LIST RESTORED_LIST LEF...
#   openroad -python -no_init held_route.py splice INSERT_DB START_DB ROUTED_LIST RESTORED_LIST ROUTED_DB OUT_DB
#
# hold: in a scratch copy of the inserted database,
# - a net whose pins equal the start database's (same cells, masters and
#   pins) but which has lost its wire gets the start's wire back. The
#   insertion connects new loads to a trim output net before it moves them
#   to the flop's own output, and the incremental global route then drops
#   the net's wire although its pins end as they began;
# - the nets of NETS (pins changed, or named by the router) and every other
#   net with two or more pins and no wire are to be routed, and lose their
#   wires;
# - a held wire that overlaps a new cell's pin or obstruction, or comes
#   nearer to one than the layer's spacing, is routed too: the router takes
#   a special wire and a cell's pin both as fixed and judges no violation
#   between them, and ASAP7's cells have pins on M2, where start wires run
#   over the sites that the new cells took (run eco5 found 33 such shorts
#   at sign-off's lvs). A wire nearer to a cell's shape than the layer's
#   minimum spacing counts, and so does one that faces it end to end along
#   the layer's direction nearer than twice that, for the end-of-line rules
#   (M2: 31 nm end to end). A new cell's supply pins, which lie on the rows'
#   rails, and a held via pad that lies inside its own cell's pin, do not
#   count;
# - every other net with a wire gets that wire as special wires of the same
#   shapes (segments with their extensions, vias at their origins) and becomes
#   a special net, so that the detailed router sees it as fixed metal and can
#   neither rip it up nor need its pins. It keeps no guide.
# The scratch database is then written as DEF and read back into a new
# database from the LEF files, with the routed nets' guides copied over, so
# that it carries none of the start's access points: the router crashed on
# a scratch database written straight from the inserted one, in its last
# step (dbITerm::setAccessPoint, SIGSEGV). The lists of routed and restored
# nets are written for the splice.
#
# splice: the wires of the restored nets are copied from the start database,
# and those of the routed nets from the routed scratch database, into the
# inserted database, opcode by opcode, and each copy is compared shape by
# shape with its source. Every other net of the inserted database is left
# as it is, so the held nets keep the start's wires.
#
# A net to be routed that the router left without a wire, a shape that
# differs after a copy, or an opcode that the copy does not know stops the
# script with a non-zero status.

import os
import sys
import odb


def fail(message):
    print(f"held_route: {message}", flush=True)
    sys.exit(1)


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    return db, chip.getBlock()


def rect_deltas(wire, index):
    """A patch's corners relative to the current point: the RECT opcode's
    word and the three operands after it."""
    return tuple(wire.getData(index + offset) for offset in range(4))


def decoded(wire):
    """The wire's opcodes with names in place of database objects, for
    comparing a copy with its source."""
    D = odb.dbWireDecoder
    decoder = D()
    decoder.begin(wire)
    items = []
    op = decoder.next()
    while op != D.END_DECODE:
        layer = decoder.getLayer()
        item = [op, layer.getName() if layer is not None else None]
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            item.append(decoder.getWireType())
            if op != D.PATH:
                item.append(decoder.getJunctionValue())
        elif op == D.POINT:
            item.append(tuple(decoder.getPoint()))
        elif op == D.POINT_EXT:
            item.append(tuple(decoder.getPoint_ext()))
        elif op == D.TECH_VIA:
            item.append(decoder.getTechVia().getName())
        elif op == D.VIA:
            item.append(decoder.getVia().getName())
        elif op == D.RECT:
            item.append(rect_deltas(wire, decoder.getJunctionId()))
        elif op == D.ITERM:
            term = decoder.getITerm()
            item.append((term.getInst().getName(), term.getMTerm().getName()))
        elif op == D.BTERM:
            item.append(decoder.getBTerm().getName())
        elif op == D.RULE:
            item.append(decoder.getRule().getName())
        items.append(tuple(item))
        op = decoder.next()
    return items


def wire_shapes(wire):
    """The wire's metal: ('seg', layer, box), ('via', name, x, y, tech) and
    ('rect', layer, box) for each patch."""
    shapes = []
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
                shapes.append(("via", via.getName(), x, y, shape.getTechVia() is not None))
            else:
                shapes.append(("seg", shape.getTechLayer().getName(),
                               shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    D = odb.dbWireDecoder
    decoder = D()
    decoder.begin(wire)
    point = None
    op = decoder.next()
    while op != D.END_DECODE:
        if op == D.POINT:
            point = decoder.getPoint()
        elif op == D.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == D.RECT:
            if point is None:
                fail(f"a patch of net {wire.getNet().getName()} comes before any point")
            dx1, dy1, dx2, dy2 = rect_deltas(wire, decoder.getJunctionId())
            x, y = point
            shapes.append(("rect", decoder.getLayer().getName(),
                           x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
        op = decoder.next()
    return shapes


def pins(net):
    """The net's pins as (cell, master, pin) and ports, in order."""
    terms = sorted((term.getInst().getName(), term.getInst().getMaster().getName(), term.getMTerm().getName())
                   for term in net.getITerms())
    return terms, sorted(term.getName() for term in net.getBTerms())


def write_names(path, names):
    with open(path, "w") as handle:
        for name in names:
            handle.write(name + "\n")


BIN = 2000


def cell_shapes(block, start_block):
    """Signal pins and obstructions of the cells that the start lacks, binned
    by place: {(layer, bx, by): [(x1, y1, x2, y2, cell)]}."""
    bins = {}
    for inst in block.getInsts():
        if start_block.findInst(inst.getName()) is not None:
            continue
        transform = inst.getTransform()
        boxes = []
        for mterm in inst.getMaster().getMTerms():
            # The supply pins lie on the rows' rails, which the grid's
            # followpins drew before the new cell came
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        boxes.extend(inst.getMaster().getObstructions())
        for box in boxes:
            layer = box.getTechLayer()
            if layer is None:
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            x1, x2 = sorted(corner.x() for corner in corners)
            y1, y2 = sorted(corner.y() for corner in corners)
            for bx in range(x1 // BIN, x2 // BIN + 1):
                for by in range(y1 // BIN, y2 // BIN + 1):
                    bins.setdefault((layer.getName(), bx, by), []).append((x1, y1, x2, y2, inst.getName()))
    return bins


def wire_boxes(shapes, tech, block):
    """Every box of a wire's shapes, vias by their layers: (layer, x1, y1, x2, y2)."""
    boxes = []
    for shape in shapes:
        if shape[0] == "via":
            _, name, x, y, is_tech = shape
            via = tech.findVia(name) if is_tech else block.findVia(name)
            for box in via.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                              box.xMax() + x, box.yMax() + y))
        else:
            boxes.append(shape[1:6])
    return boxes


def beyond_pins(boxes, net):
    """The boxes that no pin shape of the net's own cells covers on the same
    layer. A via's pad inside its cell's pin adds no metal beyond the pin,
    and the pin's spacing to the cells beside it is the cells' own. In run
    eco7's insertion this rule and the leaving out of supply pins (see
    cell_shapes) took the held wires that meet new cells from 143 to 45."""
    pins = []
    for term in net.getITerms():
        transform = term.getInst().getTransform()
        for mpin in term.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                x1, x2 = sorted(corner.x() for corner in corners)
                y1, y2 = sorted(corner.y() for corner in corners)
                pins.append((layer.getName(), x1, y1, x2, y2))
    return [box for box in boxes
            if not any(pin[0] == box[0] and pin[1] <= box[1] and pin[2] <= box[2] and box[3] <= pin[3] and box[4] <= pin[4]
                       for pin in pins)]


def conflict(boxes, bins, rules):
    """The first new cell whose shapes overlap one of the boxes, or lie
    nearer than the layer's minimum spacing, or face a box end to end along
    the layer's direction nearer than twice that (the end-of-line rules), or
    None."""
    for layer, x1, y1, x2, y2 in boxes:
        rule = rules.get(layer)
        if rule is None:
            continue
        side, end, horizontal = rule
        seen = set()
        for bx in range((x1 - end) // BIN, (x2 + end) // BIN + 1):
            for by in range((y1 - end) // BIN, (y2 + end) // BIN + 1):
                for cx1, cy1, cx2, cy2, cell in bins.get((layer, bx, by), ()):
                    if (cx1, cy1, cx2, cy2) in seen:
                        continue
                    seen.add((cx1, cy1, cx2, cy2))
                    if x1 - side < cx2 and cx1 < x2 + side and y1 - side < cy2 and cy1 < y2 + side:
                        return cell
                    if horizontal is True and y1 < cy2 and cy1 < y2 and x1 - end < cx2 and cx1 < x2 + end:
                        return cell
                    if horizontal is False and x1 < cx2 and cx1 < x2 and y1 - end < cy2 and cy1 < y2 + end:
                        return cell
    return None


def hold(insert_db, start_db, nets_file, scratch_db, routed_list, restored_list, lefs):
    db, block = load(insert_db)
    tech = db.getTech()
    _, start_block = load(start_db)
    bins = cell_shapes(block, start_block)
    rules = {}
    for layer in tech.getLayers():
        if layer.getType() in ("ROUTING", "CUT") and layer.getName() in {key[0] for key in bins}:
            direction = layer.getDirection() if layer.getType() == "ROUTING" else None
            horizontal = {"HORIZONTAL": True, "VERTICAL": False}.get(direction)
            rules[layer.getName()] = (layer.getSpacing(), 2 * layer.getSpacing(), horizontal)
    listed = set(read_names(nets_file))
    route = set()
    restored = []
    found = 0
    for net in block.getNets():
        name = net.getName()
        if name in listed:
            found += 1
            route.add(name)
            continue
        if net.isSpecial() or net.getWire() is not None or net.getITermCount() + net.getBTermCount() < 2:
            continue
        start_net = start_block.findNet(name)
        if start_net is not None and start_net.getWire() is not None and pins(start_net) == pins(net):
            copy_wire(start_net.getWire(), net, block, tech)
            if decoded(net.getWire()) != decoded(start_net.getWire()):
                fail(f"net {name}: the restored wire differs from the start's")
            restored.append(name)
        else:
            route.add(name)
    if found != len(listed):
        fail(f"{len(listed) - found} of the {len(listed)} listed nets are not in {insert_db}")

    # Held wires that meet a new cell's shapes
    crossing = []
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if name in route or net.isSpecial() or wire is None:
            continue
        cell = conflict(beyond_pins(wire_boxes(wire_shapes(wire), tech, block), net), bins, rules)
        if cell is not None:
            crossing.append(name)
            route.add(name)
    write_names(scratch_db + ".crossing.txt", sorted(crossing))

    held, held_shapes, guides = write_scratch(block, tech, route, scratch_db, lefs)
    restored = [name for name in restored if name not in route]
    write_names(routed_list, sorted(route))
    write_names(restored_list, sorted(restored))
    print(f"held_route: {len(route)} nets to route ({found} listed, {len(crossing)} whose wires meet new cells, "
          f"{len(route) - found - len(crossing)} without a wire), "
          f"{len(restored)} wires restored from the start, {held} nets held as special wires "
          f"({held_shapes} shapes), {guides} guides copied", flush=True)


def write_scratch(block, tech, route, scratch_db, lefs, obstructions=()):
    """Write the scratch database: the nets of ROUTE lose their wires and keep
    their guides, every other net with a wire holds it as special wires, and
    each (layer, x1, y1, x2, y2) of OBSTRUCTIONS becomes a routing
    obstruction. Returns the counts of held nets, their shapes and the
    guides copied."""
    held = 0
    held_shapes = 0
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if name in route:
            if wire is not None:
                odb.dbWire_destroy(wire)
            continue
        if net.isSpecial():
            continue
        net.clearGuides()
        if wire is None:
            continue
        shapes = wire_shapes(wire)
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            if shape[0] == "via":
                _, via_name, x, y, is_tech = shape
                via = tech.findVia(via_name) if is_tech else block.findVia(via_name)
                if via is None:
                    fail(f"via {via_name} of net {name} not found")
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                _, layer_name, x1, y1, x2, y2 = shape
                odb.dbSBox_create(swire, tech.findLayer(layer_name), x1, y1, x2, y2, "NONE")
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
        held_shapes += len(shapes)
    # DEF round trip, guides copied by net name
    def_file = scratch_db + ".def"
    if not odb.write_def(block, def_file):
        fail(f"could not write {def_file}")
    fresh = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(fresh, lef)
    if fresh.getTech() is None or fresh.getNumberOfMasters() == 0:
        fail(f"no technology or cells read from {' '.join(lefs)}")
    if odb.read_def(fresh.getTech(), def_file) is None:
        fail(f"could not read {def_file}")
    fresh_block = fresh.getChip().getBlock()
    fresh_tech = fresh.getTech()
    guides = 0
    for name in sorted(route):
        net = block.findNet(name)
        fresh_net = fresh_block.findNet(name)
        if fresh_net is None:
            fail(f"net {name} lost in the DEF round trip")
        for guide in net.getGuides():
            via_layer = guide.getViaLayer()
            copy = odb.dbGuide_create(fresh_net, fresh_tech.findLayer(guide.getLayer().getName()),
                                      fresh_tech.findLayer(via_layer.getName()) if via_layer is not None else None,
                                      guide.getBox(), guide.isCongested())
            copy.setIsConnectedToTerm(guide.isConnectedToTerm())
            copy.setIsJumper(guide.isJumper())
            guides += 1
    for layer_name, x1, y1, x2, y2 in obstructions:
        layer = fresh_tech.findLayer(layer_name)
        if layer is None:
            fail(f"obstruction layer {layer_name} not found")
        odb.dbObstruction_create(fresh_block, layer, x1, y1, x2, y2)
    held_after = sum(1 for net in fresh_block.getNets() if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"))
    if held_after != held:
        fail(f"{held} nets held, but {held_after} special signal nets after the DEF round trip")
    odb.write_db(fresh, scratch_db)
    os.remove(def_file)
    return held, held_shapes, guides


def copy_wire(source, target_net, block, tech):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    junctions = {}
    D = odb.dbWireDecoder
    op = decoder.next()
    while op != D.END_DECODE:
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            rule = None
            if decoder.peek() == D.RULE:
                kind = op
                layer = decoder.getLayer()
                wire_type = decoder.getWireType()
                value = decoder.getJunctionValue() if op != D.PATH else None
                decoder.next()
                rule = decoder.getRule()
                target_rule = block.findNonDefaultRule(rule.getName())
                if target_rule is None:
                    fail(f"rule {rule.getName()} not in the target block")
                rule_args = (target_rule,)
            else:
                kind = op
                layer = decoder.getLayer()
                wire_type = decoder.getWireType()
                value = decoder.getJunctionValue() if op != D.PATH else None
                rule_args = ()
            target_layer = tech.findLayer(layer.getName()) if layer is not None else None
            if kind == D.PATH:
                encoder.newPath(target_layer, wire_type, *rule_args)
            elif kind == D.JUNCTION:
                encoder.newPath(junctions[value], wire_type, *rule_args)
            elif kind == D.SHORT:
                encoder.newPathShort(junctions[value], target_layer, wire_type, *rule_args)
            else:
                encoder.newPathVirtualWire(junctions[value], target_layer, wire_type, *rule_args)
        elif op == D.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == D.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == D.VIA:
            name = decoder.getVia().getName()
            via = block.findVia(name)
            if via is None:
                via = odb.dbVia_copy(block, decoder.getVia())
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif op == D.RECT:
            encoder.addRect(*rect_deltas(source, decoder.getJunctionId()))
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            target = inst.findITerm(iterm.getMTerm().getName()) if inst is not None else None
            if target is None:
                fail(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} not in the target block")
            encoder.addITerm(target)
        elif op == D.BTERM:
            target = block.findBTerm(decoder.getBTerm().getName())
            if target is None:
                fail(f"port {decoder.getBTerm().getName()} not in the target block")
            encoder.addBTerm(target)
        else:
            fail(f"opcode {op} of net {target_net.getName()} is not copied")
        op = decoder.next()
    encoder.end()


def splice(insert_db, start_db, routed_list, restored_list, routed_db, out_db):
    db, block = load(insert_db)
    tech = db.getTech()
    _, start_block = load(start_db)
    _, routed_block = load(routed_db)
    counts = {}
    for kind, source_block, names in (("restored", start_block, read_names(restored_list)),
                                      ("routed", routed_block, read_names(routed_list))):
        copied = 0
        shapes = 0
        for name in names:
            source_net = source_block.findNet(name)
            target_net = block.findNet(name)
            if source_net is None or target_net is None:
                fail(f"{kind} net {name} missing")
            if target_net.getWire() is not None:
                odb.dbWire_destroy(target_net.getWire())
            source = source_net.getWire()
            if source is None:
                if kind == "routed" and source_net.getITermCount() + source_net.getBTermCount() < 2:
                    continue
                fail(f"{kind} net {name} has no wire")
            copy_wire(source, target_net, block, tech)
            if decoded(source) != decoded(target_net.getWire()) or wire_shapes(source) != wire_shapes(target_net.getWire()):
                fail(f"net {name}: the copied wire differs from its source")
            copied += 1
            shapes += len(wire_shapes(source))
        counts[kind] = (copied, shapes)
    odb.write_db(db, out_db)
    print(f"held_route: {counts['restored'][0]} wires restored from the start ({counts['restored'][1]} shapes) "
          f"and {counts['routed'][0]} routed wires ({counts['routed'][1]} shapes) copied, each equal shape by shape",
          flush=True)


def main():
    if len(sys.argv) > 8 and sys.argv[1] == "hold":
        hold(*sys.argv[2:8], sys.argv[8:])
    elif len(sys.argv) == 8 and sys.argv[1] == "splice":
        splice(*sys.argv[2:8])
    else:
        fail("usage: held_route.py hold INSERT_DB START_DB NETS SCRATCH_DB ROUTED_LIST RESTORED_LIST LEF..."
             " | splice INSERT_DB START_DB ROUTED_LIST RESTORED_LIST ROUTED_DB OUT_DB")


if __name__ == "__main__":
    main()
