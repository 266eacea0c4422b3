#!/usr/bin/env python3
"""Worst setup and hold path of each path group and mode at the slow and fast corners, from
sign-off's timing reports.

Usage: worst_paths.py SIGNOFF_DIR RUN
SIGNOFF_DIR is the folder of a signoff run (build/signoff/rake), RUN the run's number.
"""
import re
import sys
from pathlib import Path

CHECKS = tuple((check, corner) for check in ("setup", "hold")
               for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"))


def paths(report):
    text = report.read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (.*)$", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and group and slack:
            yield group.group(1), float(slack.group(1)), start.group(1).strip(), end.group(1)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths.py SIGNOFF_DIR RUN")
    folder, run = Path(sys.argv[1]), sys.argv[2]
    print(f"Worst setup and hold path of each clock and mode at the slow and fast corners, run {run},")
    print("from sign-off's timing reports (signoff run signoff/rake.toml, timing/MODE/CORNER),")
    print("written by scripts/worst_paths.py.")
    for mode in ("func", "shift"):
        for check, corner in CHECKS:
            report = folder / "timing" / mode / corner / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"worst_paths.py: missing {report}")
            worst = {}
            for group, slack, start, end in paths(report):
                if group not in worst or slack < worst[group][0]:
                    worst[group] = (slack, start, end)
            if not worst:
                sys.exit(f"worst_paths.py: no path read from {report}")
            for group in sorted(worst):
                slack, start, end = worst[group]
                print(f"{mode:5} {check:5} {corner}  group {group:12} slack {slack:+.4f} ns  {start} -> {end}")


if __name__ == "__main__":
    main()
