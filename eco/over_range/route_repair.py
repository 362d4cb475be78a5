# Repair round after the ECO's incremental route
#
#   openroad -python -no_init route_repair.py scratch ROUTE_DB ROUTED_LIST DRC_REPORT OBSTRUCTIONS REPAIR_LIST SCRATCH_DB LEF...
#   openroad -python -no_init route_repair.py release ROUTE_DB ROUTE_LOG ROUTE_DRC OBSTRUCTIONS ROUTED_LIST REPAIR_LIST SCRATCH_DB LEF...
#   openroad -python -no_init route_repair.py patch ROUTE_DB ROUTED_LIST DRC_REPORT OUT_DB LEFT_REPORT PATCHED
#   openroad -python -no_init route_repair.py markers DRC_REPORT
#
# In the scratch database of held_route.py the unchanged nets are special
# wires, which the detailed router takes as fixed metal. It judges no corner
# spacing or end-of-line rule between that fixed metal and its own wires:
# run release4 found 114 corner-spacing markers at sign-off, every one
# between a routed ECO net and a held net, and the router's own check of
# the same area found none in the scratch database and 51 in the spliced
# one, where every net is a plain net again. So the spliced database is
# checked as a whole (repair_check.tcl), and:
#
# patch: nearly all such markers lie between two line ends on neighbouring
#   tracks, staggered along the layer by 0 to 8 nm (run eco7: 116 of the
#   120 markers after the first route were corner spacing, so staggered). The routed net's end is extended past the held
#   net's by one database unit, so that the two run in parallel at the
#   layer's spacing, by a rectangle of the end's own width added to its
#   wire. No net is routed again. In run eco7's third round this closed 12
#   of 13 markers, and the check then found no new one. The markers that it
#   does not serve, and those that a patch of an earlier round left standing,
#   go to:
# scratch: the routed ECO nets that the markers name are routed again in a
#   new scratch database. A marker that also names a held net becomes a
#   routing obstruction of the marker's box on its layer, kept with that
#   held net's name, so that the router keeps its spacing from the place
#   where the held metal was too near; the obstructions of earlier rounds
#   stay. A marker between routed nets alone (one of them held in the round
#   that made it) gets none: both are routed again, and the router judges
#   them. A marker whose routed and held net an earlier obstruction already
#   paired routes the held net as well, and takes away its obstructions: in
#   run eco7, 14 of round 1's 38 markers and 4 of round 2's 19 paired the
#   same nets as the round before. Every other net, the ECO nets that no
#   marker names among them, is held as in the first route. The obstructions exist only
#   in the scratch database; the make loop splices the new wires into the
#   checked database.
# release: after such a route failed, the held nets that it names ("Retry
#   net:" lines of route.tcl) and the held nets kept with each obstruction
#   that a router violation meets are routed as well, and those
#   obstructions are taken away. The nets join the list of routed nets, so
#   that they count against the ECO's limit on rerouted nets. Where the
#   route must pass through the marker's place (a pin's access), only
#   moving the held wire clears the marker.
# markers: the report's markers by type, for the reader's own test.
#
# A marker that names no routed ECO net, a report line that is not read, a
# marker without a box and layer, or a failed route that names no held net
# and meets no obstruction stops the script with a non-zero status.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
import held_route  # noqa: E402
from held_route import fail, load, read_names, write_names  # noqa: E402

BOX = re.compile(r"^\s*bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)\s*$")


def markers(path):
    """The report's markers: [(type, [source], (x1, y1, x2, y2) in um, layer)]."""
    found = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("violation type:"):
                if current is not None and current[2] is None:
                    fail(f"{path}:{number}: marker '{current[0]}' has no box")
                current = [line.split(":", 1)[1].strip(), [], None, None]
                found.append(current)
                continue
            if current is None:
                fail(f"{path}:{number}: line before any marker: {line.rstrip()}")
            stripped = line.strip()
            if stripped.startswith("srcs:"):
                current[1] = stripped[len("srcs:"):].split()
                continue
            match = BOX.match(line)
            if match:
                current[2] = tuple(float(value) for value in match.group(1, 2, 3, 4))
                current[3] = match.group(5)
                continue
            if stripped.startswith(("congestion information", "comment")):
                continue
            fail(f"{path}:{number}: line not read: {line.rstrip()}")
    if current is not None and current[2] is None:
        fail(f"{path}: the last marker has no box")
    return found


def source_net(block, source):
    """The net that a marker's source names, or None for an obstruction or
    a cell."""
    if source.startswith("net:"):
        return source[len("net:"):]
    if source.startswith("iterm:"):
        pin = source[len("iterm:"):]
        split = pin.rfind("/")
        inst = block.findInst(pin[:split])
        term = inst.findITerm(pin[split + 1:]) if inst is not None else None
        if term is None or term.getNet() is None:
            return None
        return term.getNet().getName()
    if source.startswith("bterm:"):
        term = block.findBTerm(source[len("bterm:"):])
        return term.getNet().getName() if term is not None and term.getNet() is not None else None
    return None


def read_obstructions(path):
    """Obstructions of earlier rounds: {(layer, x1, y1, x2, y2): set of held
    nets}, and the pairs (routed ECO net, held net) of their markers."""
    found = {}
    pairs = set()
    if not os.path.exists(path):
        return found, pairs
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 7:
                fail(f"{path}: line not read: {line.rstrip()}")
            key = (fields[0], *(int(value) for value in fields[1:5]))
            held = {name for name in fields[5].split(",") if name != "-"}
            found.setdefault(key, set()).update(held)
            pairs |= {(ours, name) for ours in fields[6].split(",") for name in held}
    return found, pairs


def write_obstructions(path, obstructions, pairs):
    with open(path, "w") as handle:
        for key in sorted(obstructions):
            layer_name, x1, y1, x2, y2 = key
            held = obstructions[key]
            ours = sorted({pair[0] for pair in pairs if pair[1] in held}) or ["-"]
            handle.write(f"{layer_name} {x1} {y1} {x2} {y2} {','.join(sorted(held)) or '-'} {','.join(ours)}\n")


def dbu_box(box, dbu):
    """A report box in um as database units; a box of no width or height
    gets one database unit on each side."""
    x1, y1, x2, y2 = box
    lx, hx = sorted((int(x1 * dbu + 0.5), int(x2 * dbu + 0.5)))
    ly, hy = sorted((int(y1 * dbu + 0.5), int(y2 * dbu + 0.5)))
    if lx == hx:
        lx, hx = lx - 1, hx + 1
    if ly == hy:
        ly, hy = ly - 1, hy + 1
    return lx, ly, hx, hy


def build(block, tech, repair, scratch_db, lefs, obstructions):
    held, held_shapes, guides = held_route.write_scratch(block, tech, repair, scratch_db, lefs,
                                                         sorted(obstructions))
    return f"{held} nets held ({held_shapes} shapes), {guides} guides copied"


def scratch(route_db, routed_list, drc_report, obstructions_file, repair_list, scratch_db, lefs):
    """A repair round's scratch database from the check's markers. A marker
    between a routed ECO net and a held net that an earlier round's
    obstruction already paired routes that held net as well, with no
    obstruction: the obstruction did not keep the two apart."""
    found = markers(drc_report)
    if not found:
        fail(f"no marker in {drc_report}")
    db, block = load(route_db)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    routed = set(read_names(routed_list))
    obstructions, pairs = read_obstructions(obstructions_file)
    earlier = len(obstructions)
    repair = set()
    again = set()
    kinds = {}
    new_pairs = set()
    for kind, sources, box, layer_name in found:
        nets = {source_net(block, source) for source in sources} - {None}
        ours = nets & routed
        if not ours:
            fail(f"marker '{kind}' on {layer_name} at {box} names no routed ECO net (sources: {' '.join(sources)})")
        if tech.findLayer(layer_name) is None:
            fail(f"marker '{kind}' on unknown layer {layer_name}")
        repair |= ours
        held = nets - routed
        kinds[kind] = kinds.get(kind, 0) + 1
        # Between routed nets alone, both routed again, the router judges it
        if not held:
            continue
        if any((mine, name) in pairs for mine in ours for name in held):
            again |= held
            continue
        obstructions.setdefault((layer_name, *dbu_box(box, dbu)), set()).update(held)
        new_pairs |= {(mine, name) for mine in ours for name in held}
    pairs |= new_pairs
    for key in list(obstructions):
        if obstructions[key] & again:
            del obstructions[key]
    repair |= again
    write_obstructions(obstructions_file, obstructions, pairs)
    write_names(routed_list, sorted(routed | again))
    write_names(repair_list, sorted(repair))
    built = build(block, tech, repair, scratch_db, lefs, obstructions)
    print(f"route_repair: {len(found)} markers ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
          f"{len(repair - again)} routed ECO nets and {len(again)} held nets of recurring pairs "
          f"({len(again - routed)} not routed before) to route, {len(obstructions)} obstructions "
          f"({len(obstructions) - earlier} new), {built}", flush=True)


# A router violation this near an obstruction is taken to be caused by it
NEAR = 100


def release(route_db, route_log, route_drc, obstructions_file, routed_list, repair_list, scratch_db, lefs):
    """After a repair route that failed: the held nets that the router named
    ("Retry net:" lines), and the held nets beside each obstruction that a
    router violation names, are routed as well, and those obstructions are
    taken away. The nets join the routed list, so that they count as
    rerouted. A failed route that names neither stops the script."""
    db, block = load(route_db)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    routed = set(read_names(routed_list))
    repair = set(read_names(repair_list))
    obstructions, pairs = read_obstructions(obstructions_file)
    added = set()
    with open(route_log) as handle:
        for line in handle:
            if line.startswith("Retry net: "):
                added.add(line[len("Retry net: "):].strip())
    taken = set()
    if os.path.exists(route_drc):
        for kind, sources, box, layer_name in markers(route_drc):
            if not any(source.startswith("obstruction") for source in sources):
                continue
            lx, ly, hx, hy = dbu_box(box, dbu)
            near = [key for key in obstructions if key[0] == layer_name and key[1] - NEAR <= hx and lx <= key[3] + NEAR
                    and key[2] - NEAR <= hy and ly <= key[4] + NEAR]
            if not near:
                fail(f"router violation '{kind}' on {layer_name} at {box} names an obstruction, but none lies near it")
            for key in near:
                if not obstructions[key]:
                    fail(f"obstruction {key} stops the route, and no held net lies beside it")
                taken.add(key)
                added |= obstructions[key]
    if not added:
        fail(f"the failed route names no held net and meets no obstruction ({route_log})")
    for name in added:
        if block.findNet(name) is None:
            fail(f"net {name} not in {route_db}")
    for key in list(obstructions):
        if key in taken or obstructions[key] & added:
            del obstructions[key]
    write_obstructions(obstructions_file, obstructions, pairs)
    new = added - routed
    write_names(routed_list, sorted(routed | added))
    write_names(repair_list, sorted(repair | added))
    built = build(block, tech, repair | added, scratch_db, lefs, obstructions)
    print(f"route_repair: {len(added)} held nets to route as well ({len(new)} not routed before), "
          f"{len(taken)} obstructions met, {len(obstructions)} left, {len(repair | added)} nets to route, {built}",
          flush=True)


def place_key(marker):
    kind, sources, box, layer_name = marker
    return f"{layer_name} {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f} {' '.join(sorted(sources))}"


def patch(route_db, routed_list, drc_report, out_db, left_report, patched_file):
    """Corner-spacing markers between two line ends on neighbouring tracks,
    staggered along the layer by less than the rule allows (0 to 8 nm in
    run eco7), are closed by extending the routed ECO net's end past the
    held net's by one database unit, so that the two run in parallel at the
    layer's spacing. The patch is a rectangle of the end's own width added
    to the net's wire. Markers that this does not serve are written to
    LEFT_REPORT for a routing round, and so are markers that an earlier
    round's patch did not close (PATCHED_FILE lists the places patched so
    far): in run eco7 two markers whose stagger was 8 and 14 nm stood at
    the same box after their patch."""
    found = markers(drc_report)
    earlier = set()
    if os.path.exists(patched_file):
        with open(patched_file) as handle:
            earlier = {line.rstrip("\n") for line in handle if line.strip()}
    done = []
    db, block = load(route_db)
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    routed = set(read_names(routed_list))
    patched = 0
    left = []
    for marker in found:
        kind, sources, box, layer_name = marker
        nets = {source_net(block, source) for source in sources} - {None}
        layer = tech.findLayer(layer_name)
        ours = nets & routed
        shape = None
        if place_key(marker) in earlier:
            left.append(marker)
            continue
        if kind == "Corner Spacing" and len(nets) == 2 and ours and layer is not None \
                and layer.getType() == "ROUTING" and layer.getDirection() in ("HORIZONTAL", "VERTICAL"):
            x1, y1, x2, y2 = (int(round(value * dbu)) for value in box)
            horizontal = layer.getDirection() == "HORIZONTAL"
            if not horizontal:
                # Work along the layer: swap the axes
                x1, y1, x2, y2 = y1, x1, y2, x2
            # Where both nets are routed ECO nets (one of them held in the
            # round that made the marker), the first in name order whose
            # wire ends at the marker is extended
            for name in sorted(ours):
                net = block.findNet(name)
                for entry in held_route.wire_boxes(held_route.wire_shapes(net.getWire()), tech, block):
                    if entry[0] != layer_name:
                        continue
                    sx1, sy1, sx2, sy2 = entry[1:] if horizontal else (entry[2], entry[1], entry[4], entry[3])
                    if not (sy1 == y2 or sy2 == y1):
                        continue
                    if sx1 == x2:
                        shape = (x1 - 1, sy1, sx1 + 1, sy2)
                    elif sx2 == x1:
                        shape = (sx2 - 1, sy1, x2 + 1, sy2)
                    else:
                        continue
                    break
                if shape is not None:
                    break
        if shape is None:
            left.append(marker)
            continue
        px1, py1, px2, py2 = shape if horizontal else (shape[1], shape[0], shape[3], shape[2])
        cx, cy = (px1 + px2) // 2, (py1 + py2) // 2
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(cx, cy)
        encoder.addRect(px1 - cx, py1 - cy, px2 - cx, py2 - cy)
        encoder.end()
        patched += 1
        done.append(place_key(marker))
    odb.write_db(db, out_db)
    with open(patched_file, "w") as handle:
        for key in sorted(earlier | set(done)):
            handle.write(key + "\n")
    with open(left_report, "w") as handle:
        for kind, sources, box, layer_name in left:
            handle.write(f"violation type: {kind}\n\tsrcs: {' '.join(sources)}\n"
                         f"\tbbox = ({box[0]:.4f}, {box[1]:.4f}) - ({box[2]:.4f}, {box[3]:.4f}) on Layer {layer_name}\n")
    print(f"route_repair: {patched} of {len(found)} markers closed by extending a routed line end, "
          f"{len(left)} left for routing", flush=True)


def summary(drc_report):
    """The markers of a report by type, for the parser's own test."""
    kinds = {}
    for kind, sources, box, layer_name in markers(drc_report):
        kinds[(kind, layer_name)] = kinds.get((kind, layer_name), 0) + 1
    for (kind, layer_name), count in sorted(kinds.items()):
        print(f"route_repair: {count} {kind} on {layer_name}")
    print(f"route_repair: {sum(kinds.values())} markers read", flush=True)


def main():
    if len(sys.argv) > 8 and sys.argv[1] == "scratch":
        scratch(*sys.argv[2:8], sys.argv[8:])
    elif len(sys.argv) > 9 and sys.argv[1] == "release":
        release(*sys.argv[2:9], sys.argv[9:])
    elif len(sys.argv) == 8 and sys.argv[1] == "patch":
        patch(*sys.argv[2:8])
    elif len(sys.argv) == 3 and sys.argv[1] == "markers":
        summary(sys.argv[2])
    else:
        fail("usage: route_repair.py scratch ROUTE_DB ROUTED_LIST DRC_REPORT OBSTRUCTIONS REPAIR_LIST SCRATCH_DB LEF..."
             " | release ROUTE_DB ROUTE_LOG ROUTE_DRC OBSTRUCTIONS ROUTED_LIST REPAIR_LIST SCRATCH_DB LEF..."
             " | markers DRC_REPORT")


if __name__ == "__main__":
    main()
