#!/usr/bin/env python3
# Combined IR drop of the slice and the top
#
# Run from the project root:
#   python3 scripts/combined_ir.py [SLICE_REPORT TOP_REPORT]

import json
import re
import sys

RAILS = ("VDD", "VSS")
LIMIT_PCT = 2.4
VIRUS_MARGIN = 1.25
LIMIT_MARGIN_PCT = 3.0
DEFAULT_REPORTS = ("build/signoff/pre_slice/report.json", "build/signoff/pre_top/report.json")


def fail(message):
    print(f"combined_ir: {message}")
    print("combined_ir: FAIL")
    sys.exit(1)


def read_report(path, top):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("top") != top:
        fail(f"{path} is a report of {report.get('top')}, not of {top}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check did not finish (status {check.get('status')})")
    print(f"combined_ir: {path}: {top}, ir check {check.get('status')}")
    return report, check


def figure_value(entry):
    value = entry.get("value") if isinstance(entry, dict) else entry
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None
    return float(value)


def rail_drop(report, check, rail, path):
    figures = {**report.get("figures", {}), **check.get("figures", {})}

    # Take the rail's own figure, whatever the position of the net's name in it
    for key, entry in figures.items():
        words = re.split(r"[_./:]", key)
        if rail in words and "_".join(word for word in words if word != rail) == "ir_drop_pct":
            value = figure_value(entry)
            if value is None:
                fail(f"{path}: {key} is not a number")
            return value, key

    # A level that gives only its worst rail is charged that drop on both rails, which can only overstate the sum
    if "ir_drop_pct" in figures:
        value = figure_value(figures["ir_drop_pct"])
        if value is None:
            fail(f"{path}: ir_drop_pct is not a number")
        return value, "ir_drop_pct (worst rail)"
    fail(f"{path} gives no ir_drop_pct for {rail}")


def main():
    paths = sys.argv[1:] or list(DEFAULT_REPORTS)
    if len(paths) != 2:
        fail("give both reports, the slice's first, or none")
    slice_path, top_path = paths

    # Read both levels' figures
    levels = [read_report(slice_path, "pre_slice") + (slice_path,), read_report(top_path, "pre_top") + (top_path,)]
    rows = []
    for rail in RAILS:
        drops = []
        for report, check, path in levels:
            value, key = rail_drop(report, check, rail, path)
            print(f"combined_ir: {rail} {value:.3f}% from {key} of {path}")
            drops.append(value)
        rows.append((rail, drops[0], drops[1], sum(drops)))

    # Hold each rail's sum to the limit at power-virus power and with the margin
    failed = False
    print(f"{'rail':6}{'slice %':>10}{'top %':>10}{'sum %':>10}{'limit %':>10}"
          f"{'x' + str(VIRUS_MARGIN) + ' %':>10}{'limit %':>10}  result")
    for rail, slice_pct, top_pct, total in rows:
        scaled = total * VIRUS_MARGIN
        # Allow for rounding, so that a sum exactly at the limit passes
        ok = total <= LIMIT_PCT + 1e-9 and scaled <= LIMIT_MARGIN_PCT + 1e-9
        failed |= not ok
        print(f"{rail:6}{slice_pct:10.3f}{top_pct:10.3f}{total:10.3f}{LIMIT_PCT:10.2f}"
              f"{scaled:10.3f}{LIMIT_MARGIN_PCT:10.2f}  {'pass' if ok else 'FAIL'}")
    if failed:
        fail("a rail's combined drop is over its limit")
    print("combined_ir: PASS")


if __name__ == "__main__":
    main()
