import argparse
import csv
import json
import random
import re
import sys
from pathlib import Path


# CHAIN LENGTHS
# A falling-edge flop ahead of a rising-edge one holds the same shift position
# as that flop, so it adds no cycle to its chain.
def chain_layout(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows.setdefault(int(row["chain"]), []).append(row)
    layout = {}
    for chain, members in rows.items():
        members.sort(key=lambda row: int(row["order"]))
        parity = 0
        for row in members:
            parity ^= int(row["inverts"])
        flops = [row for row in members if row["kind"] == "flop"]
        length = 0
        for index, row in enumerate(flops):
            following = flops[index + 1] if index + 1 < len(flops) else None
            falling = row["clock_domain"].endswith("_fall")
            shared = falling and following is not None and not following["clock_domain"].endswith("_fall")
            if not shared:
                length += 1
        layout[chain] = (length, parity, len(flops))
    return layout


# STREAM
# The first cycles fill every chain with random data from an unknown state.
# The window that follows is the one whose activity is kept. Every chain's
# output is checked against what was shifted in, once its length has passed.
def write_stream(args):
    layout = chain_layout(args.map)
    if sorted(layout) != list(range(args.chains)):
        sys.exit(f"shift power: chains {sorted(layout)} in the map, expected 0 to {args.chains - 1}")
    fill = max(length for length, _, _ in layout.values()) + 1
    cycles = fill + args.window

    generator = random.Random(args.seed)
    stream = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(args.chains)]

    digits = (args.chains + 3) // 4
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "scan_in.hex", "w") as scan_in, \
         open(args.out / "expected.hex", "w") as expected, \
         open(args.out / "care.hex", "w") as care:
        for cycle in range(cycles):
            word_in = word_expected = word_care = 0
            for chain in range(args.chains):
                length, parity, _ = layout[chain]
                word_in |= stream[chain][cycle] << chain
                if cycle >= length:
                    word_expected |= (stream[chain][cycle - length] ^ parity) << chain
                    word_care |= 1 << chain
            scan_in.write(f"{word_in:0{digits}x}\n")
            expected.write(f"{word_expected:0{digits}x}\n")
            care.write(f"{word_care:0{digits}x}\n")

    # No load is checked flop by flop here, so the flop lists stay empty.
    lengths = [layout[chain][0] for chain in range(args.chains)]
    counts = [layout[chain][2] for chain in range(args.chains)]
    with open(args.out / "chains.svh", "w") as handle:
        handle.write(f"localparam int SCAN_CYCLES = {cycles};\n")
        handle.write("localparam int LOADS = 0;\n")
        handle.write(f"localparam int LOAD_LENGTH = {max(lengths)};\n")
        handle.write("localparam int MAX_FLOPS = 1;\n")
        handle.write("localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{"
                     + ", ".join(str(length) for length in lengths) + "};\n")
        handle.write("localparam int FLOP_COUNT [SCAN_CHAINS] = '{"
                     + ", ".join(str(count) for count in counts) + "};\n")
    (args.out / "flops.svh").write_text("")
    (args.out / "positions.svh").write_text("")

    # The testbench's first shifting edge is at 210 ns, and each of its cycles
    # starts at the falling edge 5 ns before.
    start_ps = (205 + 10 * fill) * 1000
    (args.out / "window.txt").write_text(f"fill {fill}\nwindow {args.window}\nstart_ps {start_ps}\n")
    print(f"shift power stream: {args.chains} chains of {min(lengths)} to {max(lengths)} positions, "
          f"{fill} fill cycles, {args.window} kept, activity from {start_ps} ps")


# ACTIVITY
# The simulator writes its activity by net, in each module's own scope, and
# the timer gives activity to pins. Each net goes out as one line under its
# hierarchical name, which the timer matches to the same net and its pins.
def read_saif(path):
    timescale_ps = {"ps": 1, "ns": 1000, "us": 1000000}
    duration = None
    scale = None
    scopes = []
    kinds = []
    nets = []
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE"):
                number, unit = line[len("(TIMESCALE"):].strip(" )").split()
                scale = int(number) * timescale_ps[unit]
            elif line.startswith("(INSTANCE"):
                scopes.append(unescape(line.split(None, 1)[1]))
                kinds.append("instance")
            elif line == "(NET":
                kinds.append("net")
            elif line == ")":
                if kinds and kinds.pop() == "instance":
                    scopes.pop()
            elif line.startswith("(") and "(TC" in line:
                match = entry.match(line)
                if not match:
                    sys.exit(f"shift power: unread activity line: {line}")
                name, _, high, unknown, toggles = match.groups()
                nets.append((scopes[:], unescape(name), int(high), int(unknown), int(toggles)))
    if duration is None or scale is None:
        sys.exit(f"shift power: {path} has no duration or time scale")
    if kinds:
        sys.exit(f"shift power: {path} ends inside a scope, so it was cut short")
    return duration * scale, nets


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def write_activity(args):
    if not args.saif.is_file() or args.saif.stat().st_size == 0:
        sys.exit(f"shift power: activity file {args.saif} is missing or empty")
    window = dict(line.split() for line in args.window.read_text().splitlines())
    cycles = int(window["window"])
    duration_ps, nets = read_saif(args.saif)
    expected_ps = cycles * args.period_ps
    if duration_ps != expected_ps:
        sys.exit(f"shift power: activity covers {duration_ps} ps, expected {cycles} cycles of {args.period_ps} ps")

    # Names below the design's own scope
    depth = len(args.scope.split("."))
    kept = [(scopes[depth:], name, high, unknown, toggles) for scopes, name, high, unknown, toggles in nets
            if scopes[:depth] == args.scope.split(".")]
    if not kept:
        sys.exit(f"shift power: no net of {args.scope} in {args.saif}")

    unknown_time = sum(unknown for _, _, _, unknown, _ in kept)
    with open(args.out, "w") as handle:
        handle.write(f"# cycles {cycles}\n# period_ps {args.period_ps}\n# duration_ps {duration_ps}\n")
        for scopes, name, high, unknown, toggles in kept:
            path = "/".join(scopes + [name])
            handle.write(f"{path} {toggles / cycles:.6g} {high / duration_ps:.6g}\n")
    unknown_share = unknown_time / (len(kept) * duration_ps)
    print(f"shift power activity: {len(kept)} nets over {cycles} cycles, unknown {100 * unknown_share:.3f}% of net time")
    if unknown_share > args.max_unknown:
        sys.exit(f"shift power: nets are unknown for {100 * unknown_share:.3f}% of the time, "
                 f"more than {100 * args.max_unknown:.3f}%")


# REPORT
GROUPS = ["total", "sequential", "combinational", "clock", "macro", "pad"]


def read_result(path):
    values = {}
    partitions = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "partition_mw":
            name, power = value.split()
            partitions[name] = float(power)
        else:
            values[key] = value.strip()
    values["partitions"] = partitions
    return values


def stop_reason(log):
    if not log.exists():
        return "not run"
    errors = [line for line in log.read_text(errors="replace").splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    return errors[-1] if errors else "stopped without a result"


def workload_power(path):
    report = json.loads(Path(path).read_text())
    return float(report["figures"]["power_mw"])


def domain_counts(path):
    counts = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] == "flop":
                domain = row["clock_domain"].removesuffix("_fall")
                counts[domain] = counts.get(domain, 0) + 1
    return counts


def write_report(args):
    failures = []
    try:
        top_workload = workload_power(args.top_signoff)
        slice_workload = workload_power(args.slice_signoff)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL workload: no sign-off power figure ({error})")

    lines = ["Shift and capture power of bateleur_dsa", ""]
    header = {}
    activity = args.dir / "activity.txt"
    if activity.exists():
        with open(activity) as handle:
            for line in handle:
                if not line.startswith("#"):
                    break
                key, value = line[1:].split()
                header[key] = value
    if header:
        lines.append(f"Activity: {header['cycles']} shift cycles of {int(header['period_ps']) / 1000:g} ns "
                     f"with random data, after the chains were filled.")
    lines.append(f"Workload (sign-off power check, TT): top {top_workload:.1f} mW, slice {slice_workload:.2f} mW.")
    lines.append("")
    lines.append(f"{'run':<17} {'cycle':>7} {'total':>8} {'8 slices':>9} {'a slice':>8} {'top own':>8} "
                 f"{'seq':>7} {'comb':>7} {'clock':>7} {'macro':>7} {'leak':>6} {'flop tgl':>8} {'annotated':>9}  "
                 f"{'of workload':>11} {'slice of':>8}")
    lines.append(f"{'':<17} {'(ps)':>7} {'(mW)':>8} {'(mW)':>9} {'(mW)':>8} {'(mW)':>8} "
                 f"{'(mW)':>7} {'(mW)':>7} {'(mW)':>7} {'(mW)':>7} {'(mW)':>6} {'/cycle':>8} {'share':>9}  "
                 f"{'':>11} {'its own':>8}")
    for mode in args.modes.split():
        for corner in args.corners.split():
            run = f"{mode}_{corner}"
            result = args.dir / f"{run}.result"
            if not result.exists():
                failures.append(f"{run}: {stop_reason(args.dir / f'{run}.log')}")
                lines.append(f"{run:<17} no result")
                continue
            values = read_result(result)
            missing = [f"{group}_mw" for group in GROUPS if f"{group}_mw" not in values]
            missing += [key for key in ("annotated_share", "flop_toggles_per_cycle", "cycle_ps") if key not in values]
            if missing or "top" not in values["partitions"]:
                failures.append(f"{run}: result lacks {', '.join(missing) or 'the top partition'}")
                lines.append(f"{run:<17} incomplete result")
                continue
            power = {group: [float(number) for number in values[f"{group}_mw"].split()] for group in GROUPS}
            slices = [power_mw for name, power_mw in values["partitions"].items() if name != "top"]
            share = float(values["annotated_share"])
            toggles = float(values["flop_toggles_per_cycle"])
            total = power["total"][3]
            one_slice = sum(slices) / max(len(slices), 1)
            lines.append(f"{run:<17} {float(values['cycle_ps']):>7.0f} {total:>8.2f} {sum(slices):>9.2f} "
                         f"{one_slice:>8.2f} {values['partitions']['top']:>8.2f} "
                         f"{power['sequential'][3]:>7.2f} {power['combinational'][3]:>7.2f} {power['clock'][3]:>7.2f} "
                         f"{power['macro'][3]:>7.2f} {power['total'][2]:>6.2f} {toggles:>8.3f} {share:>9.4f}  "
                         f"{100 * total / top_workload:>10.1f}% {100 * one_slice / slice_workload:>7.1f}%")
            if share < args.min_annotated:
                failures.append(f"{run}: annotated share {share:.4f} of the pins, less than {args.min_annotated} "
                                f"({values.get('matched_nets', '?')} of {values.get('activity_nets', '?')} nets matched)")
            elif toggles <= 0.0:
                failures.append(f"{run}: the scan flops carry no transitions")

    # Capture is priced as if the core clock ran on, so a capture of two
    # pulses takes that power for two core cycles.
    lines.append("")
    for corner in args.corners.split():
        result = args.dir / f"capture_{corner}.result"
        if result.exists():
            values = read_result(result)
            if "total_mw" in values and "cycle_ps" in values:
                total = float(values["total_mw"].split()[3])
                energy_pj = total * 2 * float(values["cycle_ps"]) / 1000
                lines.append(f"capture {corner}: {total:.1f} mW over the two core pulses, {energy_pj:.0f} pJ a capture, "
                             f"{total / (1.25 * top_workload):.2f} times the 1.25 x workload that the static drop "
                             f"target is set at")

    lines.append("Capture replays each net's transitions per shift cycle once per core cycle, with the clock "
                 "network on the capture constraints' clocks.")
    lines.append("The SRAMs are priced by the kit's abstract view, a fixed energy for each clock edge and pin "
                 "transition, so their share is an estimate.")
    if args.map:
        counts = domain_counts(args.map)
        others = sum(count for domain, count in counts.items() if domain != "clk")
        lines.append(f"chain flops by domain: {', '.join(f'{domain} {count}' for domain, count in sorted(counts.items()))}; "
                     f"{100 * others / sum(counts.values()):.1f}% are outside the core domain")

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("shift power: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    print(text, end="")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    stream = commands.add_parser("stream")
    stream.add_argument("--map", required=True)
    stream.add_argument("--chains", type=int, required=True)
    stream.add_argument("--window", type=int, default=400)
    stream.add_argument("--seed", type=int, default=1)
    stream.add_argument("--out", required=True, type=Path)

    activity = commands.add_parser("activity")
    activity.add_argument("--saif", required=True, type=Path)
    activity.add_argument("--window", required=True, type=Path)
    activity.add_argument("--scope", default="scan_tb.dut")
    activity.add_argument("--period-ps", type=int, default=10000)
    activity.add_argument("--max-unknown", type=float, default=0.001)
    activity.add_argument("--out", required=True, type=Path)

    report = commands.add_parser("report")
    report.add_argument("--dir", required=True, type=Path)
    report.add_argument("--modes", required=True)
    report.add_argument("--corners", required=True)
    report.add_argument("--min-annotated", type=float, required=True)
    report.add_argument("--map")
    report.add_argument("--top-signoff", required=True)
    report.add_argument("--slice-signoff", required=True)
    report.add_argument("--out", required=True, type=Path)

    args = parser.parse_args()
    if args.command == "stream":
        write_stream(args)
    elif args.command == "activity":
        write_activity(args)
    elif args.command == "report":
        write_report(args)


if __name__ == "__main__":
    main()
