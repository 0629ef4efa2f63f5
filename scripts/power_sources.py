#!/usr/bin/env python3
"""Writes the top's bump feed points for the sign-off configuration."""
import argparse
import csv
import re
import sys
from pathlib import Path

# Each bump lands on its M9 strap over the pad's length, so the strap is fed
# at points spread along that length rather than at the bump's centre alone.
# Points beyond the strap's end, under pads at the die's edge, are left out.
POINTS_PER_BUMP = 5


def read_straps(path, layer):
    """Vertical straps of each supply net on a layer, as (x, y low, y high) in um."""
    straps = {}
    net = None
    units = 1000.0
    inside = False
    stripe = re.compile(rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            elif inside and line.strip().startswith("- "):
                net = line.split()[1]
            elif inside:
                match = stripe.search(line)
                if match:
                    x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                    if x1 == x2:
                        straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    return straps


def on_strap(straps, x, y):
    return any(abs(x - sx) < 0.001 and low <= y <= high for sx, low, high in straps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True, help="bumps.csv written by the top's grid stage")
    parser.add_argument("--pad", type=float, required=True, help="bump pad size in um")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF, for the straps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = read_straps(args.def_file, "M9")
    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    with open(args.bumps, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["net"] not in sources:
                sys.exit(f"{args.bumps}: unknown net {row['net']}")
            x = float(row["x_um"])
            y = float(row["y_um"])
            step = args.pad / POINTS_PER_BUMP
            net_straps = straps.get(row["net"], [])
            points = []
            for point in range(POINTS_PER_BUMP):
                offset = (point - (POINTS_PER_BUMP - 1) / 2) * step
                if on_strap(net_straps, x, y + offset):
                    points.append((row["layer"], x, y + offset))
            if not points:
                sys.exit(f"{args.bumps}: the {row['net']} bump at {x}, {y} is on none of its straps")
            sources[row["net"]] += points
            bumps[row["net"]] += 1
    if not sources["VDD"] or not sources["VSS"]:
        sys.exit(f"{args.bumps}: a rail has no bumps")

    lines = [f"# Written by scripts/power_sources.py from the top's bumps.csv ({args.pad:g} um pads).", "", "[power]"]
    for net, points in sources.items():
        body = ",\n  ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points)
        lines.append(f"sources.{net} = [\n  {body},\n]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
