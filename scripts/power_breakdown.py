#!/usr/bin/env python3
# Standard-cell power of a sign-off run by group, component and class

import argparse
import hashlib
import json
import math
import re
import shlex
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FIGURES = ["power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "internal_power_mw", "switching_power_mw", "pad_power_mw"]

# Sign-off's figures are sums of the same per-instance doubles, so they agree
# with ours to rounding. One microwatt is far below any figure we quote.
TOLERANCE_MW = 0.001

CLASSES_COLUMNS = ["instance", "master", "class", "kind", "unit", "loads", "wire_ff", "pin_ff", "hpwl_um",
                   "scan_hop_um", "smaller_sizes", "leakage_typical_w", "leakage_slow_w"]
INSTANCES_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL_CLASSES = ["tree", "gate", "flop", "hold", "repair", "logic"]
GROUPS = {"clock network": ["tree", "gate"], "sequential": ["flop"],
          "combinational": ["hold", "repair", "logic"]}
GROUP_FIGURES = {"clock network": "clock_power_mw", "sequential": "sequential_power_mw",
                 "combinational": "combinational_power_mw"}
HOLD_KINDS = ["macro pins", "scan paths", "mixed with scan", "gate enables", "registers", "ports", "mixed",
              "no endpoint"]
TREE_KINDS = ["trunk and branches", "macro feeds", "leaf", "delay pads"]
CLASS_LABELS = {"tree": "tree buffers", "gate": "region gates", "flop": "flops", "hold": "hold buffers",
                "repair": "repair buffers", "logic": "logic"}


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path, columns):
    if not path.is_file():
        raise Failure(f"{path} not found")
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path}: header is {header}, expected {columns}")
        for line_number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path} line {line_number}: {len(fields)} fields, expected {len(columns)}")
            yield line_number, fields


def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        raise Failure(f"{path} not found")
    try:
        figures = json.loads(path.read_text()).get("figures", {})
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    result = {}
    for name in FIGURES:
        if name not in figures or not isinstance(figures[name], (int, float)):
            raise Failure(f"{path} has no figure {name}")
        result[name] = float(figures[name])
    return result


def read_instances(run):
    path = run / "power" / "instances.tsv"
    instances = {}
    for line_number, fields in read_table(path, INSTANCES_COLUMNS):
        where = f"{path} line {line_number}"
        name, cell = fields[0], fields[1]
        if name in instances:
            raise Failure(f"{where}: {name} is listed twice")
        instances[name] = (cell, *(number(text, where) for text in fields[2:]))
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_classes(path):
    rows = {}
    for line_number, fields in read_table(path, CLASSES_COLUMNS):
        where = f"{path} line {line_number}"
        row = dict(zip(CLASSES_COLUMNS, fields))
        if row["instance"] in rows:
            raise Failure(f"{where}: {row['instance']} is listed twice")
        if row["class"] in CELL_CLASSES:
            for column in CLASSES_COLUMNS[5:]:
                row[column] = number(row[column], f"{where}, {column}")
        elif row["class"] not in ("macro", "physical"):
            raise Failure(f"{where}: unknown class '{row['class']}'")
        rows[row["instance"]] = row
    return rows


def read_macro_power(limits):
    if not limits.is_file():
        raise Failure(f"{limits} not found")
    table = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw")
    if not table:
        raise Failure(f"{limits} has no [power.macro_mw] table")
    return {master: float(value) for master, value in table.items()}


class Sums:
    def __init__(self):
        self.count = 0
        self.internal = 0.0
        self.switching = 0.0
        self.wire = 0.0
        self.leakage = 0.0
        self.total = 0.0
        self.leakage_typical = 0.0
        self.leakage_slow = 0.0
        self.loads = 0.0

    def add(self, power, row):
        internal, switching, leakage, total = power
        capacitance = row["wire_ff"] + row["pin_ff"]
        self.count += 1
        self.internal += internal * 1e3
        self.switching += switching * 1e3
        self.wire += switching * 1e3 * row["wire_ff"] / capacitance if capacitance > 0 else 0.0
        self.leakage += leakage * 1e3
        self.total += total * 1e3
        self.leakage_typical += row["leakage_typical_w"] * 1e3
        self.leakage_slow += row["leakage_slow_w"] * 1e3
        self.loads += row["loads"]

    def merge(self, other):
        for name in vars(self):
            setattr(self, name, getattr(self, name) + getattr(other, name))
        return self

    def wire_percent(self):
        return 100.0 * self.wire / self.switching if self.switching > 0 else 0.0


def drive(master):
    match = re.search(r"x(\d*p?\d+)[a-z]*_ASAP7", master)
    if not match:
        raise Failure(f"{master} has no drive size in its name")
    size = match.group(1).replace("p", ".")
    return float("0" + size if size.startswith(".") else size)


def breakdown(run, classes_path, limits):
    """Join one run's sign-off power with its class TSV and check that they add up."""
    run = Path(run)
    figures = read_figures(run)
    instances = read_instances(run)
    rows = read_classes(Path(classes_path))
    macro_power = read_macro_power(Path(limits))

    # Join, both ways
    for name in instances:
        if name not in rows:
            raise Failure(f"instance {name} of {run}/power/instances.tsv has no row in the classes ({classes_path})")
    for name, row in rows.items():
        if name not in instances:
            raise Failure(f"{name} of the classes ({classes_path}) has no row in {run}/power/instances.tsv")
        if instances[name][0] != row["master"]:
            raise Failure(f"{name} is {instances[name][0]} in {run}/power/instances.tsv but {row['master']} "
                          f"in the classes, so they are not from one database")

    # Macros
    add_on = 0.0
    macro_rows = 0.0
    macros = []
    for name, row in rows.items():
        is_macro = row["master"] in macro_power
        if is_macro and row["class"] != "macro":
            raise Failure(f"macro {name} ({row['master']}) is counted as a cell (class {row['class']})")
        if row["class"] == "macro":
            macros.append((name, row["master"], row["class"], instances[name][1:]))
            add_on += macro_power.get(row["master"], 0.0)
            macro_rows += instances[name][4] * 1e3
    if not macros:
        raise Failure(f"no macro in the classes ({classes_path})")
    if abs(figures["macro_power_mw"] - macro_rows - add_on) > TOLERANCE_MW:
        raise Failure(f"macro_power_mw {figures['macro_power_mw']:.4f} mW is not the macros' rows "
                      f"({macro_rows:.4f} mW) plus their {add_on:.3f} mW from power.macro_mw")

    # Cells
    by_class = defaultdict(Sums)
    scan = {"span_um": 0.0, "hop_um": 0.0, "hop_wire_mw": 0.0}
    physical = [0, 0.0, 0.0, 0.0, 0.0]
    for name, row in rows.items():
        power = instances[name][1:]
        if row["class"] == "physical":
            physical[0] += 1
            for column in range(4):
                physical[column + 1] += power[column] * 1e3
            continue
        if row["class"] == "macro":
            continue
        if power[1] > 0 and row["wire_ff"] + row["pin_ff"] <= 0:
            raise Failure(f"{name} has switching power but no load in the classes, so its wire share is unknown")
        if row["class"] == "tree":
            key = ("tree", row["kind"])
        elif row["class"] == "hold":
            key = ("hold", row["kind"])
        elif row["class"] == "repair":
            key = ("repair", row["kind"])
        elif row["class"] == "logic":
            key = ("logic", row["unit"])
        else:
            key = (row["class"], "")
        by_class[key].add(power, row)
        if row["class"] == "tree" and row["kind"] == "leaf":
            by_class[("leaf master", row["master"])].add(power, row)
        if row["class"] == "logic" and row["smaller_sizes"] > 0:
            by_class[("smaller size", "")].add(power, row)
        if row["class"] == "flop":
            scan["span_um"] += row["hpwl_um"]
            scan["hop_um"] += row["scan_hop_um"]
            if row["hpwl_um"] > 0 and power[1] > 0:
                # Wire switching in proportion to the span that the hop adds
                scan["hop_wire_mw"] += (power[1] * 1e3 * row["wire_ff"] / (row["wire_ff"] + row["pin_ff"])
                                        * row["scan_hop_um"] / row["hpwl_um"])
    if physical[4] > TOLERANCE_MW:
        raise Failure(f"taps, fill and decaps carry {physical[4]:.4f} mW in instances.tsv")

    cells = figures["power_mw"] - figures["macro_power_mw"]
    total = Sums()
    classes = {}
    for cell_class in CELL_CLASSES:
        classes[cell_class] = Sums()
        for key, sums in by_class.items():
            if key[0] == cell_class:
                classes[cell_class].merge(sums)
        total.merge(classes[cell_class])
    if abs(total.total - cells) > TOLERANCE_MW:
        raise Failure(f"the classes add up to {total.total:.4f} mW, {total.total - cells:+.4f} mW from "
                      f"power_mw - macro_power_mw = {cells:.4f} mW (tolerance {TOLERANCE_MW} mW)")

    # Sign-off's own splits
    for figure, column in (("internal_power_mw", 1), ("switching_power_mw", 2), ("leakage_power_mw", 3)):
        summed = sum(power[column] for power in instances.values()) * 1e3
        if abs(figures[figure] - summed) > TOLERANCE_MW:
            raise Failure(f"{figure} {figures[figure]:.4f} mW is not the sum of its column in instances.tsv "
                          f"({summed:.4f} mW)")
    groups = {}
    for group, members in GROUPS.items():
        groups[group] = Sums()
        for member in members:
            groups[group].merge(classes[member])
        if abs(groups[group].total - figures[GROUP_FIGURES[group]]) > TOLERANCE_MW:
            raise Failure(f"the {group} classes ({'+'.join(members)}) add up to {groups[group].total:.4f} mW "
                          f"but {GROUP_FIGURES[group]} is {figures[GROUP_FIGURES[group]]:.4f} mW")
    if figures["pad_power_mw"] > TOLERANCE_MW:
        raise Failure(f"pad_power_mw is {figures['pad_power_mw']:.4f} mW, and the block has no pad cells")

    return {"run": str(run), "figures": figures, "cells": cells, "add_on": add_on, "macros": len(macros),
            "macro_rows": macros, "physical": physical, "total": total, "classes": classes, "groups": groups,
            "detail": by_class, "scan": scan}


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def class_parts(result):
    """Each class with its kinds or units, in the order of the class table."""
    detail = result["detail"]
    for cell_class in CELL_CLASSES:
        found = [key[1] for key in detail if key[0] == cell_class and key[1]]
        listed = {"tree": TREE_KINDS, "hold": HOLD_KINDS}.get(cell_class, [])
        ranked = sorted((part for part in found if part not in listed),
                        key=lambda part: -detail[(cell_class, part)].total)
        parts = [part for part in listed if part in found] + ranked
        yield cell_class, result["classes"][cell_class], [(part, detail[(cell_class, part)]) for part in parts]


def class_lines(result):
    """(label, Sums) rows of the class table, in order."""
    lines = []
    for cell_class, sums, parts in class_parts(result):
        lines.append((CLASS_LABELS[cell_class], sums))
        lines += [(f"  {part}", part_sums) for part, part_sums in parts]
    lines.append(("cells", result["total"]))
    return lines


# Summary of a run
# It lets a run be compared after its folder is gone, so every identity that
# the breakdown checks is checked again whenever a summary is read.
SUMMARY_FORMAT = "tical power summary 1"
RECORD_FIELDS = {"count": "count", "total_mw": "total", "internal_mw": "internal", "switching_mw": "switching",
                 "wire_mw": "wire", "leakage_tt_mw": "leakage", "leakage_tt_own_mw": "leakage_typical",
                 "leakage_ss_own_mw": "leakage_slow"}
COMPONENTS = {"internal_power_mw": "internal_mw", "switching_power_mw": "switching_mw",
              "leakage_power_mw": "leakage_tt_mw"}
POWER_FIELDS = ["internal_mw", "switching_mw", "leakage_tt_mw", "total_mw"]
DIGITS = 7


def record(sums):
    data = {key: sums.count if key == "count" else round(getattr(sums, name), DIGITS)
            for key, name in RECORD_FIELDS.items()}
    data["wire_percent"] = round(sums.wire_percent(), 2)
    return data


def power_record(power, count=None):
    data = {} if count is None else {"count": count}
    for key, value in zip(POWER_FIELDS, power):
        data[key] = round(value, DIGITS)
    return data


def database_identity(run, inputs):
    path = run / "layout" / "final.odb"
    if not path.is_file():
        return {"file": None, "sha256": None}
    digest = hashlib.sha256()
    with open(path, "rb") as database:
        for block in iter(lambda: database.read(1 << 20), b""):
            digest.update(block)
    sha256 = digest.hexdigest()
    # Sign-off copies the database that it was given, so name that one.
    source = next((name for name, value in inputs.items() if value == sha256 and name.endswith(".odb")), str(path))
    return {"file": source, "sha256": sha256}


def summarize(result, classes_path, limits, generated=None):
    run = Path(result["run"])
    report = json.loads((run / "report.json").read_text())
    summary = {"format": SUMMARY_FORMAT}
    if generated:
        summary["generated"] = generated
    summary.update({
        "run": result["run"],
        "signoff": {"name": report.get("name"), "version": report.get("version")},
        "database": database_identity(run, report.get("inputs", {})),
        "classes_file": str(classes_path),
        "limits": str(limits),
        "tolerance_mw": TOLERANCE_MW,
        "figures": result["figures"],
        "cells_mw": round(result["cells"], DIGITS),
        "macros": {
            "count": result["macros"],
            "add_on_mw": round(result["add_on"], DIGITS),
            "instances": [{"instance": name, "master": master, "class": cell_class,
                           **power_record([value * 1e3 for value in power])}
                          for name, master, cell_class, power in result["macro_rows"]],
        },
        "physical": power_record(result["physical"][1:], result["physical"][0]),
        "all_cells": record(result["total"]),
        "groups": {group: record(sums) for group, sums in result["groups"].items()},
        "cell_classes": {},
    })
    for cell_class, sums, parts in class_parts(result):
        summary["cell_classes"][cell_class] = record(sums)
        summary["cell_classes"][cell_class]["parts"] = {part: record(part_sums) for part, part_sums in parts}
    return summary


def dump_summary(value, indent=""):
    """JSON with one line for each table of plain values."""
    nested = isinstance(value, (dict, list)) and any(isinstance(item, (dict, list)) for item in
                                                       (value.values() if isinstance(value, dict) else value))
    if not nested:
        return json.dumps(value)
    inner = indent + " "
    if isinstance(value, dict):
        items = [f"{inner}{json.dumps(key)}: {dump_summary(item, inner)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + indent + "}"
    items = [f"{inner}{dump_summary(item, inner)}" for item in value]
    return "[\n" + ",\n".join(items) + "\n" + indent + "]"


def summary_lines(summary):
    """(label, record) rows of the class table of a summary, in order."""
    lines = []
    for cell_class in CELL_CLASSES:
        entry = summary["cell_classes"][cell_class]
        lines.append((CLASS_LABELS[cell_class], entry))
        lines += [(f"  {part}", part_entry) for part, part_entry in entry["parts"].items()]
    lines.append(("cells", summary["all_cells"]))
    return lines


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def check_record(entry, where, fields):
    if not isinstance(entry, dict):
        raise Failure(f"{where} is not a table")
    for field in fields:
        if not is_number(entry.get(field)):
            raise Failure(f"{where} has no number {field}")


def check_adds_up(parts, whole, what, where):
    """Every field of the whole is the sum of the parts' (counts exactly)."""
    for field in RECORD_FIELDS:
        summed = sum(part[field] for part in parts)
        if field == "count" and summed != whole[field]:
            raise Failure(f"{where}: {what} count {whole[field]} cells, its parts {summed}")
        if field != "count" and abs(summed - whole[field]) > TOLERANCE_MW:
            raise Failure(f"{where}: {what} {field} is {whole[field]:.4f} mW, its parts add up to {summed:.4f} mW")


def check_summary(summary, limits, where):
    """Check a summary's identities again, as the breakdown checked its run."""
    if not isinstance(summary, dict) or summary.get("format") != SUMMARY_FORMAT:
        raise Failure(f"{where} is not a power summary (format '{SUMMARY_FORMAT}')")

    figures = summary.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{where} has no figures")
    for name in FIGURES:
        if not is_number(figures.get(name)):
            raise Failure(f"{where} has no figure {name}")

    # Macros
    macro_power = read_macro_power(Path(limits))
    macros = summary.get("macros")
    if not isinstance(macros, dict) or not isinstance(macros.get("instances"), list):
        raise Failure(f"{where} has no macro rows")
    add_on = 0.0
    macro_rows = [0.0] * 4
    count = 0
    for entry in macros["instances"]:
        check_record(entry, f"{where}, a macro row", POWER_FIELDS)
        name, master, cell_class = entry.get("instance"), entry.get("master"), entry.get("class")
        if master in macro_power and cell_class != "macro":
            raise Failure(f"{where}: macro {name} ({master}) is counted as a cell (class {cell_class})")
        if cell_class != "macro":
            raise Failure(f"{where}: {name} ({master}) is listed with the macros but is of class {cell_class}")
        count += 1
        add_on += macro_power.get(master, 0.0)
        for index, field in enumerate(POWER_FIELDS):
            macro_rows[index] += entry[field]
    if count == 0:
        raise Failure(f"{where}: no macro in the macro rows")
    if macros.get("count") != count:
        raise Failure(f"{where}: the macro count is {macros.get('count')}, with {count} macro rows")
    if abs(figures["macro_power_mw"] - macro_rows[3] - add_on) > TOLERANCE_MW:
        raise Failure(f"{where}: macro_power_mw {figures['macro_power_mw']:.4f} mW is not the macros' rows "
                      f"({macro_rows[3]:.4f} mW) plus their {add_on:.3f} mW from power.macro_mw of {limits}")

    physical = summary.get("physical")
    check_record(physical, f"{where}, physical", POWER_FIELDS)
    if physical["total_mw"] > TOLERANCE_MW:
        raise Failure(f"{where}: taps, fill and decaps carry {physical['total_mw']:.4f} mW")

    # Cells
    cells = summary.get("cells_mw")
    if not is_number(cells):
        raise Failure(f"{where} has no cells_mw")
    expected = figures["power_mw"] - figures["macro_power_mw"]
    if abs(cells - expected) > TOLERANCE_MW:
        raise Failure(f"{where}: cells_mw {cells:.4f} mW is not power_mw - macro_power_mw = {expected:.4f} mW "
                      f"(tolerance {TOLERANCE_MW} mW)")
    all_cells = summary.get("all_cells")
    check_record(all_cells, f"{where}, all_cells", RECORD_FIELDS)
    classes = summary.get("cell_classes")
    if not isinstance(classes, dict) or sorted(classes) != sorted(CELL_CLASSES):
        raise Failure(f"{where}: cell_classes must be exactly {', '.join(CELL_CLASSES)}")
    for cell_class in CELL_CLASSES:
        entry = classes[cell_class]
        check_record(entry, f"{where}, class {cell_class}", RECORD_FIELDS)
        if not isinstance(entry.get("parts"), dict):
            raise Failure(f"{where}: class {cell_class} has no parts")
        for part, part_entry in entry["parts"].items():
            check_record(part_entry, f"{where}, {cell_class} {part}", RECORD_FIELDS)
        if entry["parts"]:
            check_adds_up(list(entry["parts"].values()), entry, f"class {cell_class}", where)
    summed = sum(classes[cell_class]["total_mw"] for cell_class in CELL_CLASSES)
    if abs(summed - expected) > TOLERANCE_MW:
        raise Failure(f"{where}: the classes add up to {summed:.4f} mW, {summed - expected:+.4f} mW from "
                      f"power_mw - macro_power_mw = {expected:.4f} mW (tolerance {TOLERANCE_MW} mW)")
    check_adds_up([classes[cell_class] for cell_class in CELL_CLASSES], all_cells, "all_cells", where)

    # Sign-off's own splits
    for figure, field in COMPONENTS.items():
        summed = all_cells[field] + macro_rows[POWER_FIELDS.index(field)] + physical[field]
        if abs(figures[figure] - summed) > TOLERANCE_MW:
            raise Failure(f"{where}: {figure} {figures[figure]:.4f} mW is not the cells', macros' and taps' "
                          f"{field} ({summed:.4f} mW)")
    groups = summary.get("groups")
    if not isinstance(groups, dict):
        raise Failure(f"{where} has no groups")
    for group, members in GROUPS.items():
        check_record(groups.get(group), f"{where}, group {group}", RECORD_FIELDS)
        check_adds_up([classes[member] for member in members], groups[group], f"group {group}", where)
        if abs(groups[group]["total_mw"] - figures[GROUP_FIGURES[group]]) > TOLERANCE_MW:
            raise Failure(f"{where}: the {group} classes ({'+'.join(members)}) add up to "
                          f"{groups[group]['total_mw']:.4f} mW but {GROUP_FIGURES[group]} is "
                          f"{figures[GROUP_FIGURES[group]]:.4f} mW")
    if figures["pad_power_mw"] > TOLERANCE_MW:
        raise Failure(f"{where}: pad_power_mw is {figures['pad_power_mw']:.4f} mW, and the block has no pad cells")
    return summary


def read_summary(path, limits):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} not found")
    try:
        summary = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    return check_summary(summary, limits, str(path))


def print_breakdown(result, classes_path):
    figures = result["figures"]
    cells = result["cells"]
    print(f"sign-off run {result['run']}, classes {classes_path}")
    print()
    print("Sign-off figures (TT, func, the sustained workload's busy window)")
    for name in FIGURES:
        print(f"  {name:24s} {figures[name]:9.3f}")
    print(f"  cells = power_mw - macro_power_mw  {cells:.3f} mW")
    print(f"  macros: {result['macros']}, their power.macro_mw add-on {result['add_on']:.3f} mW "
          f"(in power_mw and macro_power_mw, in no row of instances.tsv)")
    print()

    print("By group (mW)")
    print(f"  {'group':16s} {'total':>8s} {'share':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} "
          f"{'wire':>6s}")
    for group, sums in result["groups"].items():
        print(f"  {group:16s} {sums.total:8.3f} {percent(sums.total, cells):6.1f}% {sums.internal:9.3f} "
              f"{sums.switching:9.3f} {sums.leakage:8.4f} {sums.wire_percent():5.1f}%")
    print()

    total = result["total"]
    print("By component, cells only (mW)")
    print(f"  internal                   {total.internal:8.3f}  {percent(total.internal, cells):5.1f}%")
    print(f"  switching                  {total.switching:8.3f}  {percent(total.switching, cells):5.1f}%")
    print(f"    wire                     {total.wire:8.3f}  {total.wire_percent():5.1f}% of switching")
    print(f"    pins                     {total.switching - total.wire:8.3f}")
    print(f"  leakage TT (sign-off)      {total.leakage:8.4f}  {percent(total.leakage, cells):5.1f}%")
    print(f"  leakage TT (own, OpenSTA)  {total.leakage_typical:8.4f}")
    print(f"  leakage SS (own, OpenSTA)  {total.leakage_slow:8.4f}")
    print()

    print("By class (mW)")
    print(f"  {'class':26s} {'cells':>6s} {'total':>8s} {'share':>7s} {'internal':>9s} {'switching':>9s} "
          f"{'wire':>6s} {'leak TT':>8s} {'leak SS':>8s}")
    for label, sums in class_lines(result):
        print(f"  {label:26s} {sums.count:6d} {sums.total:8.3f} {percent(sums.total, cells):6.1f}% "
              f"{sums.internal:9.3f} {sums.switching:9.3f} {sums.wire_percent():5.1f}% {sums.leakage:8.4f} "
              f"{sums.leakage_slow:8.4f}")
    print()

    detail = result["detail"]
    print("Lever inputs")
    leaves = detail.get(("tree", "leaf"), Sums())
    drive_units = sum(sums.count * float(drive(key[1])) for key, sums in detail.items() if key[0] == "leaf master")
    print(f"  leaf buffers {leaves.count}, {leaves.loads:.0f} sinks, {leaves.loads / max(leaves.count, 1):.1f} "
          f"sinks each, total drive x{drive_units:.0f}, {leaves.total:.3f} mW ({leaves.internal:.3f} internal, "
          f"{leaves.switching:.3f} switching of which {leaves.wire:.3f} wire)")
    for key in sorted(key for key in detail if key[0] == "leaf master"):
        sums = detail[key]
        print(f"    {key[1]:22s} {sums.count:4d} {sums.loads / sums.count:5.1f} sinks each "
              f"{sums.internal / sums.count * 1e3:7.2f} uW internal each")
    macro_holds = detail.get(("hold", "macro pins"), Sums())
    print(f"  hold buffers at macro pins {macro_holds.count}, {macro_holds.total:.3f} mW, of which internal and "
          f"leakage {macro_holds.internal + macro_holds.leakage:.3f}, pin switching "
          f"{macro_holds.switching - macro_holds.wire:.3f} and wire switching {macro_holds.wire:.3f}")
    flops = result["classes"]["flop"]
    scan = result["scan"]
    print(f"  flop outputs: switching {flops.switching:.3f} mW, wire {flops.wire:.3f} mW; scan hops add "
          f"{scan['hop_um']:.0f} of {scan['span_um']:.0f} um of half-perimeter, about {scan['hop_wire_mw']:.3f} mW "
          f"of the wire")
    smaller = detail.get(("smaller size", ""), Sums())
    print(f"  logic with a smaller size of the same flavour: {smaller.count} cells, {smaller.total:.3f} mW "
          f"({smaller.internal:.3f} internal, {smaller.switching - smaller.wire:.3f} pin switching)")
    print()
    print(f"check: classes {total.total:.4f} mW against cells {cells:.4f} mW, groups against sign-off's, "
          f"components against instances.tsv, tolerance {TOLERANCE_MW} mW: PASS")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of a sign-off run by group, component and class")
    parser.add_argument("run", help="sign-off output folder (report.json, power/instances.tsv)")
    parser.add_argument("--classes",
                        help="class TSV of scripts/power_breakdown.tcl (default RUN/breakdown/classes.tsv)")
    parser.add_argument("--limits", default="signoff/tical.limits.toml", help="limits with [power.macro_mw]")
    parser.add_argument("--summary", help="also write the run's summary JSON to this file")
    parser.add_argument("--made-by", help="make target that writes the summary, named in it")
    arguments = parser.parse_args()
    classes = arguments.classes or str(Path(arguments.run) / "breakdown" / "classes.tsv")
    try:
        result = breakdown(arguments.run, classes, arguments.limits)
        if arguments.summary:
            command = ["python3", sys.argv[0], arguments.run]
            if arguments.classes:
                command += ["--classes", arguments.classes]
            if arguments.limits != parser.get_default("limits"):
                command += ["--limits", arguments.limits]
            command = shlex.join(command + ["--summary", arguments.summary])
            if arguments.made_by:
                command = f"{arguments.made_by}, which runs {command}"
            generated = (f"Generated from sign-off run {arguments.run} by {command}. Generate it again rather "
                         f"than edit it.")
            summary = check_summary(summarize(result, classes, arguments.limits, generated), arguments.limits,
                                    "the new summary")
    except Failure as failure:
        print(f"POWER BREAKDOWN FAIL: {failure}")
        return 1
    print_breakdown(result, classes)
    if arguments.summary:
        Path(arguments.summary).write_text(dump_summary(summary) + "\n")
        print(f"summary written to {arguments.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
