#!/usr/bin/env python3
# Standard-cell power of two sign-off runs side by side, against the release 1.4 target

import argparse
import sys
from pathlib import Path

from power_breakdown import FIGURES, Failure, breakdown, check_summary, read_summary, summarize, summary_lines

# Release 1.4 draws at most 90% of release 1.2's standard-cell power at full load.
TARGET_RATIO = 0.90


def load(side, path, classes, limits):
    """A run folder or a summary of one, as a checked summary."""
    path = Path(path)
    if path.is_dir():
        classes = classes or str(path / "breakdown" / "classes.tsv")
        return check_summary(summarize(breakdown(path, classes, limits), classes, limits), limits, str(path))
    if classes:
        raise Failure(f"--{side}-classes needs a run folder, and {path} is not one")
    return read_summary(path, limits)


def describe(path, summary):
    text = str(path)
    if Path(path).is_file():
        text += f", summary of sign-off run {summary.get('run')}"
    database = summary.get("database") or {}
    if database.get("sha256"):
        text += f" (database {database.get('file')}, SHA-256 {database['sha256']})"
    return text


def side_by_side(label, base, new, digits=3, end=""):
    change = new - base
    ratio = f"{100.0 * new / base:6.1f}%" if base else "      -"
    print(f"  {label:34s} {base:9.{digits}f} {new:9.{digits}f} {change:+9.{digits}f} {ratio}{end}")


def header(title):
    print(title)
    print(f"  {'':34s} {'base':>9s} {'new':>9s} {'change':>9s} {'new/base':>7s}")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of two sign-off runs against the 90% target")
    parser.add_argument("base", help="sign-off output folder of the base release, or its summary JSON")
    parser.add_argument("new", help="sign-off output folder of the new release, or its summary JSON")
    parser.add_argument("--base-classes", help="class TSV of a base folder (default BASE/breakdown/classes.tsv)")
    parser.add_argument("--new-classes", help="class TSV of a new folder (default NEW/breakdown/classes.tsv)")
    parser.add_argument("--limits", default="signoff/tical.limits.toml", help="limits with [power.macro_mw]")
    parser.add_argument("--listed-miss", action="store_true",
                        help="report a miss of the 90%% target alone as listed and exit 0")
    arguments = parser.parse_args()

    summaries = {}
    for side in ("base", "new"):
        path = getattr(arguments, side)
        try:
            summaries[side] = load(side, path, getattr(arguments, f"{side}_classes"), arguments.limits)
        except Failure as failure:
            print(f"POWER COMPARE FAIL: {side} ({path}): {failure}")
            return 1
    base, new = summaries["base"], summaries["new"]
    if base["cells_mw"] <= 0:
        print(f"POWER COMPARE FAIL: base ({arguments.base}): cells draw {base['cells_mw']:.4f} mW")
        return 1

    print(f"base {describe(arguments.base, base)}")
    print(f"new  {describe(arguments.new, new)}")
    print()
    header("Sign-off figures (mW, TT, func, the sustained workload's busy window)")
    for name in FIGURES:
        side_by_side(name, base["figures"][name], new["figures"][name])
    side_by_side("cells = power_mw - macro_power_mw", base["cells_mw"], new["cells_mw"])
    print()

    header("By group (mW)")
    for group in base["groups"]:
        side_by_side(group, base["groups"][group]["total_mw"], new["groups"][group]["total_mw"])
    print()

    header("By component, cells only (mW)")
    for label, field, digits in (("internal", "internal_mw", 3), ("switching", "switching_mw", 3),
                                 ("  wire", "wire_mw", 3), ("leakage TT (sign-off)", "leakage_tt_mw", 4),
                                 ("leakage SS (own, OpenSTA)", "leakage_ss_own_mw", 4)):
        side_by_side(label, base["all_cells"][field], new["all_cells"][field], digits)
    print()

    print("By class (mW, with the number of cells)")
    print(f"  {'':34s} {'base':>9s} {'new':>9s} {'change':>9s} {'new/base':>7s} {'base':>6s} {'new':>6s}")
    base_lines = dict(summary_lines(base))
    new_lines = dict(summary_lines(new))
    labels = list(base_lines) + [label for label in new_lines if label not in base_lines]
    empty = {"count": 0, "total_mw": 0.0}
    for label in labels:
        base_entry = base_lines.get(label, empty)
        new_entry = new_lines.get(label, empty)
        side_by_side(label, base_entry["total_mw"], new_entry["total_mw"],
                     end=f" {base_entry['count']:6d} {new_entry['count']:6d}")
    print()

    limit = TARGET_RATIO * base["cells_mw"]
    ratio = new["cells_mw"] / base["cells_mw"]
    print(f"cells: new {new['cells_mw']:.3f} mW, base {base['cells_mw']:.3f} mW, ratio {100.0 * ratio:.1f}%, "
          f"target at most {100.0 * TARGET_RATIO:.0f}% ({limit:.3f} mW)")
    if new["cells_mw"] > limit:
        miss = (f"cells of the new run draw {new['cells_mw']:.3f} mW, {100.0 * ratio:.1f}% of the base's, above "
                f"the target of at most {100.0 * TARGET_RATIO:.0f}% ({limit:.3f} mW)")
        # Every other check has passed by now, so the target is the only miss.
        if arguments.listed_miss:
            print(f"POWER COMPARE MISSED (listed): {miss}")
            return 0
        print(f"POWER COMPARE FAIL: {miss}")
        return 1
    print("POWER COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
