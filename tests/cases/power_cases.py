#!/usr/bin/env python3
# Damaged copies of a power summary and of a sign-off power run for make power-compare-selftest
#
# The cases are made in the build folder and are not committed. The summary's
# cases need only the committed summary. Files that a run case leaves alone
# are links to the run's own.

import copy
import json
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from power_breakdown import COMPONENTS, GROUP_FIGURES, RECORD_FIELDS, dump_summary

PARTS = ["report.json", "power/instances.tsv", "breakdown/classes.tsv"]
SCALE = 0.85


def make_case(work, name, source, changed):
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    for part in PARTS:
        target = folder / part
        target.parent.mkdir(parents=True, exist_ok=True)
        if part in changed:
            if changed[part] is not None:
                target.write_text(changed[part])
        else:
            target.symlink_to((source / part).resolve())
    return folder


def without_figure(report, name):
    data = json.loads(report)
    del data["figures"][name]
    return json.dumps(data, indent=1)


def edit_rows(text, edit):
    lines = text.splitlines(keepends=True)
    out = [lines[0]]
    for line in lines[1:]:
        fields = line.rstrip("\n").split("\t")
        result = edit(fields)
        if result is not None:
            out.append("\t".join(result) + "\n")
    return "".join(out)


def write_summary(work, name, summary):
    path = work / f"{name}.json"
    path.write_text(dump_summary(summary) + "\n")
    return path


def records(summary):
    yield summary["all_cells"]
    yield from summary["groups"].values()
    for entry in summary["cell_classes"].values():
        yield entry
        yield from entry["parts"].values()


def scaled_summary(summary, source):
    """Every standard cell at 85% of its power, with the figures to match."""
    lower = copy.deepcopy(summary)
    lower["generated"] = f"Made by tests/cases/power_cases.py from {source}, every standard cell at {SCALE:.0%}."
    figures = lower["figures"]
    figures["power_mw"] -= (1 - SCALE) * summary["cells_mw"]
    for figure, field in COMPONENTS.items():
        figures[figure] -= (1 - SCALE) * summary["all_cells"][field]
    for figure in GROUP_FIGURES.values():
        figures[figure] *= SCALE
    lower["cells_mw"] *= SCALE
    for entry in records(lower):
        for field in RECORD_FIELDS:
            if field != "count":
                entry[field] *= SCALE
    return lower


def summary_cases(work, base_path):
    """Cases on the committed summary and an 85% copy of it, which need no build."""
    base = json.loads(base_path.read_text())
    lower = scaled_summary(base, base_path)
    lower_path = write_summary(work, "lower", lower)
    cases = [("summary_lower", "compare", "-", base_path, lower_path, "PASS"),
             ("summary_lower_listed", "compare", "--listed-miss", base_path, lower_path, "PASS"),
             ("summary_same", "compare", "-", base_path, base_path, "above the target of at most 90%"),
             ("summary_same_listed", "compare", "--listed-miss", base_path, base_path, "LISTED")]

    for name, figure, options in (("no_macro_power", "macro_power_mw", "-"),
                                  ("no_power_listed", "power_mw", "--listed-miss")):
        damaged = copy.deepcopy(base)
        del damaged["figures"][figure]
        cases.append((f"summary_{name}", "compare", options, write_summary(work, f"base_{name}", damaged),
                      lower_path, f"has no figure {figure}"))
    damaged = copy.deepcopy(lower)
    del damaged["figures"]["switching_power_mw"]
    cases.append(("summary_new_no_figure", "compare", "-", base_path, write_summary(work, "new_no_figure", damaged),
                  "has no figure switching_power_mw"))

    # The coefficient macro moved into the logic with its power
    damaged = copy.deepcopy(base)
    macro = next(entry for entry in damaged["macros"]["instances"] if entry["master"] == "fakeram_256x64")
    macro["class"] = "logic"
    unit = macro["instance"].split("/")[0]
    logic = damaged["cell_classes"]["logic"]
    for entry in (logic, logic["parts"][unit], damaged["all_cells"], damaged["groups"]["combinational"]):
        entry["count"] += 1
        for field in ("total_mw", "internal_mw", "switching_mw", "leakage_tt_mw"):
            entry[field] += macro[field]
    damaged["cells_mw"] += macro["total_mw"]
    macro_as_cell = write_summary(work, "base_macro_as_cell", damaged)
    cases.append(("summary_macro_as_cell", "compare", "-", macro_as_cell, lower_path, "is counted as a cell"))
    cases.append(("summary_macro_as_cell_listed", "compare", "--listed-miss", macro_as_cell, lower_path,
                  "is counted as a cell"))

    damaged = copy.deepcopy(base)
    damaged["cells_mw"] += 0.1
    cases.append(("summary_cells_off", "compare", "-", write_summary(work, "base_cells_off", damaged), lower_path,
                  "is not power_mw - macro_power_mw"))

    # The skew logic 0.1 mW higher, its class and the cells' total with it
    damaged = copy.deepcopy(base)
    logic = damaged["cell_classes"]["logic"]
    for entry in (logic, logic["parts"]["skew"], damaged["all_cells"]):
        entry["total_mw"] += 0.1
        entry["internal_mw"] += 0.1
    cases.append(("summary_classes_off", "compare", "-", write_summary(work, "base_classes_off", damaged),
                  lower_path, "the classes add up to"))

    damaged = copy.deepcopy(base)
    damaged["macros"]["instances"][0]["total_mw"] -= 0.5
    cases.append(("summary_macro_off", "compare", "-", write_summary(work, "base_macro_off", damaged), lower_path,
                  "is not the macros' rows"))

    not_summary = work / "not_summary.json"
    not_summary.write_text(json.dumps({"figures": base["figures"]}) + "\n")
    cases.append(("summary_not_summary", "compare", "-", not_summary, lower_path, "is not a power summary"))
    cases.append(("summary_missing", "compare", "-", work / "absent.json", lower_path, "absent.json not found"))
    return cases, lower_path


def run_cases(work, source, base_path, lower_path):
    """Cases on damaged copies of a sign-off run folder, beside the summary."""
    report = (source / "report.json").read_text()
    instances = (source / "power/instances.tsv").read_text()
    classes = (source / "breakdown/classes.tsv").read_text()
    figures = json.loads(report)["figures"]

    # Names the damage needs
    macro = logic = hold = None
    for line in classes.splitlines()[1:]:
        fields = line.split("\t")
        if fields[2] == "macro" and macro is None:
            macro = fields[0]
        if fields[2] == "logic" and logic is None:
            logic = fields[0]
        if fields[2] == "hold" and hold is None:
            hold = fields[0]
    if None in (macro, logic, hold):
        raise ValueError(f"the classes of {source} hold no macro, logic cell or hold buffer")

    cases = []

    # Every standard cell at 85% of its power, with the figures to match
    macros = {fields[0] for fields in (line.split("\t") for line in classes.splitlines()[1:]) if fields[2] == "macro"}

    def scaled(fields):
        if fields[0] in macros:
            return fields
        return fields[:2] + [repr(float(value) * SCALE) for value in fields[2:]]

    cell_parts = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0}
    for line in instances.splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] not in macros:
            for index, column in enumerate(cell_parts, start=2):
                cell_parts[column] += float(fields[index]) * 1e3
    lower = json.loads(report)
    cells = figures["power_mw"] - figures["macro_power_mw"]
    lower["figures"]["power_mw"] -= (1 - SCALE) * cells
    for figure, column in (("internal_power_mw", "internal_w"), ("switching_power_mw", "switching_w"),
                           ("leakage_power_mw", "leakage_w")):
        lower["figures"][figure] -= (1 - SCALE) * cell_parts[column]
    for figure in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        lower["figures"][figure] *= SCALE
    folder = make_case(work, "lower", source, {"report.json": json.dumps(lower, indent=1),
                                               "power/instances.tsv": edit_rows(instances, scaled)})
    cases.append(("lower", "compare", "-", source, folder, "PASS"))
    cases.append(("summary_base_run_lower", "compare", "-", base_path, folder, "PASS"))
    cases.append(("run_base_summary_lower", "compare", "-", source, lower_path, "PASS"))

    # The base against itself misses the target
    cases.append(("same", "compare", "-", source, source, "above the target of at most 90%"))
    cases.append(("summary_base_run_same", "compare", "-", base_path, source, "above the target of at most 90%"))
    cases.append(("summary_base_run_same_listed", "compare", "--listed-miss", base_path, source, "LISTED"))

    folder = make_case(work, "no_macro_power", source, {"report.json": without_figure(report, "macro_power_mw")})
    cases.append(("no_macro_power", "compare", "-", source, folder, "has no figure macro_power_mw"))

    folder = make_case(work, "no_power", source, {"report.json": without_figure(report, "power_mw")})
    cases.append(("no_power_in_base", "compare", "-", folder, source, "has no figure power_mw"))
    cases.append(("no_power_in_new_listed", "compare", "--listed-miss", base_path, folder, "has no figure power_mw"))

    folder = make_case(work, "no_instances", source, {"power/instances.tsv": None})
    cases.append(("no_instances", "compare", "-", source, folder, "instances.tsv not found"))

    def macro_as_logic(fields):
        return fields[:2] + ["logic", "-", fields[4], "1", "0.0", "1.0", "0.0", "0.0", "0", "0.0", "0.0"] \
            if fields[0] == macro else fields

    folder = make_case(work, "macro_as_cell", source, {"breakdown/classes.tsv": edit_rows(classes, macro_as_logic)})
    cases.append(("macro_as_cell", "compare", "-", source, folder, "is counted as a cell"))
    cases.append(("macro_as_cell_listed", "compare", "--listed-miss", base_path, folder, "is counted as a cell"))
    cases.append(("macro_as_cell_breakdown", "breakdown", "-", folder, "-", "is counted as a cell"))

    unclassified = edit_rows(classes, lambda fields: None if fields[0] == hold else fields)
    folder = make_case(work, "unclassified", source, {"breakdown/classes.tsv": unclassified})
    cases.append(("unclassified", "compare", "-", source, folder, "has no row in the classes"))

    extra = classes + "\t".join(["ghost", "BUFx2_ASAP7_75t_R", "logic", "-", "top", "1", "0.1", "0.5", "0.0",
                                 "0.0", "0", "1e-11", "1e-10"]) + "\n"
    folder = make_case(work, "extra_class_row", source, {"breakdown/classes.tsv": extra})
    cases.append(("extra_class_row", "compare", "-", source, folder, "ghost of the classes"))

    # One logic cell 0.1 mW higher in instances.tsv alone
    def hotter(fields):
        if fields[0] != logic:
            return fields
        return fields[:2] + [repr(float(fields[2]) + 1e-4), fields[3], fields[4], repr(float(fields[5]) + 1e-4)]

    folder = make_case(work, "cells_off", source, {"power/instances.tsv": edit_rows(instances, hotter)})
    cases.append(("cells_off", "compare", "-", source, folder, "from power_mw - macro_power_mw"))

    # One macro 0.5 mW lower, so the add-on no longer matches
    def cooler(fields):
        if fields[0] != macro:
            return fields
        return fields[:5] + [repr(float(fields[5]) - 5e-4)]

    folder = make_case(work, "macro_off", source, {"power/instances.tsv": edit_rows(instances, cooler)})
    cases.append(("macro_off", "compare", "-", source, folder, "is not the macros' rows"))
    return cases


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: power_cases.py BASE_SUMMARY WORK_DIR [SIGNOFF_RUN]")
        return 1
    base_path = Path(sys.argv[1])
    work = Path(sys.argv[2])
    source = Path(sys.argv[3]) if len(sys.argv) == 4 else None
    if not base_path.is_file():
        print(f"POWER CASES FAIL: {base_path} not found")
        return 1
    if source:
        for part in PARTS:
            if not (source / part).is_file():
                print(f"POWER CASES FAIL: {source / part} not found")
                return 1
    work.mkdir(parents=True, exist_ok=True)

    try:
        cases, lower_path = summary_cases(work, base_path)
        if source:
            cases += run_cases(work, source, base_path, lower_path)
    except (KeyError, StopIteration, ValueError, json.JSONDecodeError) as error:
        print(f"POWER CASES FAIL: {base_path} or the run cannot be damaged as planned: {error!r}")
        return 1

    with open(work / "cases.tsv", "w") as table:
        for case in cases:
            table.write("\t".join(str(field) for field in case) + "\n")
    print(f"{len(cases)} cases in {work}/cases.tsv")
    if not source:
        print("no sign-off run given, so the cases on a damaged run folder are left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
