"""usage: spef_filter.py SPEF NET_LIST OUT"""
# Copies a SPEF without the nets named in NET_LIST, so that the ECO stage
# times the nets whose pins changed on estimates and every other net on the
# release's extraction.
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, net_list, target = sys.argv[1:]
    with open(net_list) as file:
        dropped_names = {plain(line.strip()) for line in file if line.strip()}

    index_of = {}
    dropped = set()
    kept_nets = 0
    with open(source) as file, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in file:
            fields = line.split(None, 1)
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and len(fields) == 2 and fields[0][1:].isdigit():
                index_of[fields[0]] = plain(fields[1].strip())
            elif in_map and line.strip():
                in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                name = line.split()[1]
                name = index_of.get(name, plain(name))
                skipping = name in dropped_names
                if skipping:
                    dropped.add(name)
                else:
                    kept_nets += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    missing = dropped_names - dropped
    print(f"spef_filter: {kept_nets} nets kept, {len(dropped)} dropped, {len(missing)} listed nets not in the SPEF (new nets)")


if __name__ == "__main__":
    main()
