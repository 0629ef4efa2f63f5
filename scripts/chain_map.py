#!/usr/bin/env python3
"""Writes the hand-off chain map of one level, slice segments written out."""
import argparse
import csv
import re
import sys
from pathlib import Path

ELEMENT_COLUMNS = ["chain", "order", "element", "kind", "clock_domain", "inverts", "shift_position",
                   "segment", "segment_chain", "segment_order"]
CHAIN_COLUMNS = ["chain", "scan_in", "scan_out", "flops", "shift_cycles", "lockups", "lockup_latches",
                 "clock_domains", "segments"]


class MapError(Exception):
    pass


def read_map(path):
    chains = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        missing = {"chain", "order", "flop", "clock_domain", "kind", "inverts"} - set(reader.fieldnames or [])
        if missing:
            raise MapError(f"{path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            chains.setdefault(int(row["chain"]), []).append(row)
    for chain, rows in chains.items():
        rows.sort(key=lambda row: int(row["order"]))
        if [int(row["order"]) for row in rows] != list(range(len(rows))):
            raise MapError(f"{path}: chain {chain} has gaps in its order")
    if sorted(chains) != list(range(len(chains))):
        raise MapError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return chains


def port_width(netlist, direction, name):
    match = re.search(rf"^\s*{direction}\s+\[(\d+):(\d+)\]\s+{re.escape(name)}\s*;", netlist, re.MULTILINE)
    if not match:
        raise MapError(f"no {direction} bus {name} in the netlist")
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def element(row, name, segment, segment_chain, segment_order):
    return {"element": name, "kind": row["kind"], "clock_domain": row["clock_domain"],
            "inverts": row["inverts"], "segment": segment, "segment_chain": segment_chain,
            "segment_order": segment_order}


def slice_rows(slice_map, instance, slice_chain):
    return [element(row, f"{instance}/{row['flop']}", instance, slice_chain, int(row["order"]))
            for row in slice_map[slice_chain]]


# SLICE SEGMENTS
# A top chain runs through one slice chain. The flow writes that segment out
# with the slice instance as prefix, and each such run must equal one chain
# of the slice's own map; a segment still named as instance:chain is written
# out from that map.
def expand(level, chain, rows, slice_map):
    elements = []
    index = 0
    while index < len(rows):
        row = rows[index]
        if row["kind"] == "slice":
            instance, slice_chain = row["flop"].rsplit(":", 1)
            if slice_map is None or int(slice_chain) not in slice_map:
                raise MapError(f"chain {chain}: no slice chain {slice_chain} for {instance}")
            elements += slice_rows(slice_map, instance, int(slice_chain))
            index += 1
            continue
        if "/" not in row["flop"]:
            elements.append(element(row, row["flop"], level, chain, int(row["order"])))
            index += 1
            continue
        instance = row["flop"].split("/", 1)[0]
        end = index
        while end < len(rows) and rows[end]["flop"].startswith(instance + "/"):
            end += 1
        segment = [(rows[position]["flop"].split("/", 1)[1], rows[position]["kind"],
                    rows[position]["clock_domain"], rows[position]["inverts"]) for position in range(index, end)]
        if slice_map is None:
            raise MapError(f"chain {chain} enters {instance}, and no slice map was given")
        found = [number for number, slice_chain in slice_map.items()
                 if [(item["flop"], item["kind"], item["clock_domain"], item["inverts"]) for item in slice_chain]
                 == segment]
        if len(found) != 1:
            raise MapError(f"chain {chain}: the {len(segment)} elements of {instance} from order {index} "
                           f"match no chain of the slice's map")
        elements += slice_rows(slice_map, instance, found[0])
        index = end
    return elements


# SHIFT POSITIONS
# A falling-edge flop followed by a rising-edge one takes its value half a
# cycle ahead of it, so both hold one shift position. Lockup latches hold
# none.
def shift_positions(elements):
    flops = [item for item in elements if item["kind"] == "flop"]
    position = 0
    for index, flop in enumerate(flops):
        following = flops[index + 1] if index + 1 < len(flops) else None
        flop["shift_position"] = position
        shared = flop["clock_domain"].endswith("_fall") and following is not None \
            and not following["clock_domain"].endswith("_fall")
        if not shared:
            position += 1
    for item in elements:
        item.setdefault("shift_position", "")
    return position


def segment_text(elements, level, scan_in, scan_out):
    parts = []
    start = 0
    for index in range(1, len(elements) + 1):
        if index == len(elements) or (elements[index]["segment"], elements[index]["segment_chain"]) != \
                (elements[start]["segment"], elements[start]["segment_chain"]):
            first = elements[start]
            name = first["segment"]
            if name != level:
                name = f"{name} chain {first['segment_chain']} ({scan_in}[{first['segment_chain']}] to " \
                       f"{scan_out}[{first['segment_chain']}])"
            parts.append(f"{name} {start}-{index - 1}")
            start = index
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="design name of the level")
    parser.add_argument("--map", required=True, help="chain map that the flow wrote")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--slice-map", help="the slice's own chain map, at the top")
    parser.add_argument("--slice-netlist", help="the slice's routed netlist, at the top")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True, type=Path, help="folder for chain_map.csv and chains.csv")
    args = parser.parse_args()

    try:
        chains = read_map(args.map)
        netlist = Path(args.netlist).read_text()
        for direction, port in (("input", args.scan_in), ("output", args.scan_out)):
            width = port_width(netlist, direction, port)
            if width != len(chains):
                raise MapError(f"{args.netlist}: {port} has {width} bits for {len(chains)} chains")
        slice_map = None
        if args.slice_map:
            slice_map = read_map(args.slice_map)
            slice_netlist = Path(args.slice_netlist).read_text()
            for direction, port in (("input", args.scan_in), ("output", args.scan_out)):
                width = port_width(slice_netlist, direction, port)
                if width != len(slice_map):
                    raise MapError(f"{args.slice_netlist}: {port} has {width} bits for {len(slice_map)} chains")

        args.out.mkdir(parents=True, exist_ok=True)
        summaries = []
        with open(args.out / "chain_map.csv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=ELEMENT_COLUMNS)
            writer.writeheader()
            for chain in sorted(chains):
                elements = expand(args.level, chain, chains[chain], slice_map)
                cycles = shift_positions(elements)
                for order, item in enumerate(elements):
                    writer.writerow({"chain": chain, "order": order, **item})
                lockups = [item["element"] for item in elements if item["kind"] == "lockup"]
                domains = sorted({item["clock_domain"] for item in elements if item["kind"] == "flop"})
                summaries.append({
                    "chain": chain, "scan_in": f"{args.scan_in}[{chain}]", "scan_out": f"{args.scan_out}[{chain}]",
                    "flops": sum(1 for item in elements if item["kind"] == "flop"), "shift_cycles": cycles,
                    "lockups": len(lockups), "lockup_latches": " ".join(lockups), "clock_domains": " ".join(domains),
                    "segments": segment_text(elements, args.level, args.scan_in, args.scan_out)})
        with open(args.out / "chains.csv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=CHAIN_COLUMNS)
            writer.writeheader()
            writer.writerows(summaries)
    except (MapError, OSError, ValueError, KeyError) as fault:
        print(f"chain map: FAIL {args.level}: {fault}")
        return 1

    flops = [summary["flops"] for summary in summaries]
    print(f"chain map: {args.level}: {len(summaries)} chains of {min(flops)} to {max(flops)} flops, "
          f"{sum(summary['lockups'] for summary in summaries)} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
