"""usage: picture.py FINAL_DEF START_DEF CELL_LIST LEF_DIR OUT_PREFIX"""
# Placement pictures of the ECO: start cells grey, macros dark, the cells
# that the ECO added in red and the start cells that it removed in blue.
# Writes OUT_PREFIX_die.png and one picture around each busy area.
import re
import sys

import klayout.db as db
import klayout.lay as lay


def components(def_path):
    placed = {}
    inside = False
    units = 1000
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.strip().startswith("- "):
                fields = line.split()
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    placed[fields[1].replace("\\", "")] = (fields[2], int(match.group(1)), int(match.group(2)),
                                                           match.group(3))
    return placed, die, units


def sizes(lef_dir):
    size = {}
    for path in lef_dir:
        with open(path) as file:
            macro = None
            for line in file:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    size[macro] = (float(fields[1]), float(fields[3]))
    return size


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    final_def, start_def, cell_list, out_prefix = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
    lefs = sys.argv[5:]
    final, die, units = components(final_def)
    start, _, _ = components(start_def)
    size = sizes(lefs)
    added, removed = set(), set()
    with open(cell_list) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "added":
                added.add(fields[1].replace("\\", ""))
            elif fields and fields[0] == "removed":
                removed.add(fields[1].replace("\\", ""))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("tical")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["die", "cells", "macros", "added", "removed"], start=1)}
    left, bottom, right, top_edge = die
    edge = 200
    for box in ((left, bottom, right, bottom + edge), (left, top_edge - edge, right, top_edge),
                (left, bottom, left + edge, top_edge), (right - edge, bottom, right, top_edge)):
        top.shapes(layers["die"]).insert(db.Box(*box))

    def draw(table, names, layer):
        for name in names:
            master, x, y, orient = table[name]
            if master.startswith(("FILLER", "TAPCELL")):
                continue
            width, height = size.get(master, (0.2, 0.27))
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            top.shapes(layers[layer]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))

    macros = [name for name, entry in final.items() if entry[0].startswith("fake")]
    draw(final, [name for name in final if name not in added and name not in macros], "cells")
    draw(final, macros, "macros")
    draw(final, sorted(added & set(final)), "added")
    draw(start, sorted(removed & set(start)), "removed")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for name, color, pattern in (("die", 0x101010, 0), ("cells", 0xd0d0d0, 0), ("macros", 0x606060, 0),
                                 ("removed", 0x2050ff, 0), ("added", 0xe02020, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[name] + 1}/0@{index + 1}"
        properties.source_layer_index = layers[name]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
    view.save_image(f"{out_prefix}_die.png", 1600, 820)

    # Busy areas: the 40 x 24 um windows around the densest groups of added cells
    points = [(final[name][1] / units, final[name][2] / units) for name in added if name in final]
    windows = []
    for _ in range(2):
        best, centre = -1, None
        for x, y in points:
            count = sum(1 for px, py in points if abs(px - x) < 20 and abs(py - y) < 12)
            if count > best:
                best, centre = count, (x, y)
        windows.append((centre, best))
        points = [(px, py) for px, py in points if abs(px - centre[0]) >= 40 or abs(py - centre[1]) >= 24]
        if not points:
            break
    for number, ((x, y), count) in enumerate(windows, start=1):
        view.zoom_box(db.DBox(x - 20, y - 12, x + 20, y + 12))
        view.save_image(f"{out_prefix}_area{number}.png", 1200, 720)
        print(f"area {number}: {count} added cells around ({x:.1f}, {y:.1f}) um")


if __name__ == "__main__":
    main()
