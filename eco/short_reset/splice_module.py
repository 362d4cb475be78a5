#!/usr/bin/env python3
"""Netlist of release 1.5: release 1.2's synthesized netlist with one module
taken from the synthesis of the repaired RTL.

Synthesis keeps every module's boundary, but it maps a module by names that
are counted across the whole design, so a change to one module changes the
mapping of modules whose RTL is the same (the skew and trim lanes, the
aligner and the capture buffer among them). This script takes release 1.2's
hierarchical netlist and puts in the named module from the repaired netlist,
so that every other module keeps release 1.2's cells. It stops, writing
nothing, unless:

- both netlists hold the same modules in the same order;
- the named module occurs once in each, with the same header and the same
  port declarations (names, directions and widths);
- the repaired module instantiates no module of the design;
- every file that the RTL patch changes is the module's own source file,
  as its src attribute names it, so that no other module's RTL differs.

Whether the result does what the repaired RTL says is for sign-off's
equivalence check, which compares the flat netlist with that RTL.
"""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\S+)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\b")
SRC = re.compile(r'^\(\*\s*src\s*=\s*"([^":]*)')


def fail(message):
    print(f"splice_module: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_modules(path):
    """Modules in file order: name -> (first line, last line, lines)."""
    with open(path) as handle:
        lines = handle.readlines()
    modules = {}
    order = []
    current = None
    start = None
    for index, line in enumerate(lines):
        match = MODULE.match(line)
        if match:
            if current is not None:
                fail(f"{path}: module {match.group(1)} starts inside {current}")
            current = match.group(1)
            start = index
            # The module's attributes stand on the lines just above it
            while start > 0 and lines[start - 1].startswith("(*"):
                start -= 1
        elif line.startswith("endmodule"):
            if current is None:
                fail(f"{path}: endmodule without a module at line {index + 1}")
            if current in modules:
                fail(f"{path}: module {current} occurs more than once")
            modules[current] = (start, index, lines[start:index + 1])
            order.append(current)
            current = None
    if current is not None:
        fail(f"{path}: module {current} has no endmodule")
    if not order:
        fail(f"{path}: no module found")
    return lines, modules, order


def header(module_lines):
    """The module line and its port declarations, without attributes."""
    kept = []
    for line in module_lines:
        if MODULE.match(line) or PORT.match(line):
            kept.append(" ".join(line.split()))
    return kept


def source_file(module_lines, name):
    for line in module_lines:
        if MODULE.match(line):
            break
        match = SRC.match(line)
        if match:
            return match.group(1).split("/")[-1]
    fail(f"module {name} has no src attribute")


def instantiated(module_lines, names):
    """Design modules that the module instantiates."""
    found = set()
    for line in module_lines:
        words = line.split()
        if len(words) >= 2 and words[0] in names:
            found.add(words[0])
    return found


def patched_files(patch):
    files = set()
    with open(patch) as handle:
        for line in handle:
            if line.startswith("+++ ") or line.startswith("--- "):
                path = line[4:].split("\t")[0].strip()
                if path != "/dev/null":
                    files.add(path.split("/")[-1])
    if not files:
        fail(f"{patch} changes no file")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="release 1.2's hierarchical netlist")
    parser.add_argument("--repaired", required=True, help="hierarchical netlist of the repaired RTL")
    parser.add_argument("--module", required=True, help="module to take from the repaired netlist")
    parser.add_argument("--patch", required=True, help="the RTL patch between the two")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_lines, base, base_order = read_modules(args.base)
    _, repaired, repaired_order = read_modules(args.repaired)
    if base_order != repaired_order:
        fail("the two netlists hold different modules or a different order")
    if args.module not in base:
        fail(f"module {args.module} is not in {args.base}")
    old = base[args.module][2]
    new = repaired[args.module][2]
    if header(old) != header(new):
        fail(f"module {args.module} has other ports in the repaired netlist")
    names = set(base_order)
    inner = instantiated(new, names)
    if inner:
        fail(f"the repaired {args.module} instantiates design modules: {' '.join(sorted(inner))}")
    source = source_file(new, args.module)
    changed = patched_files(args.patch)
    if changed != {source}:
        fail(f"the patch changes {' '.join(sorted(changed))}, not only {source}")

    start, end, _ = base[args.module]
    out_lines = base_lines[:start] + new + base_lines[end + 1:]
    with open(args.out, "w") as handle:
        handle.writelines(out_lines)
    kept = len(base_order) - 1
    print(f"splice_module: {args.module} taken from {args.repaired} "
          f"({sum(1 for line in new if line.strip().endswith(');'))} statements ending ');' "
          f"against {sum(1 for line in old if line.strip().endswith(');'))}); {kept} modules kept from {args.base}")


if __name__ == "__main__":
    main()
