#!/usr/bin/env python3
"""Judges the ECO stage's report on a layout that was made to miss setup and hold."""
import re
import sys

ROW = re.compile(r"^(slow|fast) (setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")
COUNT = re.compile(r"^(cells added|cells resized|router violations after the stage): (\d+)\s*$")


def main():
    if len(sys.argv) != 2:
        print("usage: eco_repair.py ECO_REPORT")
        print("CHECK eco_repair FAIL cannot run")
        return 1
    try:
        with open(sys.argv[1]) as report:
            lines = report.read().splitlines()
    except OSError as error:
        print(f"cannot read the report: {error}")
        print("CHECK eco_repair FAIL cannot run")
        return 1

    slacks = {}
    counts = {}
    for text in lines:
        row = ROW.match(text)
        count = COUNT.match(text)
        if row:
            slacks[row.group(1) + " " + row.group(2)] = (float(row.group(3)), float(row.group(4)))
        elif count:
            counts[count.group(1)] = int(count.group(2))
    missing = [key for key in ("slow setup", "slow hold", "fast setup", "fast hold") if key not in slacks]
    missing += [key for key in ("cells added", "cells resized", "router violations after the stage")
                if key not in counts]
    if missing:
        print(f"report section missing: {', '.join(missing)}")
        print("CHECK eco_repair FAIL cannot run")
        return 1

    # ITEMS
    items = [
        ("setup_missed", min(slacks["slow setup"][0], slacks["fast setup"][0]) < 0,
         f"setup before {min(slacks['slow setup'][0], slacks['fast setup'][0]):.1f} ps"),
        ("hold_missed", min(slacks["slow hold"][0], slacks["fast hold"][0]) < 0,
         f"hold before {min(slacks['slow hold'][0], slacks['fast hold'][0]):.1f} ps"),
        ("setup_gained", slacks["slow setup"][1] > slacks["slow setup"][0],
         f"slow setup {slacks['slow setup'][0]:.1f} to {slacks['slow setup'][1]:.1f} ps"),
        ("hold_met", min(slacks["slow hold"][1], slacks["fast hold"][1]) >= 0,
         f"hold after {min(slacks['slow hold'][1], slacks['fast hold'][1]):.1f} ps"),
        ("cells_changed", counts["cells added"] + counts["cells resized"] > 0,
         f"{counts['cells added']} added, {counts['cells resized']} resized"),
        ("router_clean", counts["router violations after the stage"] == 0,
         f"{counts['router violations after the stage']} router violations"),
    ]
    failed = False
    for name, passed, text in items:
        failed |= not passed
        print(f"{name:14} {'pass' if passed else 'FAIL'}  {text}")
    print(f"CHECK eco_repair {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
