#!/usr/bin/env python3
"""Netlist with one AND2 turned into an OR2, and the check of its ECO plan."""

import argparse
import json
import re
import sys

GATE = "ctrl/_397_"
OLD_MASTER = "AND2x2_ASAP7_75t_R"
NEW_MASTER = "OR2x2_ASAP7_75t_R"

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)")
SEQUENTIAL = ("DFF", "SDF", "ICG", "fake")


def plain(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


def base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def fan_out(text, gate):
    """Gates and register pins reached from the gate's output through gates only."""
    loads = {}
    outputs = {}
    for master, name, body in INSTANCE.findall(text):
        name = plain(name)
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                continue
            if pin in ("Y", "QN"):
                outputs[name] = plain(net)
            else:
                loads.setdefault(plain(net), []).append((name, master, pin))
    gates = set()
    roots = set()
    stack = [outputs[gate]]
    while stack:
        for name, master, pin in loads.get(stack.pop(), []):
            if master.startswith(SEQUENTIAL):
                roots.add("%s/%s" % (base(name), pin))
            elif name not in gates:
                gates.add(name)
                stack.append(outputs[name])
    return gates, roots


def eco_name(name):
    return "eco_" + re.sub(r"[^\w\[\]]", "_", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="netlist of the unchanged synthesis")
    parser.add_argument("damaged", nargs="?", help="where to write the damaged copy")
    parser.add_argument("--check", metavar="PLAN", help="check the plan made from the damaged copy")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()

    # Damaged copy
    if not arguments.check:
        line = " %s \\%s " % (OLD_MASTER, GATE)
        if text.count(line) != 1:
            sys.exit("%s is not a single %s in %s" % (GATE, OLD_MASTER, arguments.source))
        with open(arguments.damaged, "w") as handle:
            handle.write(text.replace(line, " %s \\%s " % (NEW_MASTER, GATE)))
        return 0

    # Plan against the fan-out
    gates, roots = fan_out(text, GATE)
    with open(arguments.check) as handle:
        plan = json.load(handle)
    changed = {entry["root"] for entry in plan["rewire"]}
    copied = {re.sub(r"_\d+$", "", cell["name"]) for cell in plan["cells"]}
    allowed = {eco_name(name) for name in gates | {GATE}}
    failures = []
    if changed != roots:
        failures.append("changed roots %s, fan-out registers %s" % (sorted(changed), sorted(roots)))
    if eco_name(GATE) not in copied or not copied <= allowed:
        failures.append("copied cells %s, fan-out of %s %s" % (sorted(copied), GATE, sorted(allowed)))
    if plan["registers"] or plan["removed_registers"] or plan["summary"]["new"]:
        failures.append("registers added or removed")
    for failure in failures:
        print("FAIL " + failure)
    if not failures:
        print("PASS %d changed roots, %d cells copied of %d in the fan-out"
              % (len(changed), len(plan["cells"]), len(allowed)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
