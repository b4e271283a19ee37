#!/usr/bin/env python3
"""Run the TopMetal2 wide-line space check (flow/tm2_wide_space.drc) on its cases.

Each case of tests/cases/tm2_wide_space.json is streamed to a GDS of its own,
the check runs on it in KLayout as the sign-off command runs an own deck, and
the number of TM2.bR markers in its report must equal the case's count, or the
check must stop with an error where the count is null.  Any other outcome, a
missing report or an unread one fails the run.
"""

import json
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "tm2_wide_space.drc"
CASES = ROOT / "tests" / "cases" / "tm2_wide_space.json"
TOP = "tm2_case"


def write_case(case, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    for box in case["boxes"]:
        x0, y0, x1, y1 = box[:4]
        number, datatype = box[4:6] if len(box) == 6 else (134, 0)
        top.shapes(layout.layer(number, datatype)).insert(db.DBox(x0, y0, x1, y1))
    layout.write(str(path))


def count_markers(report):
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{report} has no items section")
    count = 0
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            raise ValueError(f"{report} has an item without a category")
        if category.strip("'") != "TM2.bR":
            raise ValueError(f"{report} has an item of unknown category {category}")
        count += 1
    return count


def main():
    cases = json.loads(CASES.read_text())["cases"]
    failed = []
    with tempfile.TemporaryDirectory() as folder:
        for case in cases:
            gds = Path(folder) / f"{case['name']}.gds"
            report = Path(folder) / f"{case['name']}.lyrdb"
            write_case(case, gds)
            run = subprocess.run(["klayout", "-b", "-r", str(CHECK), "-rd", f"input={gds}", "-rd", f"top_cell={TOP}",
                                  "-rd", f"report={report}"], capture_output=True, text=True, timeout=300)
            if case["markers"] is None:
                if run.returncode == 0:
                    failed.append(f"{case['name']}: the check ran, where it must stop ({case['about']})")
                else:
                    print(f"tm2_wide_space_cases: {case['name']}: stopped as it must ({case['about']})")
                continue
            if run.returncode != 0:
                failed.append(f"{case['name']}: the check stopped (exit {run.returncode}): {run.stderr.strip()[-400:]}")
                continue
            if not report.exists():
                failed.append(f"{case['name']}: no report written")
                continue
            markers = count_markers(report)
            if markers != case["markers"]:
                failed.append(f"{case['name']}: {markers} marker(s), expected {case['markers']} ({case['about']})")
            else:
                print(f"tm2_wide_space_cases: {case['name']}: {markers} marker(s) as expected ({case['about']})")
    if failed:
        for line in failed:
            print(f"tm2_wide_space_cases: FAIL {line}")
        sys.exit(1)
    print(f"tm2_wide_space_cases: all {len(cases)} cases gave what they must")


if __name__ == "__main__":
    main()
