#!/usr/bin/env python3
"""Five worst setup and hold paths of each mode, read from the sign-off timing reports."""
import argparse
import pathlib
import re
import sys


def paths(report):
    text = report.read_text()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        clock = re.search(r"^\s+\(.*clocked by (\S+)\)", block, re.M)
        if not (end and group and slack):
            raise SystemExit(f"{report}: a path without endpoint, group or slack after {start}")
        # the endpoint's pin is the last line ahead of the arrival time
        lines = [line for line in block.split("data arrival time")[0].splitlines() if re.search(r" [\^v] \S", line)]
        pin = re.search(r" [\^v] (\S+)", lines[-1]) if lines else None
        endpoint = pin.group(1) if pin else end.group(1)
        found.append((float(slack.group(1)), start.split(" (")[0], endpoint, group.group(1).strip(),
                      clock.group(1) if clock else "-"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run (MODE/CORNER/setup.rpt, hold.rpt)")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.timing)
    modes = sorted(path.name for path in root.iterdir() if path.is_dir()) if root.is_dir() else []
    if not modes:
        raise SystemExit(f"no mode folders in {root}")
    for mode in modes:
        for check in ("setup", "hold"):
            rows = []
            for corner in sorted((root / mode).iterdir()):
                report = corner / f"{check}.rpt"
                if not report.is_file():
                    continue
                rows += [(slack, corner.name, start, end, group, clock)
                         for slack, start, end, group, clock in paths(report)]
            if not rows:
                raise SystemExit(f"no {check} report with paths under {root / mode}")
            print(f"{mode} {check}: {len(rows)} reported paths")
            for slack, corner, start, end, group, clock in sorted(rows)[:arguments.count]:
                print(f"  {slack * 1000:8.1f} ps  {corner}  {group:<12} {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
