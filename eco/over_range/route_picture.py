# Routed picture of one area of the ECO database: the layout dimmed, added cells and routed nets on top
import argparse

import klayout.db as db
import klayout.lay as lay

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
DIM = {"M1": 0xe4e4e4, "M2": 0xd6d6d6, "M3": 0xcacaca, "M4": 0xdedede, "M5": 0xd2d2d2, "M6": 0xe0e0e0,
       "M7": 0xd8d8d8}
ADDED = 0xe8110f
ROUTED = 0x0b3fd6
ROUTED_VIAS = 0x061a66
INK = 0x000000


def read_names(path, keyword=None):
    # The lists keep the DEF's escapes, which KLayout's names drop
    names = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if keyword is None:
                names.add(fields[0].replace("\\", ""))
            elif fields[0] == keyword:
                names.add(fields[1].replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="the insertion's cell list (eco_cells.txt)")
    parser.add_argument("--nets", nargs="+", required=True, help="lists of the nets that the ECO routed")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1500)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    added = read_names(args.cells, "added")
    routed = set()
    for path in args.nets:
        routed |= read_names(path)
    if not added or not routed:
        raise SystemExit(f"route_picture: {len(added)} added cells and {len(routed)} routed nets read")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lefs
    config.net_property_name = 1
    config.instance_property_name = 1
    # Cells are drawn from their LEF, pins and obstructions included
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    x1, y1, x2, y2 = args.area
    window = db.DBox(x1, y1, x2, y2)
    window_dbu = window.to_itype(layout.dbu)

    def layer(name):
        index = layout.find_layer(name)
        if index is None:
            raise SystemExit(f"route_picture: no layer {name} in {args.def_file}")
        return index

    # Added cells in the window, by their outlines
    outline = layer("OUTLINE")
    added_layer = layout.layer(db.LayerInfo(100, 0, "added"))
    added_here = 0
    found = 0
    for instance in top.each_inst():
        if not instance.prop_id or dict(layout.properties(instance.prop_id)).get(1) not in added:
            continue
        found += 1
        box = instance.cell.bbox_per_layer(outline).transformed(instance.trans)
        if box.overlaps(window_dbu):
            top.shapes(added_layer).insert(box & window_dbu)
            added_here += 1
    if found != len(added):
        raise SystemExit(f"route_picture: {found} of {len(added)} added cells found in {args.def_file}")

    # Wires of the routed nets in the window, and the via cuts that overlap them
    routed_layer = layout.layer(db.LayerInfo(101, 0, "routed"))
    via_layer = layout.layer(db.LayerInfo(102, 0, "routed vias"))
    routed_here = set()
    metal = {}
    for name in METALS:
        region = db.Region()
        shapes = top.begin_shapes_rec_touching(layer(name), window)
        shapes.shape_flags = db.Shapes.SAll
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.prop_id:
                net = dict(layout.properties(shape.prop_id)).get(1)
                if net in routed:
                    region.insert(shape.polygon.transformed(shapes.trans()))
                    routed_here.add(net)
            shapes.next()
        metal[name] = region
        top.shapes(routed_layer).insert(region & db.Region(window_dbu))
    for index, name in enumerate(CUTS):
        cuts = db.Region(top.begin_shapes_rec_touching(layer(name), window))
        ours = cuts.interacting(metal[METALS[index]] & cuts) + cuts.interacting(metal[METALS[index + 1]] & cuts)
        top.shapes(via_layer).insert(ours.merged() & db.Region(window_dbu))

    # Legend under the window, on a white band that covers the layout there
    paper_layer = layout.layer(db.LayerInfo(103, 0, "paper"))
    sample_layer = layout.layer(db.LayerInfo(104, 0, "unchanged"))
    legend_layer = layout.layer(db.LayerInfo(105, 0, "legend"))
    height = (y2 - y1) * 0.026
    generator = db.TextGenerator.default_generator()
    entries = [(added_layer, f"cells added by the ECO ({added_here} here, {len(added)} in all)"),
               (routed_layer, f"nets that the ECO routed, with their vias ({len(routed_here)} here, "
                              f"{len(routed)} in all)"),
               (sample_layer, "the rest of the layout"),
               (None, f"routed ECO database, {x1:g} to {x2:g} um by {y1:g} to {y2:g} um")]
    bottom = y1 - (len(entries) + 0.6) * 1.8 * height
    top.shapes(paper_layer).insert(db.DBox(x1 - 1, bottom - 1, x2 + 1, y1).to_itype(layout.dbu))
    row = y1
    for target, text in entries:
        row -= 1.8 * height
        column = x1 + height
        if target is not None:
            top.shapes(target).insert(db.DBox(column, row, column + 2 * height, row + height).to_itype(layout.dbu))
        label = generator.text(text, layout.dbu, height)
        label.move(db.DVector(column + 3 * height, row).to_itype(layout.dbu))
        top.shapes(legend_layer).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(index, fill, frame, pattern, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # Everything of the start dimmed: metal and pins by layer, cuts and cell
    # outlines grey, labels and implant obstructions left out
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        base, _, kind = info.name.partition(".")
        if info.layer >= 100 or kind == "LABEL":
            continue
        if base in DIM and kind in ("", "PIN", "OBS"):
            show(index, DIM[base], DIM[base] - 0x0c0c0c, 0)
        elif base in CUTS:
            show(index, 0xbdbdbd, 0xbdbdbd, 0)
        elif base == "OUTLINE":
            show(index, 0xffffff, 0xc4c4c4, 1)
    show(paper_layer, 0xffffff, 0xffffff, 0)
    show(sample_layer, DIM["M3"], DIM["M3"] - 0x0c0c0c, 0)
    show(added_layer, ADDED, ADDED, 0)
    show(routed_layer, ROUTED, ROUTED, 0)
    show(via_layer, ROUTED_VIAS, ROUTED_VIAS, 0)
    show(legend_layer, INK, INK, 0)
    view.max_hier()

    view.zoom_box(db.DBox(x1, bottom, x2, y2))
    pixels = args.width / (x2 - x1)
    view.save_image(args.out, args.width, round((y2 - bottom) * pixels))
    print(f"route_picture: {added_here} added cells and {len(routed_here)} routed nets in "
          f"{x1:g} {y1:g} {x2:g} {y2:g} um, {args.out}")


if __name__ == "__main__":
    main()
