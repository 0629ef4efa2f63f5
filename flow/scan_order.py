import argparse
import csv
import sys

BAND = 2.16  # um, eight rows


def read_flops(path):
    flops = []
    with open(path) as handle:
        for line in handle:
            name, x, y, domain, clock_net = line.split()
            flops.append({"name": name, "x": float(x), "y": float(y),
                          "domain": domain, "clock_net": clock_net})
    return flops


def split_even(items, parts):
    size, extra = divmod(len(items), parts)
    pieces = []
    start = 0
    for index in range(parts):
        end = start + size + (1 if index < extra else 0)
        pieces.append(items[start:end])
        start = end
    return pieces


# Bands of rows, swept east and west by turns.
def sweep(flops, upward):
    bands = {}
    for flop in flops:
        bands.setdefault(int(flop["y"] // BAND), []).append(flop)
    ordered = []
    for turn, band in enumerate(sorted(bands, reverse=not upward)):
        ordered += sorted(bands[band], key=lambda flop: flop["x"], reverse=bool(turn % 2))
    return ordered


# Up the west half of a stripe and down the east half, so both ends of the
# chain lie near the south edge, where the scan pins are.
def u_path(flops):
    by_x = sorted(flops, key=lambda flop: (flop["x"], flop["y"]))
    west, east = split_even(by_x, 2)
    return sweep(west, upward=True) + sweep(east, upward=False)


def port_of(domain):
    return domain[:-len("_fall")] if domain.endswith("_fall") else domain


def falling(flop):
    return flop["domain"].endswith("_fall")


def lockup(name, after):
    return {"name": name, "domain": after["domain"], "clock_net": after["clock_net"], "lockup": True}


# One stripe of equal flop count for each chain, west to east.
def slice_chains(flops, chains):
    domains = {flop["domain"] for flop in flops}
    if len(domains) != 1:
        raise ValueError("a slice must have one clock domain, found " + " ".join(sorted(domains)))
    by_x = sorted(flops, key=lambda flop: (flop["x"], flop["y"]))
    result = []
    for chain, stripe in enumerate(split_even(by_x, chains)):
        order = u_path(stripe)
        order.append(lockup(f"scan_lockup_{chain}", order[-1]))
        result.append(order)
    return result


# Each top chain is a segment of top flops followed by one slice chain. The
# flops are swept over the trunk domain by domain, falling-edge flops just
# ahead of the rising-edge flops of their clock, and each sweep is cut into
# equal pieces, one a chain. A segment takes its pieces of the other domains
# first and its piece of the slices' domain last, so that every segment ends
# in the slices' domain. A lockup latch follows each change of clock and
# closes each segment before it enters its slice.
# Between a falling-edge and a rising-edge flop the data already has half a
# cycle, so no latch goes there: one on the inverted clock opened at the
# rising edge and missed hold into the next domain, and one ahead of a
# falling-edge flop raced it. Falling-edge flops lead their clock's piece, so
# each shares the shift position of the rising-edge flop after it.
# The last latch of a segment hangs on the slices' own clock net, not on the
# gated branch of the flop before it: those branches run up to 300 ps later
# than the slices' pins and left the half cycle into the slice short at SS.
def top_chains(flops, chains, slices, slice_chains, slice_clock=None):
    if chains != len(slices) * slice_chains:
        raise ValueError(f"{chains} chains for {len(slices)} slices of {slice_chains}")
    sizes = {}
    for flop in flops:
        sizes[port_of(flop["domain"])] = sizes.get(port_of(flop["domain"]), 0) + 1
    slice_port = slice_clock[0] if slice_clock else None
    if slice_port is not None and slice_port not in sizes:
        raise ValueError(f"no top flop is in the slices' domain {slice_port}")
    sweeps = {"first": [], "last": []}
    for port in sorted(sizes, key=lambda port: (-sizes[port], port)):
        part = "last" if port == slice_port else "first"
        for domain in (port + "_fall", port):
            sweeps[part] += sweep([flop for flop in flops if flop["domain"] == domain], upward=True)
    pieces = zip(split_even(sweeps["first"], chains), split_even(sweeps["last"], chains))
    result = []
    for chain, (first, last) in enumerate(pieces):
        order = []
        for flop in first + last:
            if order and port_of(order[-1]["domain"]) != port_of(flop["domain"]) \
                    and falling(order[-1]) == falling(flop):
                order.append(lockup(f"scan_lockup_{chain}_{len(order)}", order[-1]))
            order.append(flop)
        if order:
            latch = lockup(f"scan_lockup_{chain}_{len(order)}", order[-1])
            if slice_clock and port_of(latch["domain"]) == slice_port:
                latch["clock_net"] = slice_clock[1]
            order.append(latch)
        slice_name = slices[chain // slice_chains]
        order.append({"name": f"{slice_name}:{chain % slice_chains}", "domain": "slice",
                      "clock_net": "-", "slice": True})
        result.append(order)
    return result


def read_slice_map(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            chains.setdefault(int(row["chain"]), []).append(row)
    return chains


def kind_of(element):
    if element.get("lockup"):
        return "lockup"
    if element.get("slice"):
        return "slice"
    return "flop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--slices", nargs="*", default=[], help="slice instances in index order")
    parser.add_argument("--slice-chains", type=int, default=0)
    parser.add_argument("--slice-map", help="chain map of the slice")
    parser.add_argument("--slice-clock", nargs=2, metavar=("DOMAIN", "NET"),
                        help="clock domain and net of the slices' clock pins")
    parser.add_argument("--max-length", type=int, default=1500)
    parser.add_argument("--order", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    flops = read_flops(args.flops)
    try:
        if args.slices:
            chains = top_chains(flops, args.chains, args.slices, args.slice_chains, args.slice_clock)
        else:
            chains = slice_chains(flops, args.chains)
    except ValueError as fault:
        sys.exit(f"scan order: {fault}")
    slice_map = read_slice_map(args.slice_map) if args.slices else {}

    # The stitch reads the order with the database's names; the chain map
    # gives the netlist's names, with each slice chain written out in full.
    with open(args.order, "w") as handle:
        for chain, order in enumerate(chains):
            for position, element in enumerate(order):
                handle.write(f"{chain} {position} {element['name']} {kind_of(element)} "
                             f"{element['clock_net']}\n")
    lengths = []
    with open(args.map, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "order", "flop", "clock_domain", "kind", "inverts"])
        for chain, order in enumerate(chains):
            rows = []
            for element in order:
                name = element["name"].replace("\\", "")
                if element.get("slice"):
                    instance, slice_chain = name.rsplit(":", 1)
                    for row in slice_map[int(slice_chain)]:
                        rows.append([f"{instance}/{row['flop']}", row["clock_domain"],
                                     row["kind"], row["inverts"]])
                else:
                    kind = kind_of(element)
                    rows.append([name, element["domain"], kind, 0 if kind == "lockup" else 1])
            for position, row in enumerate(rows):
                writer.writerow([chain, position] + row)
            lengths.append(sum(1 for row in rows if row[2] == "flop"))
    # A chain over the limit is stitched all the same, so the layout goes on;
    # the floorplan check then fails on it.
    print(f"scan order: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
    if max(lengths) > args.max_length:
        print(f"scan order: chains are over the limit of {args.max_length} flops")


if __name__ == "__main__":
    main()
