#!/usr/bin/env python3
"""Netlist with a register added, one removed, one renamed and one output inverted, and its plan check."""

import argparse
import json
import re
import sys

PROBE = "apb/core_side/probe$_SDFFE_PP0P_"
TARGET = "apb/core_side/answer_rdata[6]$_DFFE_PP_"
TARGET_DATA = "apb/core_side/_0278_"
RENAMED = ("ctrl/distance_b[0]$_DFF_P_", "ctrl/distance_b[0]$_DFFE_PP_")
REMOVED = "ctrl/write_pointer_previous_b[5]$_DFF_P_"
OUTPUT_DRIVER = ("INVx1_ASAP7_75t_R", "ctrl/_372_", "BUFx2_ASAP7_75t_R")

ADDED = """ wire \\apb/core_side/probe_next ;
 wire \\apb/core_side/probe_q ;
 wire \\apb/core_side/probe_mix ;
 AND2x2_ASAP7_75t_R \\apb/core_side/probe_gate  (.A(out_valid),
    .B(out_data[5]),
    .Y(\\apb/core_side/probe_next ));
 DFFHQNx1_ASAP7_75t_R \\%s  (.CLK(gclk_r0),
    .D(\\apb/core_side/probe_next ),
    .QN(\\apb/core_side/probe_q ));
 OR2x2_ASAP7_75t_R \\apb/core_side/probe_mix_gate  (.A(\\%s ),
    .B(\\apb/core_side/probe_q ),
    .Y(\\apb/core_side/probe_mix ));
""" % (PROBE, TARGET_DATA)


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit("expected exactly one %r" % old)
    return text.replace(old, new)


def edit(text):
    # Added register and its data gate
    text = replace_once(text, "\nendmodule", "\n" + ADDED + "endmodule")
    text = replace_once(text, "\\%s  (.CLK(gclk_r0),\n    .D(\\%s )," % (TARGET, TARGET_DATA),
                        "\\%s  (.CLK(gclk_r0),\n    .D(\\apb/core_side/probe_mix )," % TARGET)

    # Renamed and removed registers
    text = replace_once(text, "\\%s " % RENAMED[0], "\\%s " % RENAMED[1])
    removed = re.search(r" DFFHQNx1_ASAP7_75t_R \\%s  \([^;]*\.QN\(([^)]*)\)\);" % re.escape(REMOVED), text)
    if not removed:
        sys.exit("%s not found" % REMOVED)
    tie = " TIELOx1_ASAP7_75t_R \\ctrl/removed_register_tie  (.L(%s));" % removed.group(1)
    text = text[:removed.start()] + tie + text[removed.end():]

    # Output driver turned from inverter to buffer
    master, name, replacement = OUTPUT_DRIVER
    return replace_once(text, " %s \\%s " % (master, name), " %s \\%s " % (replacement, name))


def check(plan):
    failures = []
    registers = plan["registers"]
    if [entry["name"] for entry in registers] != [PROBE]:
        failures.append("registers to add: %s" % [entry["name"] for entry in registers])
    elif registers[0]["pins"].get("CLK") != {"clock": "gclk_r0"} or "new" not in registers[0]["pins"].get("QN", {}):
        failures.append("pins of %s: %s" % (PROBE, registers[0]["pins"]))
    roots = {entry["root"]: entry for entry in plan["rewire"]}
    for root in ("apb/core_side/answer_rdata[6]/D", "out_valid"):
        if root not in roots:
            failures.append("no rewire for %s" % root)
    if "out_valid" in roots and roots["out_valid"]["pin"] != "A":
        failures.append("out_valid is rewired at %s/%s" % (roots["out_valid"]["instance"], roots["out_valid"]["pin"]))
    if plan["removed_registers"] != [REMOVED]:
        failures.append("removed registers: %s" % plan["removed_registers"])
    masters = sorted(cell["master"] for cell in plan["cells"])
    if "OR2x2_ASAP7_75t_R" not in masters or "AND2x2_ASAP7_75t_R" not in masters:
        failures.append("copied cells: %s" % masters)
    if plan["summary"]["new"] != 1:
        failures.append("new roots: %d" % plan["summary"]["new"])
    for failure in failures:
        print("FAIL " + failure)
    if not failures:
        print("PASS %d changed roots, %d cells copied, %d removed"
              % (len(roots), len(plan["cells"]), len(plan["removed_cells"])))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", nargs="?", help="netlist of the unchanged synthesis")
    parser.add_argument("edited", nargs="?", help="where to write the edited copy")
    parser.add_argument("--check", metavar="PLAN", help="check the plan made from the edited copy")
    arguments = parser.parse_args()
    if arguments.check:
        with open(arguments.check) as handle:
            return check(json.load(handle))
    with open(arguments.source) as handle:
        text = handle.read()
    with open(arguments.edited, "w") as handle:
        handle.write(edit(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
