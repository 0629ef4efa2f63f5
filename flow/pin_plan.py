import argparse
import re
import sys

# SLICE GROUPS, WEST TO EAST
# The order follows the top's staging registers and crossbar, so the arm's
# wires leave the trunk in the same order as they reach the slice.
SLICE_GROUPS = [
    ("quad", ["quad_valid", "quad_ready", "quad_data"]),
    ("descriptor", ["quad_desc"]),
    ("request", ["req_valid", "req_ready", "req_data"]),
    ("fill", ["fill_valid", "fill_tag", "fill_data", "stale_fill"]),
    ("config", ["cfg_hash_en", "cfg_bank_window", "flush_req", "flush_done", "clean"]),
    ("bist", ["bist_run", "bist_done", "bist_fail", "bist_fail_addr"]),
    ("test", ["clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"]),
]

# TOP GROUPS, WEST TO EAST
QUAD_PORTS = 8
QUAD_BITS = 80
CHANNELS = 4
CHANNEL_FIELDS = [
    ("fab_req_valid", 1),
    ("fab_req_credit", 1),
    ("fab_req_data", 72),
    ("fab_fill_valid", 1),
    ("fab_fill_tag", 8),
    ("fab_fill_data", 64),
]
TOP_TAIL_GROUPS = [
    ("ring", ["ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data",
              "ring_clk", "ring_rst_n"]),
    ("tap", ["tck", "tms", "tdi", "tdo", "trst_n"]),
    ("clock", ["clk", "rst_n"]),
    ("scan", ["scan_clk", "scan_en", "test_mode", "capture_domain", "scan_in", "scan_out"]),
]

BIT_NAME = re.compile(r"^(?P<base>[A-Za-z_][A-Za-z0-9_]*)(\[(?P<bit>\d+)\])?$")


def split_name(name):
    match = BIT_NAME.match(name)
    if not match:
        raise ValueError(f"port name not understood: {name}")
    bit = match.group("bit")
    return match.group("base"), (int(bit) if bit is not None else -1)


def slice_order(ports):
    """Ports of the slice as (group, name) in edge order."""
    by_base = {}
    for name in ports:
        base, bit = split_name(name)
        by_base.setdefault(base, []).append((bit, name))
    ordered = []
    for group, bases in SLICE_GROUPS:
        for base in bases:
            for _, name in sorted(by_base.pop(base, [])):
                ordered.append((group, name))
    if by_base:
        raise ValueError("ports in no pin group: " + " ".join(sorted(by_base)))
    return ordered


def top_order(ports):
    """Ports of the top as (group, name) in edge order."""
    by_base = {}
    for name in ports:
        base, bit = split_name(name)
        by_base.setdefault(base, {})[bit] = name
    ordered = []

    def take(group, base, bits):
        names = by_base.get(base, {})
        for bit in bits:
            if bit not in names:
                raise ValueError(f"missing port bit {base}[{bit}]")
            ordered.append((group, names.pop(bit)))

    for port in range(QUAD_PORTS):
        group = f"quad{port}"
        take(group, "quad_valid", [port])
        take(group, "quad_ready", [port])
        take(group, "quad_data", range(QUAD_BITS * port, QUAD_BITS * (port + 1)))
    for channel in range(CHANNELS):
        group = f"fabric{channel}"
        for base, width in CHANNEL_FIELDS:
            take(group, base, range(width * channel, width * (channel + 1)))
    for group, bases in TOP_TAIL_GROUPS:
        for base in bases:
            for bit in sorted(by_base.get(base, {})):
                ordered.append((group, by_base[base].pop(bit)))
    left = sorted(name for names in by_base.values() for name in names.values())
    if left:
        raise ValueError("ports in no pin group: " + " ".join(left))
    return ordered


def edge_order(level, ports):
    if level == "slice":
        return slice_order(ports)
    if level == "top":
        return top_order(ports)
    raise ValueError(f"unknown level {level}")


def track_places(count, start, end, pitch, offset):
    """Spread count pins evenly over [start, end] on the layer's tracks."""
    first = int((start - offset) / pitch) + 1
    last = int((end - offset) / pitch)
    tracks = last - first + 1
    if count * 2 > tracks:
        raise ValueError(f"{count} pins need {2 * count} tracks, the edge has {tracks}")
    step = tracks // count
    spare = tracks - step * (count - 1) - 1
    first += spare // 2
    return [round(offset + pitch * (first + index * step), 4) for index in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--ports", required=True, help="one port name a line")
    parser.add_argument("--start", type=float, required=True, help="west end of the pin span, um")
    parser.add_argument("--end", type=float, required=True, help="east end of the pin span, um")
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--pitch", type=float, default=0.048)
    parser.add_argument("--offset", type=float, default=0.012)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.ports) as handle:
        ports = [line.split()[0] for line in handle if line.strip()]
    try:
        ordered = edge_order(args.level, ports)
        places = track_places(len(ordered), args.start, args.end, args.pitch, args.offset)
    except ValueError as fault:
        sys.exit(f"pin plan: {fault}")

    with open(args.out, "w") as out:
        for (group, name), x in zip(ordered, places):
            out.write(f"place_pin -pin_name {{{name}}} -layer {args.layer} "
                      f"-location {{{x} 0.04}} -force_to_die_boundary\n")
    print(f"pin plan: {len(ordered)} pins from {places[0]} to {places[-1]} um on {args.layer}")


if __name__ == "__main__":
    main()
