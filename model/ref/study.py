import argparse
import csv
import os
import statistics
from multiprocessing import Pool

from .cycle import Setup, Simulator
from .fields import Quad, PORTS
from .workload import QuadInfo, Surface, Traffic, make_sources, spaced

GOAL = 0.9
WARM = 1000
CYCLES = 5000
SEEDS = (1, 2, 3)
WINDOWS = (1, 2, 4, 8)
COALESCERS = (8, 16, 32)
RASTER = (64, 32)        # tiles, 2,048 pairs a plane, 128 per slice
LARGE = (512, 512)


def describe(case):
    if case["run_quads"] == 1:
        window = "4 single quads"
    else:
        window = f"{case['window_runs']} runs"
    arbiter = "run" if case["run_grant"] else "quad"
    return window, arbiter


def simulate(case):
    width, height = case["surface"]
    surface = Surface(width, height, case["hash_en"])
    setup = Setup(window_runs=case["window_runs"], run_quads=case["run_quads"], run_grant=case["run_grant"],
                  coalesce_entries=case["coalesce_entries"], port_sends=case["port_sends"],
                  fabric_order=case["fabric_order"], channel_banks=case["channel_banks"])
    sim = Simulator(setup, make_sources(case["workload"], surface, case["seed"]), surface.desc_table)
    if case["warm_cache"]:
        sim.preload((info.slice, pair) for _, _, info in surface.pairs() for pair in info.pairs)
    result = sim.run(WARM, CYCLES)
    return dict(case, **result)


def grid(workload, surface, warm_cache, seeds, arbiters=(False, True)):
    cases = []
    for run_grant in arbiters:
        for window_runs in WINDOWS:
            for entries in COALESCERS:
                for seed in seeds:
                    cases.append(dict(workload=workload, surface=surface, warm_cache=warm_cache, seed=seed,
                                      window_runs=window_runs, run_quads=16, run_grant=run_grant,
                                      coalesce_entries=entries))
    for entries in COALESCERS:
        for seed in seeds:
            cases.append(dict(workload=workload, surface=surface, warm_cache=warm_cache, seed=seed,
                              window_runs=4, run_quads=1, run_grant=False, coalesce_entries=entries))
    return cases


def merge_seeds(results):
    groups = {}
    for result in results:
        key = tuple(result[name] for name in ("workload", "surface", "window_runs", "run_quads", "run_grant",
                                              "coalesce_entries", "port_sends", "fabric_order", "channel_banks",
                                              "hash_en"))
        groups.setdefault(key, []).append(result)
    merged = []
    for items in groups.values():
        row = dict(items[0])
        values = [item["quads_per_slice_cycle"] for item in items]
        row["quads_per_slice_cycle"] = statistics.mean(values)
        row["lowest"] = min(values)
        for name in ("slice_starved", "requests_per_quad", "quads_per_burst", "channel_use",
                     "coalescer_entries", "metadata_requests_per_cycle", "stall coalescer full"):
            row[name] = statistics.mean(item.get(name, 0.0) for item in items)
        row["seeds"] = len(items)
        merged.append(row)
    return merged


# LATENCY
def uncontended_latency():
    """Isolated quads of every kind on every port; returns {planes: (fewest, most) cycles}."""
    surface = Surface(64, 32)
    sources = []
    for port in range(PORTS):
        traffic = []
        for step in range(16):
            tx = (port * 5 + step * 3) % surface.width
            ty = port * 4 + step % 4
            planes, write = ((1, 0), (1, 1), (2, 1), (3, 1))[step % 4]
            quad = Quad(4 * tx + step % 4, 4 * ty + (step // 4) % 4, 0, 0, 0, planes, write)
            traffic.append(Traffic(QuadInfo(quad, surface.desc, 1), port))
        sources.append(spaced(iter(traffic), 64, 8 * port))
    sim = Simulator(Setup(), sources, surface.desc_table)
    sim.preload((info.slice, pair) for _, _, info in surface.pairs() for pair in info.pairs)
    sim.run(0, 64 * 16 + 200)
    spans = {}
    for latency, planes, _ in sim.latencies:
        low, high = spans.get(planes, (latency, latency))
        spans[planes] = (min(low, latency), max(high, latency))
    return spans


def read_miss_round_trip(fabric_latency):
    surface = Surface(64, 32)
    quad = Quad(12, 20, 0, 0, 0, 1, 0)
    sources = [spaced(iter([Traffic(QuadInfo(quad, surface.desc, 1), 0)]), 1)]
    sources += [spaced(iter(()), 1) for _ in range(PORTS - 1)]
    sim = Simulator(Setup(fabric_latency=fabric_latency), sources, surface.desc_table)
    sim.run(0, fabric_latency + 100)
    return max(latency for latency, _, _ in sim.latencies)


# REPORT
def table(rows, goal):
    lines = [f"{'window':<16}{'arbiter':<9}{'entries':>8}{'quads/slice/cycle':>19}{'lowest':>8}"
             f"{'starved':>9}{'req/quad':>10}{'quads/burst':>13}{'channel use':>13}{'meets':>7}"]
    for row in sorted(rows, key=lambda item: (item["run_quads"] == 1, item["run_grant"], item["window_runs"],
                                              item["coalesce_entries"])):
        window, arbiter = describe(row)
        meets = "" if goal is None else ("yes" if row["lowest"] >= goal else "no")
        lines.append(f"{window:<16}{arbiter:<9}{row['coalesce_entries']:>8}{row['quads_per_slice_cycle']:>19.3f}"
                     f"{row['lowest']:>8.3f}{row['slice_starved']:>9.3f}{row['requests_per_quad']:>10.3f}"
                     f"{row['quads_per_burst']:>13.2f}{row['channel_use']:>13.3f}{meets:>7}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/ref")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    raster = grid("raster", RASTER, True, SEEDS)
    random_region = grid("random", RASTER, True, SEEDS[:1])
    random_large = grid("random", LARGE, False, SEEDS[:1], arbiters=(True,))
    chosen = dict(workload="raster", surface=RASTER, warm_cache=True, window_runs=8, run_quads=16,
                  run_grant=True, coalesce_entries=16)
    sensitivity = [dict(chosen, seed=seed, fabric_order="fifo") for seed in SEEDS]
    sensitivity += [dict(chosen, seed=seed, fabric_order="fifo", channel_banks=3) for seed in SEEDS]
    sensitivity += [dict(chosen, seed=seed, hash_en=0) for seed in SEEDS]
    sensitivity += [dict(chosen, seed=seed, port_sends=1) for seed in SEEDS]
    cases = raster + random_region + random_large + sensitivity
    for case in cases:
        case.setdefault("fabric_order", "bank")
        case.setdefault("hash_en", 1)
        case.setdefault("port_sends", 2)
        case.setdefault("channel_banks", 0)
    with Pool(args.jobs) as pool:
        results = pool.map(simulate, cases)

    with open(os.path.join(args.out, "throughput.csv"), "w", newline="") as handle:
        names = sorted({name for result in results for name in result})
        writer = csv.DictWriter(handle, fieldnames=names)
        writer.writeheader()
        writer.writerows(results)

    merged = merge_seeds(results)

    def pick(workload, surface, fabric_order="bank", hash_en=1, port_sends=2, channel_banks=0):
        return [row for row in merged if row["workload"] == workload and row["surface"] == surface
                and row["fabric_order"] == fabric_order and row["hash_en"] == hash_en
                and row["port_sends"] == port_sends and row["channel_banks"] == channel_banks]

    raster_rows = pick("raster", RASTER)
    passing = [row for row in raster_rows if row["lowest"] >= GOAL]
    sections = [
        f"Sustained raster, {RASTER[0]} x {RASTER[1]} tiles, metadata held, mean of seeds {SEEDS}, "
        f"{CYCLES} cycles after {WARM}; goal {GOAL} (lowest seed)",
        table(raster_rows, GOAL),
        "",
        f"Uniformly random tiles over the same region, seed {SEEDS[0]} (no goal)",
        table(pick("random", RASTER), None),
        "",
        f"Uniformly random tiles over {LARGE[0]} x {LARGE[1]} tiles, cold metadata, seed {SEEDS[0]} (no goal)",
        table(pick("random", LARGE), None),
        "",
        "Chosen setting with a fabric that serves each channel in order",
        table(pick("raster", RASTER, fabric_order="fifo"), GOAL),
        "",
        "Same, with channel arbiters that pass over the last three banks sent",
        table(pick("raster", RASTER, fabric_order="fifo", channel_banks=3), GOAL),
        "",
        "Chosen setting with hash_en = 0",
        table(pick("raster", RASTER, hash_en=0), GOAL),
        "",
        "Chosen setting with one quad a cycle from each port",
        table(pick("raster", RASTER, port_sends=1), GOAL),
    ]
    with open(os.path.join(args.out, "throughput.txt"), "w") as handle:
        handle.write("\n".join(sections) + "\n")

    spans = uncontended_latency()
    names = {1: "depth only", 2: "stencil only", 3: "depth and stencil"}
    with open(os.path.join(args.out, "latency.txt"), "w") as handle:
        handle.write("Uncontended, metadata held: quad accepted to burst issued (fab_req_valid)\n")
        for planes in sorted(spans):
            low, high = spans[planes]
            handle.write(f"  {names[planes]:<18} {low} to {high} cycles\n")
        for fabric_latency in (40,):
            handle.write(f"Read whose metadata misses, fabric latency {fabric_latency}: "
                         f"{read_miss_round_trip(fabric_latency)} cycles\n")

    with open(os.path.join(args.out, "THROUGHPUT.txt"), "w") as handle:
        handle.write(answer(raster_rows, passing) + "\n")
    print(open(os.path.join(args.out, "throughput.txt")).read())
    print(open(os.path.join(args.out, "latency.txt")).read())
    print(open(os.path.join(args.out, "THROUGHPUT.txt")).read())


def answer(rows, passing):
    lines = [f"Settings reaching {GOAL} quads per slice per cycle on the sustained raster "
             f"(lowest of {len(SEEDS)} seeds, two quads a cycle from a port):"]
    for row in sorted(passing, key=lambda item: (item["run_grant"], item["window_runs"], item["coalesce_entries"])):
        window, arbiter = describe(row)
        lines.append(f"  WINDOW_RUNS {row['window_runs']}, COALESCE_ENTRIES {row['coalesce_entries']}, "
                     f"{arbiter} arbiter: {row['quads_per_slice_cycle']:.3f} (lowest {row['lowest']:.3f})")
    if not passing:
        lines.append("  none")
    four = [row for row in rows if row["window_runs"] == 4 and row["run_quads"] > 1]
    best = max(four, key=lambda item: item["quads_per_slice_cycle"])
    window, arbiter = describe(best)
    lines.append(f"Best with WINDOW_RUNS 4: {best['quads_per_slice_cycle']:.3f} ({arbiter} arbiter, "
                 f"COALESCE_ENTRIES {best['coalesce_entries']}); its slices find no run in any window "
                 f"in {best['slice_starved']:.3f} of their cycles.")
    lines.append("Made by: python3 -m model.ref.study --out build/ref")
    return "\n".join(lines)


if __name__ == "__main__":
    main()
