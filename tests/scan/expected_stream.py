import argparse
import csv
import pathlib
import random
import re
import sys

EXTRA_CYCLES = 16


def read_map(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            chains.setdefault(int(row["chain"]), []).append(row)
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["order"]))
    return chains


# A planted fault names two positions of one chain whose flops trade places
# in the map, as a map written in the wrong order would have them.
def apply_plant(chains, path):
    with open(path) as handle:
        for row in csv.DictReader(handle):
            chain = int(row["chain"])
            first, second = int(row["order_a"]), int(row["order_b"])
            rows = chains[chain]
            rows[first]["flop"], rows[second]["flop"] = rows[second]["flop"], rows[first]["flop"]
            print(f"scan plant: chain {chain} positions {first} and {second} swapped in the map")


def netlist_instances(paths):
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z0-9_]+\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)
    for path in paths:
        text = pathlib.Path(path).read_text()
        names.update(match.group(1).lstrip("\\") for match in pattern.finditer(text))
    return names


# The netlist's escaped name, reached through the slice instance at the top
def reference(flop):
    if "/" in flop:
        instance, name = flop.split("/", 1)
        return f"dut.{instance}.\\{name} "
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", flop):
        return f"dut.{flop}"
    return f"dut.\\{flop} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plant")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    chains = read_map(args.map)
    if sorted(chains) != list(range(args.chains)):
        sys.exit(f"scan map: chains {sorted(chains)}, expected 0 to {args.chains - 1}")
    if args.plant:
        apply_plant(chains, args.plant)

    # Every flop of the map must be an instance of the netlist
    instances = netlist_instances(args.netlist)
    missing = []
    for rows in chains.values():
        for row in rows:
            name = row["flop"].split("/", 1)[-1]
            if name not in instances:
                missing.append(row["flop"])
    if missing:
        sys.exit(f"scan map: {len(missing)} elements not in the netlist, first {missing[0]}")

    # Shift positions
    # A falling-edge flop followed by a rising-edge one takes its value half a
    # cycle ahead of it and adds no cycle, so both hold one position. The
    # falling-edge flop then shows that position's bit through one inversion
    # less, which its flip records.
    layout = {}
    lengths = []
    parities = []
    for chain in range(args.chains):
        parity = 0
        flops = []
        for row in chains[chain]:
            parity ^= int(row["inverts"])
            if row["kind"] == "flop":
                flops.append({"row": row, "parity": parity,
                              "fall": row["clock_domain"].endswith("_fall")})
        position = 0
        for index, flop in enumerate(flops):
            following = flops[index + 1] if index + 1 < len(flops) else None
            flop["shared"] = flop["fall"] and following is not None and not following["fall"]
            flop["position"] = position
            if not flop["shared"]:
                position += 1
        for index, flop in enumerate(flops):
            owner = flops[index + 1] if flop["shared"] else flop
            flop["flip"] = owner["parity"] ^ flop["parity"]
        layout[chain] = flops
        lengths.append(position)
        parities.append(parity)
    load_length = max(lengths)
    loads = max(1, (load_length - 1).bit_length())
    cycles = (loads + 1) * load_length + EXTRA_CYCLES

    # Load b leaves bit b of its position in every flop, so that any two flops
    # differ after some load and a map that misplaces one is caught. A flop at
    # position k holds the bit shifted in k cycles before the load ends,
    # inverted once for each inverting element from scan_in up to it. The
    # cycles after the last load are random and are checked at scan_out only.
    generator = random.Random(args.seed)
    stream = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(args.chains)]
    for chain in range(args.chains):
        for flop in layout[chain]:
            if flop["shared"]:
                continue
            position = flop["position"]
            for load in range(loads):
                stream[chain][(load + 1) * load_length - 1 - position] = ((position >> load) & 1) ^ flop["parity"]

    # Stream files, one word a cycle with bit c for chain c
    digits = (args.chains + 3) // 4
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "scan_in.hex", "w") as scan_in, \
         open(args.out / "expected.hex", "w") as expected, \
         open(args.out / "care.hex", "w") as care:
        for cycle in range(cycles):
            word_in = word_expected = word_care = 0
            for chain in range(args.chains):
                word_in |= stream[chain][cycle] << chain
                if cycle >= lengths[chain]:
                    bit = stream[chain][cycle - lengths[chain]] ^ parities[chain]
                    word_expected |= bit << chain
                    word_care |= 1 << chain
            scan_in.write(f"{word_in:0{digits}x}\n")
            expected.write(f"{word_expected:0{digits}x}\n")
            care.write(f"{word_care:0{digits}x}\n")

    flop_counts = [len(layout[chain]) for chain in range(args.chains)]
    with open(args.out / "chains.svh", "w") as handle:
        handle.write(f"localparam int SCAN_CYCLES = {cycles};\n")
        handle.write(f"localparam int LOADS = {loads};\n")
        handle.write(f"localparam int LOAD_LENGTH = {load_length};\n")
        handle.write(f"localparam int MAX_FLOPS = {max(flop_counts)};\n")
        handle.write("localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{"
                     + ", ".join(str(length) for length in lengths) + "};\n")
        handle.write("localparam int FLOP_COUNT [SCAN_CHAINS] = '{"
                     + ", ".join(str(count) for count in flop_counts) + "};\n")

    # Each flop's output, by chain and order, named as the netlist names it,
    # and the flops whose position or polarity differs from their order
    with open(args.out / "flops.svh", "w") as handle:
        for chain in range(args.chains):
            for index, flop in enumerate(layout[chain]):
                handle.write(f"assign chain_state[{chain}][{index}] = {reference(flop['row']['flop'])}.QN;\n")
    with open(args.out / "positions.svh", "w") as handle:
        for chain in range(args.chains):
            for index, flop in enumerate(layout[chain]):
                if flop["position"] != index or flop["flip"]:
                    handle.write(f"flop_position[{chain}][{index}] = {flop['position']}; "
                                 f"flop_flip[{chain}][{index}] = 1'b{flop['flip']};\n")

    print(f"scan map: {args.chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{loads} loads, {cycles} shift cycles")


if __name__ == "__main__":
    main()
