"""usage: frozen_except.py CELL_LIST CONFIG [--write]"""
# The frozen check's exceptions must equal the insertion stage's list of
# removed start cells and new flops, named as the check prints them (dots
# for the hierarchy, no escapes). The check does not judge fill, so the
# fillers that new cells cover are counted here and not listed. --write puts
# the list into the configuration.
import json
import re
import sys
import tomllib

BEGIN = "except = ["
END = "]"


def printed(name):
    return name.replace("\\", "").replace("/", ".")


def wanted(cell_list):
    removed, fill, flops = [], [], []
    with open(cell_list) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "removed":
                removed.append(printed(fields[1]))
            elif fields[0] == "fill_removed":
                fill.append(printed(fields[1]))
            elif fields[0] == "added" and re.match(r"^(SDF|DFF)", fields[2]):
                flops.append(printed(fields[1]))
    if not (removed or flops):
        sys.exit(f"FROZEN EXCEPT FAIL: {cell_list} lists no removed cell and no new flop")
    return sorted(removed), sorted(fill), sorted(flops)


def block(removed, flops):
    lines = [BEGIN]
    for title, names in (("start cells that only the replaced cones used", removed),
                         ("new flops, new sinks of the clock tree", flops)):
        lines.append(f"  # {title}: {len(names)}")
        lines.extend(f"  {json.dumps(name)}," for name in names)
    lines.append(END)
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--write"):
        sys.exit(__doc__)
    cell_list, config = sys.argv[1], sys.argv[2]
    removed, fill, flops = wanted(cell_list)
    expected = removed + flops

    with open(config) as file:
        text = file.read()
    start = text.find("\n" + BEGIN)
    if start < 0:
        sys.exit(f"FROZEN EXCEPT FAIL: no except list in {config}")
    end = text.find("\n" + END + "\n", start)
    if end < 0:
        sys.exit(f"FROZEN EXCEPT FAIL: the except list in {config} is not closed")

    if len(sys.argv) == 4:
        text = text[:start + 1] + block(removed, flops) + text[end + 1 + len(END):]
        with open(config, "w") as file:
            file.write(text)
        print(f"wrote {len(expected)} exceptions to {config}")
        return

    with open(config, "rb") as file:
        listed = tomllib.load(file).get("frozen", {}).get("except", [])
    missing = sorted(set(expected) - set(listed))
    extra = sorted(set(listed) - set(expected))
    print(f"frozen except: {len(removed)} removed, {len(flops)} new flops, {len(fill)} fillers covered (not judged); "
          f"{len(listed)} listed, {len(missing)} missing, {len(extra)} extra")
    for name in missing[:10]:
        print(f"  missing {name}")
    for name in extra[:10]:
        print(f"  extra {name}")
    if missing or extra:
        sys.exit("FROZEN EXCEPT FAIL")
    print("FROZEN EXCEPT PASS")


if __name__ == "__main__":
    main()
