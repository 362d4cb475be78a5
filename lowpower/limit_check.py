#!/usr/bin/env python3
# Upper limits on figures that the own checks print as "NAME VALUE ..." lines

import sys


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 != 0:
        print("usage: limit_check.py LOG NAME LIMIT [NAME LIMIT ...]")
        return 2
    log = sys.argv[1]
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        print(f"LIMIT CHECK FAIL: {log}: {error}")
        return 1
    failed = False
    for name, limit in zip(sys.argv[2::2], sys.argv[3::2]):
        found = [line.split() for line in lines if line.split()[:len(name.split())] == name.split()]
        if len(found) != 1:
            print(f"LIMIT CHECK FAIL: {len(found)} lines '{name} ...' in {log}, expected one")
            failed = True
            continue
        try:
            value = float(found[0][len(name.split())])
        except (IndexError, ValueError):
            print(f"LIMIT CHECK FAIL: no figure after '{name}' in {log}")
            failed = True
            continue
        result = "PASS" if value <= float(limit) else "FAIL"
        failed |= result == "FAIL"
        print(f"{name} {value:g} max {limit} {result}")
    print("LIMIT CHECK FAIL" if failed else "LIMIT CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
