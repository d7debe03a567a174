#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys
from collections import defaultdict

import numpy

# TARGETS
START_UTILIZATION = 0.64
MAX_CHANNEL_UM = 30.0
DECAP_SHARE = 0.04
DECAP_WINDOW_UM = 100.0
DECAP_STEP_UM = 10.0
SPARE_SHARE = 0.01
SPARE_REACH_UM = 200.0
IR_LIMIT_PCT = 2.0
IR_POWER_SCALE = 1.25
IR_SHARE_PCT = {"partition": 0.6, "top": 1.0}

DECAP_MASTERS = "sg13g2_decap_*"
SPARE_PREFIX = "spare_"
ROTATED = {"E", "W", "FE", "FW"}
COMPONENT_OPTIONS = {"SOURCE", "PLACED", "FIXED", "COVER", "FIRM", "UNPLACED", "WEIGHT", "HALO", "ROUTEHALO",
                     "REGION", "PROPERTY", "EEQMASTER", "GENERATE", "MASKSHIFT"}


class CheckError(Exception):
    pass


# READERS
def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        macro = site = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    properties = words[0] != "END"
                elif properties:
                    continue
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None}
                elif words[0] == "SITE" and len(words) > 1 and macro is None:
                    site = words[1]
                    sites[site] = {"class": None, "size": None}
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                    macro = site = None
                elif words[0] == "CLASS" and (macro or site):
                    entry = masters[macro] if macro else sites[site]
                    if entry["class"] is None:
                        entry["class"] = " ".join(words[1:3])
                elif words[0] == "SIZE" and (macro or site) and len(words) >= 4 and words[2] == "BY":
                    entry = masters[macro] if macro else sites[site]
                    entry["size"] = (float(words[1]), float(words[3]))
    for name, entry in list(masters.items()) + list(sites.items()):
        if entry["size"] is None or entry["class"] is None:
            raise CheckError(f"LEF gives no SIZE or CLASS for {name}")
    return masters, sites


def read_def(path, masters, sites, placed=True):
    design = {"path": path, "units": None, "die": None, "rows": [], "components": {}}
    declared = None
    statement = []
    section = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}:{number}: unparsed DIEAREA")
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append(parse_row(path, number, words))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    section = "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise CheckError(f"{path}:{number}: unterminated component statement")
                break
            statement.extend(words)
            if statement[-1].endswith(";"):
                parse_component(design, path, number, " ".join(statement).rstrip(";").split(), placed)
                statement = []
        else:
            raise CheckError(f"{path}: no complete COMPONENTS section")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise CheckError(f"{path}: UNITS, DIEAREA or ROW missing")
    if len(design["components"]) != declared:
        raise CheckError(f"{path}: {len(design['components'])} components read, {declared} declared")

    # Scale to um and size every row and cell from the LEF.
    units = design["units"]
    design["die"] = tuple(value / units for value in design["die"])
    rows = []
    for name, site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise CheckError(f"{path}: row {name} on site {site}, which no LEF defines")
        if sites[site]["class"] != "CORE":
            continue
        width, height = sites[site]["size"]
        span_x = (count_x - 1) * step_x / units + width if count_x > 1 else width
        span_y = (count_y - 1) * step_y / units + height if count_y > 1 else height
        rows.append((x / units, y / units, x / units + span_x, y / units + span_y, count_x * count_y * width * height))
    if not rows:
        raise CheckError(f"{path}: no core rows")
    design["rows"] = rows
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"{path}: no LEF for {component['master']} of {name}")
        width, height = master["size"]
        if component["orient"] in ROTATED:
            width, height = height, width
        box = None
        if component["status"]:
            x, y = component["x"] / units, component["y"] / units
            box = (x, y, x + width, y + height)
        component.update(box=box, area=width * height, lef_class=master["class"])
    return design


def parse_row(path, number, words):
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    try:
        if words[6] != "DO" or words[8] != "BY":
            raise ValueError
        step = [int(words[11]), int(words[12])] if len(words) > 12 and words[10] == "STEP" else [0, 0]
        return (words[1], words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), *step)
    except (IndexError, ValueError):
        raise CheckError(f"{path}:{number}: unparsed ROW: {' '.join(words)}")


def parse_component(design, path, number, words, placed):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"{path}:{number}: unparsed component: {' '.join(words[:8])}")
    name = words[1].replace("\\", "")
    component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words) or words[index + 1] not in COMPONENT_OPTIONS:
            raise CheckError(f"{path}:{number}: unparsed component {name}: {' '.join(words[index:index + 4])}")
        option = words[index + 1]
        if option in ("PLACED", "FIXED", "COVER", "FIRM"):
            try:
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ValueError
                component.update(status=option, x=int(words[index + 3]), y=int(words[index + 4]),
                                 orient=words[index + 6])
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed placement of {name}")
        index += 2
        while index < len(words) and words[index] != "+":
            index += 1
    if component["status"] is None and placed:
        raise CheckError(f"{path}: component {name} is not placed")
    design["components"][name] = component


def read_scan_flops(text):
    pairs = {}
    for word in text.split():
        if ":" not in word:
            raise CheckError(f"unparsed scan flop pair: {word}")
        plain, scan = word.split(":", 1)
        pairs[plain] = scan
    return pairs


# CELL KINDS
def kind_of(name, component):
    lef_class, master = component["lef_class"], component["master"]
    if lef_class == "BLOCK":
        return "macro"
    if not lef_class.startswith("CORE"):
        return "pad"
    if fnmatch.fnmatch(master, DECAP_MASTERS):
        return "decap"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class in ("CORE WELLTAP", "CORE ANTENNACELL"):
        return "physical"
    if name.startswith(SPARE_PREFIX):
        return "spare tie" if spare_cluster(name)[1] else "spare"
    return "logic"


def spare_cluster(name):
    """Cluster key and whether the cell is a tie, from names of the form spare_<cluster>_<copy>_<master> and
    spare_<cluster>_tie<n>, where the cluster is one or more numbers."""
    fields = name[len(SPARE_PREFIX):].split("_")
    numbers = 0
    while numbers < len(fields) and fields[numbers].isdigit():
        numbers += 1
    if numbers < len(fields) and fields[numbers].startswith("tie"):
        return "_".join(fields[:numbers]), True
    if numbers < 2:
        raise CheckError(f"spare cell {name} names no cluster and copy")
    return "_".join(fields[:numbers - 1]), False


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


# CHECKS
class Checker:
    def __init__(self, title):
        self.lines = [title]
        self.failures = 0

    def item(self, name, passed, detail):
        state = "PASS" if passed else ("NOTE" if passed is None else "FAIL")
        self.lines.append(f"{state} {name}: {detail}")
        print(self.lines[-1])
        if passed is False:
            self.failures += 1


def standard_cells(design, kinds):
    return [c for n, c in design["components"].items() if kind_of(n, c) in kinds]


def check_start_utilization(check, start, scan_flops, masters):
    area = 0.0
    swapped = 0
    for name, component in start["components"].items():
        kind = kind_of(name, component)
        if kind not in ("logic", "spare", "spare tie"):
            continue
        scan = scan_flops.get(component["master"])
        if scan:
            if scan not in masters:
                raise CheckError(f"no LEF for the scan flop {scan}")
            width, height = masters[scan]["size"]
            area += width * height
            swapped += 1
        else:
            area += component["area"]
    rows = sum(row[4] for row in start["rows"])
    share = area / rows
    check.item("starting utilization", share <= START_UTILIZATION + 1e-9,
               f"{100 * share:.1f}% ({area:.0f} um2 of cells with scan flops over {rows:.0f} um2 of rows"
               + (f", {swapped} flops counted as their scan flops" if swapped else "")
               + f"), target at most {100 * START_UTILIZATION:.0f}%")


def check_final_utilization(check, design):
    cells = standard_cells(design, ("logic", "spare", "spare tie", "decap", "physical"))
    area = sum(c["area"] for c in cells)
    rows = sum(row[4] for row in design["rows"])
    check.item("final utilization", None, f"{100 * area / rows:.1f}% ({len(cells)} standard cells without fill, "
               f"{area:.0f} um2 over {rows:.0f} um2 of rows), recorded only")


def decap_windows(design):
    """Logic and decap of every window, each array indexed by the window's lower-left bin."""
    decaps = standard_cells(design, ("decap",))
    logic = standard_cells(design, ("logic",))

    # Cells count in a window by their centres, on bins of the window's step.
    core = core_box(design)
    bins_x = math.ceil((core[2] - core[0]) / DECAP_STEP_UM)
    bins_y = math.ceil((core[3] - core[1]) / DECAP_STEP_UM)
    span = round(DECAP_WINDOW_UM / DECAP_STEP_UM)

    def windows(cells, weight):
        grid = numpy.zeros((bins_x + 1, bins_y + 1))
        for cell in cells:
            x, y = centre(cell["box"])
            i = min(max(int((x - core[0]) // DECAP_STEP_UM), 0), bins_x - 1)
            j = min(max(int((y - core[1]) // DECAP_STEP_UM), 0), bins_y - 1)
            grid[i + 1, j + 1] += weight(cell)
        summed = grid.cumsum(0).cumsum(1)
        width, height = max(bins_x - span, 0) + 1, max(bins_y - span, 0) + 1
        top_x, top_y = min(span, bins_x), min(span, bins_y)
        return (summed[top_x:top_x + width, top_y:top_y + height] - summed[:width, top_y:top_y + height]
                - summed[top_x:top_x + width, :height] + summed[:width, :height])

    # Counts decide whether a window holds a kind of cell, areas give its share.
    logic_count, decap_count = windows(logic, lambda cell: 1), windows(decaps, lambda cell: 1)
    logic_area = windows(logic, lambda cell: cell["area"])
    decap_area = windows(decaps, lambda cell: cell["area"])
    holding = logic_count > 0.5
    lacking = holding & (decap_count < 0.5)
    ratio = numpy.where(holding, numpy.clip(decap_area, 0, None) / numpy.where(holding, logic_area, 1.0), numpy.inf)
    return {"core": core, "logic_count": logic_count, "decap_count": decap_count, "logic_area": logic_area,
            "decap_area": decap_area, "holding": holding, "lacking": lacking, "ratio": ratio}


def check_decap(check, design):
    decaps = standard_cells(design, ("decap",))
    logic = standard_cells(design, ("logic",))
    cell_area = sum(c["area"] for c in standard_cells(design, ("logic", "spare", "spare tie", "physical")))
    decap_area = sum(c["area"] for c in decaps)
    share = decap_area / cell_area if cell_area else 0.0
    check.item("decap share", share >= DECAP_SHARE,
               f"{100 * share:.2f}% ({len(decaps)} cells, {decap_area:.0f} um2 against {cell_area:.0f} um2 of other "
               f"standard cells), target at least {100 * DECAP_SHARE:.0f}%")

    windows = decap_windows(design)
    core, logic_count, decap_count = windows["core"], windows["logic_count"], windows["decap_count"]
    logic_area, holding, ratio = windows["logic_area"], windows["holding"], windows["ratio"]
    lacking = windows["lacking"]
    if not holding.any():
        check.item("decap in every window", False, "no window holds logic")
        return
    if lacking.any():
        worst = numpy.unravel_index(numpy.argmax(numpy.where(lacking, logic_area, -1.0)), lacking.shape)
    else:
        worst = numpy.unravel_index(numpy.argmin(ratio), ratio.shape)
    x, y = core[0] + worst[0] * DECAP_STEP_UM, core[1] + worst[1] * DECAP_STEP_UM
    check.item("decap in every window", not lacking.any(),
               f"{int(lacking.sum())} of {int(holding.sum())} windows of {DECAP_WINDOW_UM:.0f} um on a "
               f"{DECAP_STEP_UM:.0f} um step hold logic and no decap, target none; the worst at ({x:.0f}, {y:.0f}) um "
               f"holds {logic_area[worst]:.0f} um2 in {int(logic_count[worst])} logic cells and "
               f"{int(decap_count[worst])} decap cells")
    lowest = numpy.unravel_index(numpy.lexsort((-logic_area.ravel(), ratio.ravel()))[0], ratio.shape)
    short = int((holding & (ratio < DECAP_SHARE)).sum())
    check.item("decap share by window", short == 0,
               f"{short} of {int(holding.sum())} windows with logic hold under {100 * DECAP_SHARE:.0f}% of its area "
               f"in decap, target none; the lowest, {100 * ratio[lowest]:.2f}%, at "
               f"({core[0] + lowest[0] * DECAP_STEP_UM:.0f}, {core[1] + lowest[1] * DECAP_STEP_UM:.0f}) um")


def used_spares(path):
    """Spare cells of a DEF that an ECO has wired in: a pin other than CLK on a net that no spare tie drives."""
    used = set()
    with open(path) as text:
        body = text.read()
    start = re.search(r"^NETS\s+\d+\s*;", body, re.M)
    if not start:
        return used
    end = body.find("\nEND NETS", start.end())
    if end < 0:
        raise CheckError(f"{path}: NETS has no end")
    for statement in body[start.end():end].split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        spares = [(inst, pin) for inst, pin in pins if inst.startswith(SPARE_PREFIX)]
        if any(spare_cluster(inst)[1] for inst, _ in spares):
            continue
        used.update(inst for inst, pin in spares if pin != "CLK")
    return used


def check_spares(check, design, used=()):
    # Spares that an ECO has taken count as logic.
    clusters = defaultdict(list)
    taken = 0
    for name, component in design["components"].items():
        if kind_of(name, component) == "spare":
            if name in used:
                taken += 1
                continue
            clusters[spare_cluster(name)[0]].append(centre(component["box"]))
    logic = [(name, centre(c["box"])) for name, c in design["components"].items() if kind_of(name, c) == "logic"]
    spares = sum(len(cells) for cells in clusters.values())
    instances = len(logic) + taken + spares
    share = spares / instances if instances else 0.0
    check.item("spare share", share >= SPARE_SHARE,
               f"{100 * share:.2f}% ({spares} spare cells in {len(clusters)} clusters"
               + (f", and {taken} used ones counted as logic" if taken else "")
               + f", of {instances} instances without ties, fill, decap or diodes), target at least "
               f"{100 * SPARE_SHARE:.0f}%")
    if not clusters or not logic:
        check.item("spare reach", False, f"{len(clusters)} spare clusters for {len(logic)} logic cells")
        return

    # Distance runs along x and y, as an ECO's wires do, to the centre of each cluster's cells.
    names = sorted(clusters)
    centres = numpy.array([numpy.mean(clusters[key], axis=0) for key in names])
    points = numpy.array([point for _, point in logic])
    reach = numpy.full(len(points), numpy.inf)
    nearest = numpy.zeros(len(points), dtype=int)
    for index, spot in enumerate(centres):
        distance = numpy.abs(points - spot).sum(axis=1)
        closer = distance < reach
        reach[closer] = distance[closer]
        nearest[closer] = index
    far = int((reach > SPARE_REACH_UM).sum())
    worst = int(numpy.argmax(reach))
    cell, (x, y) = logic[worst]
    spot = centres[nearest[worst]]
    check.item("spare reach", far == 0,
               f"the largest distance is {reach[worst]:.0f} um, from {cell} at ({x:.0f}, {y:.0f}) to cluster "
               f"{names[nearest[worst]]} at ({spot[0]:.0f}, {spot[1]:.0f}); {far} of {len(points)} logic cells lie "
               f"farther than {SPARE_REACH_UM:.0f} um, target none")


def check_channels(check, design, partition_master):
    boxes = {name: c["box"] for name, c in design["components"].items() if c["master"] == partition_master}
    macros = [c["box"] for n, c in design["components"].items()
              if c["lef_class"] == "BLOCK" and c["master"] != partition_master]
    if not boxes:
        check.item("channels", False, f"no instance of {partition_master}")
        return
    pads = [c["box"] for c in design["components"].values() if c["lef_class"].startswith("PAD")]
    core = core_box(design)
    tolerance = 1e-3
    seen = set()
    for name in sorted(boxes):
        box = boxes[name]
        for side, axis, sign in (("west", 0, -1), ("east", 0, 1), ("south", 1, -1), ("north", 1, 1)):
            across = 1 - axis
            edge = box[axis + 2] if sign > 0 else box[axis]
            # The nearest partition whose span faces this side, else the core edge.
            facing = []
            for other, other_box in boxes.items():
                low = max(box[across], other_box[across])
                high = min(box[across + 2], other_box[across + 2])
                near_edge = other_box[axis] if sign > 0 else other_box[axis + 2]
                if other != name and high - low > tolerance and sign * (near_edge - edge) > -tolerance:
                    facing.append((sign * (near_edge - edge), other, low, high))
            if facing:
                gap, other, low, high = min(facing)
                if tuple(sorted((name, other))) in seen:
                    continue
                seen.add(tuple(sorted((name, other))))
                label = f"{name} {side} to {other}"
            else:
                gap = sign * ((core[axis + 2] if sign > 0 else core[axis]) - edge)
                low, high = box[across], box[across + 2]
                label = f"{name} {side} to the core edge"
                # A partition may reach past the core's edge into the gap before the pad cells, where the ring
                # runs over it; the gap is then measured to the pad cells it faces.
                facing_pads = [sign * ((pad[axis] if sign > 0 else pad[axis + 2]) - edge) for pad in pads
                               if min(high, pad[across + 2]) - max(low, pad[across]) > tolerance
                               and sign * ((pad[axis + 2] if sign > 0 else pad[axis]) - edge) > tolerance]
                if gap < -tolerance and facing_pads:
                    gap = min(facing_pads)
                    label = f"{name} {side} to the pad cells"
            strip = [0.0] * 4
            strip[axis], strip[axis + 2] = sorted((edge, edge + sign * gap))
            strip[across], strip[across + 2] = low, high
            if gap < -tolerance:
                check.item(f"channel {label}", False, f"{gap:.2f} um: the outlines overlap or leave the core")
            elif any(m[0] < strip[2] and strip[0] < m[2] and m[1] < strip[3] and strip[1] < m[3] for m in macros):
                check.item(f"channel {label}", None, f"{gap:.2f} um, holds a macro, so not a plain channel")
            else:
                check.item(f"channel {label}", gap <= MAX_CHANNEL_UM + tolerance,
                           f"{gap:.2f} um, target at most {MAX_CHANNEL_UM:.0f}")


def rail_drops(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"the {level}'s sign-off report {path} cannot be read: {error}")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise CheckError(f"{path} has no ir check (verdict {report.get('verdict')})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise CheckError(f"{path} has no ir_drop_pct figure (ir check {ir.get('status')})")
    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = re.match(r"\s*(-?\d+(?:\.\d*)?(?:e[-+]?\d+)?) %", item.get("text", ""))
        if not found:
            raise CheckError(f"{path}: unparsed ir item {item.get('name')}: {item.get('text')!r}")
        drops[item["name"].split("/", 1)[1]] = float(found.group(1))
    if not drops:
        raise CheckError(f"{path}: the ir check names no rail")
    if abs(max(drops.values()) - figure) > 1e-3 * max(abs(figure), 1e-3):
        raise CheckError(f"{path}: ir_drop_pct {figure} is not the worst rail's {max(drops.values())}")
    return report.get("name"), drops


def check_ir(check, partition_report, top_report):
    drops = {}
    for level, path in (("partition", partition_report), ("top", top_report)):
        name, drops[level] = rail_drops(path, level)
        for rail, value in sorted(drops[level].items()):
            check.item(f"ir drop {level} {rail}", None, f"{value:.3f}% in {name}, its share "
                       f"{IR_SHARE_PCT[level]:.1f}% is judged by sign-off")
    rails = sorted(set(drops["partition"]) | set(drops["top"]))
    for rail in rails:
        if rail not in drops["partition"] or rail not in drops["top"]:
            check.item(f"ir drop {rail}", False, "measured at one level only")
            continue
        total = IR_POWER_SCALE * (drops["partition"][rail] + drops["top"][rail])
        check.item(f"ir drop {rail}", total <= IR_LIMIT_PCT + 1e-9,
                   f"{total:.3f}% at {IR_POWER_SCALE:g} times the workload's power ({drops['partition'][rail]:.3f}% "
                   f"in the partition and {drops['top'][rail]:.3f}% at the top), target at most {IR_LIMIT_PCT:.0f}%")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    levels = parser.add_subparsers(dest="level", required=True)
    for level in ("partition", "top"):
        sub = levels.add_parser(level)
        sub.add_argument("--def", dest="final", required=True)
        sub.add_argument("--lef", action="append", required=True)
        sub.add_argument("--report", required=True)
        if level == "partition":
            sub.add_argument("--start-def", required=True)
            sub.add_argument("--scan-flops", default="")
        else:
            sub.add_argument("--partition-master", default="brx_demod")
    sub = levels.add_parser("ir")
    sub.add_argument("--partition-report", required=True)
    sub.add_argument("--top-report", required=True)
    sub.add_argument("--report", required=True)
    args = parser.parse_args()

    titles = {"partition": "layout targets of the partition", "top": "layout targets of the top",
              "ir": "static drop of both levels"}
    check = Checker(titles[args.level])
    try:
        if args.level == "ir":
            check.lines += [f"partition report {args.partition_report}", f"top report {args.top_report}"]
            check_ir(check, args.partition_report, args.top_report)
        else:
            masters, sites = read_lefs(args.lef)
            design = read_def(args.final, masters, sites)
            check.lines.insert(1, f"layout {args.final}")
            if args.level == "partition":
                start = read_def(args.start_def, masters, sites, placed=False)
                if start["die"] != design["die"]:
                    raise CheckError(f"the start of placement has the die {start['die']}, the layout {design['die']}")
                check.lines.insert(2, f"start of placement {args.start_def}")
                check_start_utilization(check, start, read_scan_flops(args.scan_flops), masters)
            else:
                check_channels(check, design, args.partition_master)
            check_final_utilization(check, design)
            check_decap(check, design)
            check_spares(check, design, used_spares(args.final))
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        check.item("layout check", False, f"could not run: {error}")
    verdict = f"{'PASS' if check.failures == 0 else 'FAIL'}: {check.failures} layout targets missed or not measured"
    print(verdict)
    try:
        with open(args.report, "w") as report:
            report.write("\n".join(check.lines + [verdict]) + "\n")
    except OSError as error:
        print(f"FAIL report {args.report} not written: {error}")
        return 1
    return 0 if check.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
