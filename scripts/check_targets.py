#!/usr/bin/env python3
"""Holds the routed levels to the targets that the sign-off command leaves out."""
import argparse
import json
import re
import sys
from pathlib import Path

# TARGETS OF THE SPECIFICATION
SLVT_MAX_PCT = 28.0
HOLD_BUFFER_MAX_PCT = 8.0
IR_TOTAL_MAX_PCT = 3.0        # at 1.25 times the workload's power
IR_SCALE = 1.25
IR_SHARE_PCT = {"top": 2.0, "slice": 0.4}
SLICES = 8


def read_report(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\w+)\s+(-?[0-9.]+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def read_signoff(path):
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check did not report")
    if "ir_drop_pct" not in report.get("figures", {}):
        raise ValueError(f"{path}: no ir_drop_pct figure")
    return report["figures"]["ir_drop_pct"]


def figure(figures, name, source):
    if name not in figures:
        raise ValueError(f"{source}: no {name} line")
    return figures[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True, help="the slice's final.rpt")
    parser.add_argument("--top-report", required=True, help="the top's final.rpt")
    parser.add_argument("--slice-signoff", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top-signoff", required=True, help="report.json of the top's sign-off run")
    args = parser.parse_args()

    failed = 0

    def report(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok

    try:
        levels = {"slice": read_report(args.slice_report), "top": read_report(args.top_report)}
        sources = {"slice": args.slice_report, "top": args.top_report}
        drops = {"slice": read_signoff(args.slice_signoff), "top": read_signoff(args.top_signoff)}
    except (OSError, ValueError) as fault:
        print(f"FAIL inputs: {fault}")
        return 1

    # CELL SHARES
    try:
        slvt_cells = 0.0
        all_cells = 0.0
        for level, figures in levels.items():
            cells = figure(figures, "cells", sources[level])
            slvt = figure(figures, "vt_SL_pct", sources[level])
            hold = figure(figures, "hold_buffer_area_pct", sources[level])
            report(f"slvt_{level}", slvt <= SLVT_MAX_PCT, f"{slvt:.1f}% of {cells:.0f} cells, at most {SLVT_MAX_PCT}%")
            report(f"hold_buffers_{level}", hold < HOLD_BUFFER_MAX_PCT,
                   f"{hold:.2f}% of cell area, under {HOLD_BUFFER_MAX_PCT}%")
            copies = SLICES if level == "slice" else 1
            slvt_cells += copies * cells * slvt / 100.0
            all_cells += copies * cells
    except ValueError as fault:
        print(f"FAIL inputs: {fault}")
        return 1
    block_slvt = 100.0 * slvt_cells / all_cells
    report("slvt_block", block_slvt <= SLVT_MAX_PCT,
           f"{block_slvt:.1f}% of {all_cells:.0f} cells, at most {SLVT_MAX_PCT}%")

    # STATIC DROP
    # Static drop scales with the current, so the drop at 1.25 times the
    # workload's power is 1.25 times the sign-off figures, and the levels add.
    for level, drop in drops.items():
        report(f"ir_share_{level}", drop <= IR_SHARE_PCT[level],
               f"{drop:.3f}% at the workload's power, share {IR_SHARE_PCT[level]}%")
    total = IR_SCALE * sum(drops.values())
    report("ir_total", total <= IR_TOTAL_MAX_PCT,
           f"{total:.3f}% at {IR_SCALE} times the workload's power, at most {IR_TOTAL_MAX_PCT}%")

    print(f"TARGETS {'PASS' if not failed else 'FAIL'}: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
