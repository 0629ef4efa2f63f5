#!/usr/bin/env python3
"""Gathers the hand-off views of both levels and writes their manifest."""
import argparse
import csv
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

SLICE = "dsa_slice"
TOP = "bateleur_dsa"
LEVELS = (SLICE, TOP)
FINAL_DATABASE = {SLICE: "13_route_detail.odb", TOP: "14_eco.odb"}
MODES = ("func", "shift", "capture", "bist")
LIBRARY_CORNERS = ("slow", "typical", "fast")
EXTRACTION_CORNERS = ("SS", "TT", "FF")
TIMING_CORNERS = {"SS": "slow", "FF": "fast"}  # sign-off name, flat timing name
RAILS = ("VDD", "VSS")
IR_SCALE = 1.25
IR_LIMIT_PCT = 3.0
WORST_SPOTS = 10
WORST_ENDPOINTS = 10
PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")


class HandoffError(Exception):
    pass


class Build:
    """Where each input lies in the build folder, and where its view goes."""

    def __init__(self, args):
        self.build = Path(args.build)
        self.out = Path(args.out)
        self.pnr = self.build / "pnr"
        self.signoff = self.build / "signoff"
        self.teststruct = Path(args.teststruct)
        self.bist = Path(args.bist)
        self.flat = Path(args.flat)

    def level_dir(self, level):
        return self.pnr / level

    def view(self, level, name):
        return self.out / level / name

    # Files copied as they are: (kind, level, source, view)
    def copies(self):
        rows = []
        for level in LEVELS:
            source = self.level_dir(level)
            rows.append(("gds", level, source / "final.gds", self.view(level, f"{level}.gds")))
            rows.append(("lef", level, source / f"{level}.lef", self.view(level, f"{level}.lef")))
            for corner in LIBRARY_CORNERS:
                rows.append(("liberty", level, source / f"{level}_{corner}.lib",
                             self.view(level, f"{level}_{corner}.lib")))
            rows.append(("netlist", level, source / "final.v", self.view(level, f"{level}_physical.v")))
            for corner in EXTRACTION_CORNERS:
                rows.append(("spef", level, self.signoff / level / "parasitics" / f"{corner}.spef",
                             self.view(level, f"{level}_{corner}.spef")))
            rows.append(("spef", level, source / "final.spef", self.view(level, f"{level}_flow.spef")))
        return rows

    # Inputs read in place: (kind, level, path)
    def readings(self):
        rows = []
        for level in LEVELS:
            rows.append(("database", level, self.level_dir(level) / FINAL_DATABASE[level]))
            rows.append(("chain map", level, self.level_dir(level) / "chain_map.csv"))
            rows.append(("sign-off report", level, self.signoff / level / "report.json"))
            rows.append(("constraints", level, Path("constraints") / level / "ports.sdc"))
            for mode in MODES:
                rows.append(("constraints", level, Path("constraints") / level / f"{mode}.sdc"))
                for corner in TIMING_CORNERS:
                    folder = self.signoff / level / "timing" / mode / corner
                    for name in ("setup.rpt", "hold.rpt", "sta.tsv"):
                        rows.append(("timing report", level, folder / name))
            for rail in RAILS:
                rows.append(("IR report", level, self.signoff / level / "ir" / f"{rail}.voltage.csv"))
                rows.append(("IR report", level, self.signoff / level / "ir" / f"{rail}.log"))
            rows.append(("scan shift log", level, self.teststruct / f"scan_{level}" / "run.log"))
        for run in ("clean", "fault"):
            rows.append(("BIST log", TOP, self.bist / f"{run}.log"))
        for mode in MODES:
            for corner in TIMING_CORNERS.values():
                rows.append(("flat timing report", TOP, self.flat / f"{mode}_{corner}.rpt"))
                rows.append(("flat timing report", TOP, self.flat / f"{mode}_{corner}.result"))
        return rows

    # Every view of the hand-off: (kind, level, view, source)
    def views(self):
        rows = [(kind, level, view, source) for kind, level, source, view in self.copies()]
        for level in LEVELS:
            rows.append(("netlist", level, self.view(level, f"{level}.v"), self.level_dir(level) / "final.v"))
            for mode in MODES:
                rows.append(("sdc", level, self.view(level, f"{level}_{mode}.sdc"),
                             Path("constraints") / level / f"{mode}.sdc"))
            for name in ("chain_map.csv", "chains.csv"):
                rows.append(("chain_map", level, self.view(level, f"scan/{name}"),
                             self.level_dir(level) / "chain_map.csv"))
            rows.append(("test_log", level, self.view(level, "tests/scan_shift.log"),
                         self.teststruct / f"scan_{level}" / "run.log"))
            rows.append(("timing_report", level, self.view(level, "timing/summary.txt"),
                         self.signoff / level / "timing"))
            for mode in MODES:
                for corner in TIMING_CORNERS:
                    for check in ("setup", "hold"):
                        rows.append(("timing_report", level, self.view(level, f"timing/{mode}_{corner}_{check}.rpt"),
                                     self.signoff / level / "timing" / mode / corner / f"{check}.rpt"))
            rows.append(("ir_report", level, self.view(level, "ir/ir_drop.rpt"), self.signoff / level / "ir"))
        for run in ("clean", "fault"):
            rows.append(("test_log", TOP, self.view(TOP, f"tests/bist_{run}.log"), self.bist / f"{run}.log"))
        rows.append(("timing_report", TOP, self.view(TOP, "timing/flat/summary.txt"), self.flat))
        for mode in MODES:
            for corner in TIMING_CORNERS:
                rows.append(("timing_report", TOP, self.view(TOP, f"timing/flat/{mode}_{corner}.rpt"),
                             self.flat / f"{mode}_{TIMING_CORNERS[corner]}.rpt"))
        return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def newer(log, sources):
    """Names the first source written after the log that should have read it."""
    for source in sources:
        if source.stat().st_mtime > log.stat().st_mtime:
            return source
    return None


# INPUTS
def check(build):
    missing = []
    for kind, level, source, _ in build.copies():
        if not source.is_file():
            missing.append(f"handoff: missing {kind} of {level}: {source}")
    for kind, level, path in build.readings():
        if not path.is_file():
            missing.append(f"handoff: missing {kind} of {level}: {path}")
    for line in missing:
        print(line)
    if missing:
        raise HandoffError(f"{len(missing)} inputs are missing")
    print(f"handoff: every input of {', '.join(LEVELS)} is present")


# LAYOUT VIEWS
# The sign-off runs record the hash of each layout they judged, so the
# parasitics, timing and drop taken from them must belong to the GDS that is
# handed off. The top's run also names the slice views that it read.
def recorded_hashes(build, level):
    report = json.loads((build.signoff / level / "report.json").read_text())
    return report.get("inputs", {})


def check_signoff_inputs(build):
    for level in LEVELS:
        recorded = recorded_hashes(build, level)
        wanted = [build.level_dir(level) / "final.gds"]
        if level == TOP:
            wanted += [build.level_dir(SLICE) / name for name in
                       ["final.gds", f"{SLICE}.lef"] + [f"{SLICE}_{corner}.lib" for corner in LIBRARY_CORNERS]]
        for path in wanted:
            key = f"pnr/{path.parent.name}/{path.name}"
            matches = [digest for name, digest in recorded.items() if name.endswith(key)]
            if not matches:
                raise HandoffError(f"the sign-off run of {level} records no {key}")
            if sha256(path) not in matches:
                raise HandoffError(f"the sign-off run of {level} judged another {key} than {path}")
        print(f"handoff: the sign-off run of {level} judged the layout handed off")


def logic_netlist(source, target):
    """Writes the netlist without fill, tap and decap cells."""
    removed = 0
    statement = []
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if statement:
                statement.append(line)
            else:
                words = line.split()
                if words and PHYSICAL_CELL.fullmatch(words[0]):
                    statement = [line]
                else:
                    writer.write(line)
                    continue
            if ";" in line:
                text = "".join(statement)
                if not re.search(r"\(\s*\)\s*;", text):
                    raise HandoffError(f"{source}: physical cell with connections: {text.strip()}")
                statement = []
                removed += 1
    if statement:
        raise HandoffError(f"{source}: unfinished statement {''.join(statement)[:80]}")
    return removed


def layout_views(build):
    check_signoff_inputs(build)
    for kind, level, source, view in build.copies():
        view.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, view)
    for level in LEVELS:
        removed = logic_netlist(build.level_dir(level) / "final.v", build.view(level, f"{level}.v"))
        if removed == 0:
            raise HandoffError(f"{level}: no fill, tap or decap cell found in final.v")
        print(f"handoff: {level}.v leaves out {removed} fill, tap and decap cells")
    for level in LEVELS:
        digests = {corner: sha256(build.view(level, f"{level}_{corner}.spef")) for corner in EXTRACTION_CORNERS}
        if len(set(digests.values())) == 1:
            print(f"handoff: {level}: the sign-off parasitics are alike at SS, TT and FF")


# TEST LOGS
# The logs are taken as the simulation targets left them, and each must have
# passed on the routed netlists that are handed off.
def chain_count(build, level):
    with open(build.level_dir(level) / "chain_map.csv") as handle:
        return len({row["chain"] for row in csv.DictReader(handle)})


def last_line(path):
    lines = [line for line in path.read_text(errors="replace").splitlines() if line.strip()]
    return lines[-1] if lines else ""


def test_logs(build, bist_fault_line):
    netlists = {level: build.level_dir(level) / "final.v" for level in LEVELS}
    for level in LEVELS:
        log = build.teststruct / f"scan_{level}" / "run.log"
        chains = chain_count(build, level)
        passed = re.search(rf"^SCAN PASS: {chains} chains,", log.read_text(errors="replace"), re.MULTILINE)
        if not passed:
            raise HandoffError(f"{log} holds no 'SCAN PASS: {chains} chains' line")
        stale = newer(log, [netlists[SLICE], netlists[level]])
        if stale:
            raise HandoffError(f"{log} is older than {stale}")
        build.view(level, "tests").mkdir(parents=True, exist_ok=True)
        shutil.copyfile(log, build.view(level, "tests/scan_shift.log"))
        print(f"handoff: {level} scan shift: {passed.group(0)}")
    expected = {"clean": "BIST PASS: all 16 SRAMs pass March C-", "fault": bist_fault_line}
    for run, line in expected.items():
        log = build.bist / f"{run}.log"
        if last_line(log) != line:
            raise HandoffError(f"{log} does not end in: {line}")
        stale = newer(log, netlists.values())
        if stale:
            raise HandoffError(f"{log} is older than {stale}")
        shutil.copyfile(log, build.view(TOP, f"tests/bist_{run}.log"))
        print(f"handoff: BIST {run} run: {line}")


# TIMING
# sta.tsv holds a slack row for each endpoint: slack, max or min, check,
# port flag, slack in ns, endpoint, startpoint. An endpoint with two checks
# counts once, at its worst.
def read_slacks(path):
    worst_line = {}
    endpoints = {"max": {}, "min": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst_line[fields[1]] = float(fields[2])
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in endpoints:
                raise HandoffError(f"{path}:{number}: unreadable slack row")
            path_type, check, slack, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            known = endpoints[path_type].get(endpoint)
            if known is None or slack < known[0]:
                endpoints[path_type][endpoint] = (slack, check, startpoint)
    for path_type in ("max", "min"):
        if not endpoints[path_type]:
            raise HandoffError(f"{path}: no {path_type} slack rows")
        worst = min(slack for slack, _, _ in endpoints[path_type].values())
        if path_type not in worst_line or abs(worst - worst_line[path_type]) > 1e-6:
            raise HandoffError(f"{path}: worst {path_type} slack {worst} differs from its worst line "
                               f"{worst_line.get(path_type)}")
    return endpoints


def slack_figures(endpoints):
    slacks = [slack for slack, _, _ in endpoints.values()]
    negative = [slack for slack in slacks if slack < 0]
    return 1000 * min(slacks), 1000 * sum(negative), len(negative), len(slacks)


def timing_reports(build):
    for level in LEVELS:
        folder = build.view(level, "timing")
        folder.mkdir(parents=True, exist_ok=True)
        table = [f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'failing':>8} "
                 f"{'hold WNS':>9} {'hold TNS':>10} {'failing':>8} {'endpoints':>10}"]
        worst = []
        for mode in MODES:
            for corner in TIMING_CORNERS:
                source = build.signoff / level / "timing" / mode / corner
                endpoints = read_slacks(source / "sta.tsv")
                setup = slack_figures(endpoints["max"])
                hold = slack_figures(endpoints["min"])
                table.append(f"{mode:<8} {corner:<6} {setup[0]:>10.1f} {setup[1]:>11.1f} {setup[2]:>8} "
                             f"{hold[0]:>9.1f} {hold[1]:>10.1f} {hold[2]:>8} {setup[3]:>10}")
                for path_type, check in (("max", "setup"), ("min", "hold")):
                    ranked = sorted(endpoints[path_type].items(), key=lambda item: item[1][0])[:WORST_ENDPOINTS]
                    worst.append(f"\nWorst {check} endpoints, {mode} at {corner}")
                    worst += [f"  {1000 * slack:>8.1f}  {kind:<13} {start} -> {end}"
                              for end, (slack, kind, start) in ranked]
                    shutil.copyfile(source / f"{check}.rpt", folder / f"{mode}_{corner}_{check}.rpt")
        text = [f"Timing of {level} in every mode at SS and FF, in ps, from the sign-off run's",
                "timing folders (sta.tsv). Failing counts endpoints with negative slack, and",
                "TNS sums their slack. The worst full paths of each run are in",
                "MODE_CORNER_setup.rpt and MODE_CORNER_hold.rpt beside this file.", ""]
        (folder / "summary.txt").write_text("\n".join(text + table + worst) + "\n")
        print(f"handoff: {level} timing\n" + "\n".join(table))

    # Flat timing of the top with its eight slices
    folder = build.view(TOP, "timing/flat")
    folder.mkdir(parents=True, exist_ok=True)
    columns = ("setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing")
    table = [f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'failing':>8} "
             f"{'hold WNS':>9} {'hold TNS':>10} {'failing':>8}"]
    stale_sources = [build.level_dir(level) / name for level in LEVELS for name in ("final.v", "final.spef")]
    for mode in MODES:
        for corner, flat_corner in TIMING_CORNERS.items():
            result = build.flat / f"{mode}_{flat_corner}.result"
            values = dict(line.split(" ", 1) for line in result.read_text().splitlines() if " " in line)
            missing = [column for column in columns if column not in values]
            if missing:
                raise HandoffError(f"{result} lacks {', '.join(missing)}")
            stale = newer(result, stale_sources)
            if stale:
                raise HandoffError(f"{result} is older than {stale}")
            figures = [float(values[column]) for column in columns]
            table.append(f"{mode:<8} {corner:<6} {figures[0]:>10.1f} {figures[1]:>11.1f} {int(figures[2]):>8} "
                         f"{figures[3]:>9.1f} {figures[4]:>10.1f} {int(figures[5]):>8}")
            shutil.copyfile(build.flat / f"{mode}_{flat_corner}.rpt", folder / f"{mode}_{corner}.rpt")
    text = [f"Flat timing of {TOP} with its eight slices, in ps, from the flat timing runs",
            "(the routed netlists and the flow's parasitics of both levels). The worst paths",
            "of each run, those through the slice pins among them, are in MODE_CORNER.rpt", "beside this file.", ""]
    (folder / "summary.txt").write_text("\n".join(text + table) + "\n")
    print("handoff: flat timing\n" + "\n".join(table))


# STATIC DROP
# The sign-off run writes the voltage at every cell terminal of each rail. The
# drop is taken from the supply for VDD and from ground for VSS, as a share of
# the supply that the run gives in its log.
def log_volts(path, label):
    match = re.search(rf"^{label}\s*:\s*(\S+)\s*V", path.read_text(), re.MULTILINE)
    if not match:
        raise HandoffError(f"{path} has no '{label}' line")
    return float(match.group(1))


def rail_drops(path, rail, supply):
    drops = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            drops.append((drop, row["Instance"].replace("\\", ""), row["Terminal"], row["Layer"],
                          float(row["X location"]), float(row["Y location"])))
    if not drops:
        raise HandoffError(f"{path} holds no terminal")
    return drops


def ir_reports(build):
    worst_pct = {}
    for level in LEVELS:
        folder = build.signoff / level / "ir"
        supply = log_volts(folder / "VDD.log", "Supply voltage")
        report = json.loads((build.signoff / level / "report.json").read_text())
        power = report.get("figures", {}).get("power_mw")
        if power is None:
            raise HandoffError(f"{build.signoff / level / 'report.json'} has no power_mw figure")
        table = [f"{'rail':<5} {'worst mV':>9} {'worst %':>8} {'mean mV':>8} {'x1.25 mV':>9} {'x1.25 %':>8}"]
        spots = []
        for rail in RAILS:
            drops = rail_drops(folder / f"{rail}.voltage.csv", rail, supply)
            drops.sort(key=lambda item: -item[0])
            worst = drops[0][0]
            logged = log_volts(folder / f"{rail}.log", "Worstcase IR drop")
            if abs(worst - logged) > 0.005 * logged + 1e-5:
                raise HandoffError(f"{rail} of {level}: worst drop {worst:.6f} V from the terminals, "
                                   f"{logged:.6f} V in {rail}.log")
            mean = sum(item[0] for item in drops) / len(drops)
            percent = 100 * worst / supply
            worst_pct[(level, rail)] = percent
            table.append(f"{rail:<5} {1000 * worst:>9.3f} {percent:>8.3f} {1000 * mean:>8.3f} "
                         f"{1000 * IR_SCALE * worst:>9.3f} {IR_SCALE * percent:>8.3f}")
            spots.append(f"\nWorst {rail} terminals ({len(drops)} in all)")
            spots.append(f"  {'mV':>7} {'x1.25 mV':>9}  {'x um':>9} {'y um':>9}  layer  instance/terminal")
            for drop, instance, terminal, layer, x, y in drops[:WORST_SPOTS]:
                spots.append(f"  {1000 * drop:>7.3f} {1000 * IR_SCALE * drop:>9.3f}  {x:>9.3f} {y:>9.3f}  "
                             f"{layer:<5}  {instance}/{terminal}")
        text = [f"Static IR drop of {level}, from the sign-off run's VDD.voltage.csv and",
                f"VSS.voltage.csv, at the workload's power of {power:.2f} mW and a supply of",
                f"{1000 * supply:.0f} mV as the run's logs give them. Static drop scales linearly with",
                f"the current, so the drop at {IR_SCALE} times the workload's power is {IR_SCALE} times",
                "the drop at that power (columns x1.25).", ""]

        # The slice's drop adds to the top's drop at its pins
        if level == TOP:
            levels = [max(worst_pct[(name, rail)] for rail in RAILS) for name in LEVELS]
            total = IR_SCALE * sum(levels)
            table += ["", f"The drops of the two levels add. With the worse rail of each, the block's drop at",
                      f"{IR_SCALE} times the workload's power is {IR_SCALE} x ({levels[0]:.3f}% + {levels[1]:.3f}%) "
                      f"= {total:.3f}%,", f"against the specification's {IR_LIMIT_PCT:g}%."]
        build.view(level, "ir").mkdir(parents=True, exist_ok=True)
        (build.view(level, "ir") / "ir_drop.rpt").write_text("\n".join(text + table + spots) + "\n")
        print(f"handoff: {level} static drop\n" + "\n".join(table))


# MANIFEST
def git(repository, *command):
    try:
        return subprocess.run(["git", "-C", str(repository), *command], check=True,
                              capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as fault:
        raise HandoffError(f"git {' '.join(command)} failed in {repository}: {fault}")


def manifest(build, run, repository):
    if not run:
        raise HandoffError("no run name: give one, as in make handoff HANDOFF_RUN=top-16")
    commit = git(repository, "rev-parse", "HEAD").strip()
    tree = "modified" if git(repository, "status", "--porcelain").strip() else "clean"
    views = build.views()
    listed = {view.resolve() for _, _, view, _ in views}
    missing = [f"handoff: missing view {kind} of {level}: {view}" for kind, level, view, _ in views
               if not view.is_file()]
    unlisted = [f"handoff: unlisted file {path}" for path in sorted(build.out.rglob("*"))
                if path.is_file() and path.resolve() not in listed and path.name != "manifest.csv"]
    for line in missing + unlisted:
        print(line)
    if missing or unlisted:
        raise HandoffError(f"{len(missing)} views missing, {len(unlisted)} files unlisted")
    target = build.out / "manifest.csv"
    with open(target, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["path", "kind", "level", "bytes", "sha256", "source", "run", "commit", "tree"])
        for kind, level, view, source in sorted(views, key=lambda row: str(row[2])):
            try:
                origin = source.relative_to(build.build)
            except ValueError:
                origin = source
            writer.writerow([view.relative_to(build.out).as_posix(), kind, level, view.stat().st_size,
                             sha256(view), origin.as_posix(), run, commit, tree])
    print(f"handoff: {target} lists {len(views)} views of run {run} at {commit} ({tree} tree)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["check", "views", "tests", "timing", "ir", "manifest"])
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--teststruct", required=True, help="folder of the scan shift runs")
    parser.add_argument("--bist", required=True, help="folder of the BIST runs")
    parser.add_argument("--flat", required=True, help="folder of the flat timing runs")
    parser.add_argument("--bist-fault-line", default="", help="last line of the fault run")
    parser.add_argument("--run", default="", help="name of the run")
    parser.add_argument("--repository", default=".", help="checkout that made the views")
    args = parser.parse_args()
    build = Build(args)
    try:
        if args.step == "check":
            check(build)
        elif args.step == "views":
            layout_views(build)
        elif args.step == "tests":
            test_logs(build, args.bist_fault_line)
        elif args.step == "timing":
            timing_reports(build)
        elif args.step == "ir":
            ir_reports(build)
        else:
            manifest(build, args.run, args.repository)
    except (HandoffError, OSError, ValueError, KeyError) as fault:
        print(f"handoff: FAIL {args.step}: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
