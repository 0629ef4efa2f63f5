import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import pin_plan  # noqa: E402

# TARGETS OF THE SPECIFICATION
SLICE_ASPECT = 1.6            # height over width
SLICE_UTILIZATION = 54.0      # percent, cells and macros over the core
SLICE_TOP_LAYER = "M6"
SLICE_CHAINS = 5
TOP_ASPECT = 0.5
TOP_TOP_LAYER = "M7"
TOP_SUPPLY_LAYERS = {"M8", "M9"}
CHANNEL_MAX = 12.0            # um between neighbouring slices in a row
CHAIN_MAX = 1500
CHAIN_SPREAD = 0.02

# ALLOWANCES OF THIS CHECK
ASPECT_TOLERANCE = 0.02       # share of the target
UTILIZATION_GROWTH = 6.0      # points that taps and repair may add before the clock tree
BAND_USE_MAX = 0.10           # share of a hold-buffer band that logic may take

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_FLOP = re.compile(r"^SDFH")


class Results:
    def __init__(self, only):
        self.only = only
        self.passed = 0
        self.failed = 0

    def wanted(self, name):
        return not self.only or name in self.only

    def report(self, name, ok, detail):
        if not self.wanted(name):
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# READERS
def read_config(path):
    settings = {}
    pattern = re.compile(r"^set ::env\((\w+)\)\s+(.*)$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip().strip("{}\"")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    master = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                sizes[master] = [0.0, 0.0, ""]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master][0] = float(words[1])
                sizes[master][1] = float(words[3])
            elif master and len(words) >= 2 and words[0] == "CLASS":
                sizes[master][2] = words[1]
            elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "supply_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(float(value) / units for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        x, y, _, count_x, count_y, step_x, _ = row.groups()
        x0, y0 = float(x) / units, float(y) / units
        design["rows"].append((x0, y0, x0 + int(count_x) * float(step_x) / units, y0))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": float(x) / units,
                "y": float(y) / units, "orient": orient}

    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", statement)
        if not match:
            continue
        name = unescape(match.group(1))
        use = re.search(r"\+ USE (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        shapes = []
        if place:
            px, py = float(place.group(1)) / units, float(place.group(2)) / units
            for layer, x1, y1, x2, y2 in layers:
                shapes.append((layer, px + float(x1) / units, py + float(y1) / units,
                               px + float(x2) / units, py + float(y2) / units))
        design["pins"][name] = {"net": unescape(match.group(2)),
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    for statement in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            members = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            design["nets"][unescape(match.group(1))] = {(unescape(inst), pin) for inst, pin in members}

    for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section("BLOCKAGES")):
        soft = "SOFT" in match.group(1) or "PARTIAL" in match.group(1)
        box = tuple(float(value) / units for value in match.groups()[1:])
        design["blockages"].append((soft, box))

    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", section("SPECIALNETS")))
    return design


# GEOMETRY
def box_of(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 1e-6 and height > 1e-6 else 0.0


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + 0.27)


def near(first, second, tolerance=0.002):
    return abs(first - second) <= tolerance


# CHECKS FOR EVERY LEVEL
def check_aspect(results, design, target):
    x1, y1, x2, y2 = design["die"]
    aspect = (y2 - y1) / (x2 - x1)
    results.report("outline", abs(aspect - target) <= ASPECT_TOLERANCE * target,
                   f"die {x2 - x1:.2f} x {y2 - y1:.2f} um, height over width {aspect:.3f} "
                   f"against {target}")


def check_pins(results, design, level, settings, span=None):
    x1, y1, x2, y2 = design["die"]
    signal = {name: pin for name, pin in design["pins"].items()
              if pin["use"] not in ("POWER", "GROUND")}
    off_edge = []
    wrong_layer = []
    places = {}
    for name, pin in signal.items():
        if not pin["shapes"]:
            off_edge.append(name)
            continue
        layer, left, bottom, right, top = pin["shapes"][0]
        places[name] = (left + right) / 2
        if not near(bottom, y1) or (span and not span[0] <= places[name] <= span[1]):
            off_edge.append(name)
        if layer != settings["PIN_LAYER"]:
            wrong_layer.append(name)
    where = "south edge" + (f" from {span[0]:.1f} to {span[1]:.1f} um" if span else "")
    results.report("pin_side", not off_edge,
                   f"{len(signal) - len(off_edge)} of {len(signal)} signal pins on the {where}"
                   + (f"; not there: {' '.join(sorted(off_edge)[:8])}" if off_edge else ""))
    results.report("pin_layer", not wrong_layer,
                   f"signal pins on {settings['PIN_LAYER']}"
                   + (f"; others: {' '.join(sorted(wrong_layer)[:8])}" if wrong_layer else ""))
    try:
        expected = [name for _, name in pin_plan.edge_order(level, list(signal))]
    except ValueError as fault:
        results.report("pin_order", False, str(fault))
        return
    placed = sorted(places, key=places.get)
    first_wrong = next((index for index, (a, b) in enumerate(zip(placed, expected)) if a != b), None)
    results.report("pin_order", first_wrong is None and len(placed) == len(expected),
                   f"{len(placed)} pins west to east in the planned order" if first_wrong is None
                   else f"position {first_wrong} holds {placed[first_wrong]}, "
                        f"the plan has {expected[first_wrong]}")


def check_layers(results, design, settings, top_layer, supply_pin_layer=None, supply_layers=None):
    results.report("routing_layers", settings.get("MAX_ROUTING_LAYER") == top_layer,
                   f"flow routes up to {settings.get('MAX_ROUTING_LAYER')}, "
                   f"the specification allows {top_layer}")
    limit = LAYERS.index(top_layer)
    high = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND")
            and any(LAYERS.index(shape[0]) > limit for shape in pin["shapes"])]
    results.report("pin_layers", not high,
                   f"no signal pin above {top_layer}" if not high
                   else f"above {top_layer}: {' '.join(high[:8])}")
    if supply_pin_layer:
        layers = {shape[0] for pin in design["pins"].values()
                  if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]}
        above = [layer for layer in design["supply_layers"] if LAYERS.index(layer) > limit]
        results.report("supply_pins", layers == {supply_pin_layer} and not above,
                       f"supply pins on {' '.join(sorted(layers)) or 'no layer'}, "
                       f"grid up to {max(design['supply_layers'], key=LAYERS.index, default='none')}")
    if supply_layers:
        missing = supply_layers - design["supply_layers"]
        results.report("supply_grid", not missing,
                       f"grid on {' '.join(sorted(design['supply_layers'], key=LAYERS.index))}"
                       + (f"; missing {' '.join(sorted(missing))}" if missing else ""))


# SLICE
def check_slice(results, design, sizes, settings, chain_map):
    settings_ok = (float(settings["CORE_UTILIZATION"]) == SLICE_UTILIZATION
                   and float(settings["CORE_ASPECT_RATIO"]) == SLICE_ASPECT
                   and int(settings["SCAN_CHAINS"]) == SLICE_CHAINS)
    results.report("settings", settings_ok,
                   f"utilization {settings['CORE_UTILIZATION']}%, aspect {settings['CORE_ASPECT_RATIO']}, "
                   f"{settings['SCAN_CHAINS']} scan chains")
    check_aspect(results, design, SLICE_ASPECT)

    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
               for component in design["components"].values()
               if not component["master"].startswith(("FILLER", "DECAP")))
    utilization = 100.0 * used / core_area
    results.report("utilization",
                   SLICE_UTILIZATION - 0.5 <= utilization <= SLICE_UTILIZATION + UTILIZATION_GROWTH,
                   f"{utilization:.1f}% of the core; the floorplan aims at {SLICE_UTILIZATION}% "
                   f"and placement may add {UTILIZATION_GROWTH} points")

    sram_master = settings["SRAM_MASTER"]
    srams = {name: component for name, component in design["components"].items()
             if component["master"] == sram_master}
    faults = []
    if len(srams) != 2:
        faults.append(f"{len(srams)} SRAMs, not 2")
    for name, component in sorted(srams.items()):
        box = box_of(component, sizes)
        west = (box[0] + box[2]) / 2 < (core[0] + core[2]) / 2
        if not near(box[3], core[3]):
            faults.append(f"{name} is not flush with the north core edge")
        if west and (not near(box[0], core[0]) or component["orient"] != "FN"):
            faults.append(f"{name} is not flush west with its pins facing east (FN)")
        if not west and (not near(box[2], core[2]) or component["orient"] != "N"):
            faults.append(f"{name} is not flush east with its pins facing west (N)")
        if component["status"] != "FIXED":
            faults.append(f"{name} is not fixed")
    results.report("macro_orientation", not faults,
                   "; ".join(faults) if faults else
                   "both SRAMs flush with the north core edge, pins facing the middle")

    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    band = float(settings["MACRO_HOLD_BAND"])
    intruders = []
    band_use = []
    for name, component in sorted(srams.items()):
        box = box_of(component, sizes)
        halo = grow(box, halo_x, halo_y)
        if component["orient"] == "FN":
            band_box = (halo[2], box[1], halo[2] + band, box[3])
        else:
            band_box = (halo[0] - band, box[1], halo[0], box[3])
        logic = 0.0
        for other, cell in design["components"].items():
            if other == name or sizes[cell["master"]][2] == "BLOCK":
                continue
            cell_box = box_of(cell, sizes)
            if overlap(cell_box, halo) > 0:
                intruders.append(other)
            if not BUFFER.match(cell["master"]) and not PHYSICAL.match(cell["master"]):
                logic += overlap(cell_box, band_box)
        band_area = (band_box[2] - band_box[0]) * (band_box[3] - band_box[1])
        band_use.append(logic / band_area)
    soft = sum(1 for is_soft, _ in design["blockages"] if is_soft)
    results.report("keep_outs", not intruders and soft >= len(srams)
                   and all(use <= BAND_USE_MAX for use in band_use),
                   f"{len(intruders)} cells in the SRAM halos, {soft} soft bands, logic takes "
                   + ", ".join(f"{100 * use:.1f}%" for use in band_use) + " of the bands")

    check_pins(results, design, "slice", settings)
    check_layers(results, design, settings, SLICE_TOP_LAYER, supply_pin_layer=SLICE_TOP_LAYER)
    if chain_map:
        check_chains(results, design, chain_map, SLICE_CHAINS, settings)


def check_chains(results, design, chain_map, expected_chains, settings):
    chains = {}
    with open(chain_map) as handle:
        for row in csv.DictReader(handle):
            chains.setdefault(int(row["chain"]), []).append(row)
    lengths = [sum(1 for row in rows if row["kind"] == "flop") for rows in chains.values()]
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths else 1.0
    results.report("chain_lengths",
                   len(chains) == expected_chains and spread <= CHAIN_SPREAD and max(lengths) <= CHAIN_MAX,
                   f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
                   f"({100 * spread:.1f}% apart, at most {CHAIN_MAX})")

    mapped = [row["flop"] for rows in chains.values() for row in rows
              if row["kind"] == "flop" and "/" not in row["flop"]]
    scan_flops = {name for name, component in design["components"].items()
                  if SCAN_FLOP.match(component["master"]) or f"{name}_scan_mux" in design["components"]}
    missing = scan_flops - set(mapped)
    twice = len(mapped) - len(set(mapped))
    results.report("chain_cover", not missing and not twice,
                   f"{len(set(mapped))} of {len(scan_flops)} scan flops of this level on a chain, {twice} twice"
                   + (f"; off every chain: {' '.join(sorted(missing)[:5])}" if missing else ""))

    pin_of = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_of.setdefault(member, net)
    for name, pin in design["pins"].items():
        pin_of.setdefault(("PIN", name), pin["net"])

    def reaches(start, goal):
        """True if start's net drives goal, through buffers or pairs of inverters."""
        pending = [(pin_of.get(start), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net is None or (net, inversions % 2) in seen:
                continue
            seen.add((net, inversions % 2))
            if pin_of.get(goal) == net and inversions % 2 == 0:
                return True
            for inst, pin in design["nets"].get(net, ()):
                master = design["components"].get(inst, {}).get("master", "")
                if pin == "A" and BUFFER.match(master):
                    step = 1 if master.startswith(("INV", "CKINV")) else 0
                    pending.append((pin_of.get((inst, "Y")), inversions + step))
        return False

    # Chains are traced pin to pin through this level's netlist; a slice's
    # own chain is entered at its scan input and left at its scan output.
    breaks = []
    lockups = 0
    lockup_rows = 0
    lockup_prefix = re.match(r"[A-Z]+", settings["LOCKUP_CELL"]).group(0)
    slice_chains = int(settings.get("SLICE_CHAINS", 0))
    for chain, rows in sorted(chains.items()):
        previous = ("PIN", f"{settings['SCAN_IN_PORT']}[{chain}]")
        last_kind = None
        inside = None
        for row in rows:
            name = row["flop"]
            if "/" in name:
                instance = name.split("/")[0]
                if instance != inside:
                    if last_kind == "flop":
                        breaks.append(f"chain {chain} enters {instance} without a lockup latch")
                    port = f"{settings['SCAN_IN_PORT']}[{chain % slice_chains}]"
                    if not reaches(previous, (instance, port)):
                        breaks.append(f"chain {chain} at {instance}/{port}")
                    inside = instance
                    previous = (instance, f"{settings['SCAN_OUT_PORT']}[{chain % slice_chains}]")
                last_kind = "slice"
                continue
            mux = f"{name}_scan_mux"
            if row["kind"] == "lockup":
                scan_input, output = (name, "D"), (name, "Q")
                lockup_rows += 1
                master = design["components"].get(name, {}).get("master", "")
                lockups += master.startswith(lockup_prefix)
            else:
                scan_input = (mux, "A2") if mux in design["components"] else (name, "SI")
                output = (name, "QN")
            if not reaches(previous, scan_input):
                breaks.append(f"chain {chain} at {name}")
            previous = output
            last_kind = row["kind"]
        if not reaches(previous, ("PIN", f"{settings['SCAN_OUT_PORT']}[{chain}]")):
            breaks.append(f"chain {chain} at its scan output")
        if last_kind == "flop":
            breaks.append(f"chain {chain} leaves without a lockup latch")
    results.report("chain_connection", not breaks and lockups == lockup_rows,
                   f"{len(chains)} chains traced through the netlist, {lockups} of {lockup_rows} lockup latches placed"
                   + (f"; broken: {'; '.join(breaks[:5])}" if breaks else ""))


# TOP
def check_top(results, design, sizes, settings, chain_map):
    check_aspect(results, design, TOP_ASPECT)
    slice_master = settings["SLICE_MASTER"]
    slices = [component for component in design["components"].values()
              if component["master"] == slice_master]
    faults = []
    if len(slices) != 8:
        faults.append(f"{len(slices)} slices, not 8")
    rows = {}
    for component in slices:
        rows.setdefault(round(component["y"], 2), []).append(component)
    if len(rows) != 2:
        faults.append(f"slices in {len(rows)} rows, not 2")
    channels = []
    span = None
    if not faults:
        lower, upper = sorted(rows)
        for level, orient in ((lower, "FS"), (upper, "N")):
            row = sorted(rows[level], key=lambda component: component["x"])
            if any(component["orient"] != orient for component in row):
                faults.append(f"row at {level} um is not all {orient}")
            boxes = [box_of(component, sizes) for component in row]
            gaps = [boxes[index + 1][0] - boxes[index][2] for index in range(len(boxes) - 1)]
            if len(gaps) == 3:
                channels += [gaps[0], gaps[2]]
                span = (boxes[1][2], boxes[2][0])
                if gaps[1] <= CHANNEL_MAX:
                    faults.append("no trunk between columns 2 and 3")
    results.report("macro_orientation", not faults,
                   "; ".join(faults) if faults else "two rows of four slices, lower FS, upper N")
    results.report("channels", bool(channels) and max(channels) <= CHANNEL_MAX,
                   "channels " + " ".join(f"{gap:.2f}" for gap in channels)
                   + f" um, at most {CHANNEL_MAX}")

    slice_boxes = [box_of(component, sizes) for component in slices]
    intruders = [name for name, component in design["components"].items()
                 if component["master"] != slice_master
                 and any(overlap(box_of(component, sizes), box) > 0 for box in slice_boxes)]
    results.report("keep_outs", not intruders,
                   f"{len(intruders)} cells over the slices")

    check_pins(results, design, "top", settings, span=span)
    check_layers(results, design, settings, TOP_TOP_LAYER, supply_layers=TOP_SUPPLY_LAYERS)
    if chain_map:
        check_chains(results, design, chain_map, int(settings["SCAN_CHAINS"]), settings)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--extra-lef", nargs="*", default=[])
    parser.add_argument("--chains", help="chain map of the stitched design")
    parser.add_argument("--only", nargs="*", default=[], help="run only these checks")
    args = parser.parse_args()

    lefs = [Path(args.platform) / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    sizes = read_lef_sizes(lefs + [Path(lef) for lef in args.extra_lef])
    settings = read_config(args.config)
    design = read_def(args.def_file)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(sizes))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {' '.join(unknown)}")

    results = Results(args.only)
    if args.level == "slice":
        check_slice(results, design, sizes, settings, args.chains)
    else:
        check_top(results, design, sizes, settings, args.chains)
    print(f"{results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed or not results.passed else 0)


if __name__ == "__main__":
    main()
