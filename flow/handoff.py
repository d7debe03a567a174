#!/usr/bin/env python3
import argparse
import contextlib
import csv
import io
import hashlib
import json
import re
import shutil
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_layout as layout  # noqa: E402

CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
MODES = ("func", "shift", "bist")
WORST_POINTS = 5
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise HandoffError(f"sign-off report {path} cannot be read: {error}")
    for key in ("verdict", "inputs", "checks"):
        if key not in report:
            raise HandoffError(f"{path} has no {key}")
    return report


# INPUTS
# Each view of the hand-off, its source, and what sign-off recorded of that source. Keys of a report's inputs are
# paths from the project's root, as the sign-off configuration names them.
def view_table(args):
    demod, chip, views = Path(args.demod), Path(args.chip), Path(args.demod_views)
    demod_signoff, chip_signoff, constraints = Path(args.demod_signoff), Path(args.chip_signoff), Path(args.constraints)
    key = args.chip_key.rstrip("/")
    table = [
        ("gds/brx_chip.gds", chip / "final/brx_chip.gds", [("chip", f"{key}/final/brx_chip.gds")], "gds"),
        ("gds/brx_demod.gds", demod / "final/brx_demod.gds",
         [("demod", "build/demod/final/brx_demod.gds"), ("chip", "build/demod/final/brx_demod.gds")], "gds"),
        ("def/brx_chip.def", chip / "final/brx_chip.def", [("chip", f"{key}/final/brx_chip.def")], "def"),
        ("def/brx_demod.def", demod / "final/brx_demod.def", [("demod", "build/demod/final/brx_demod.def")], "def"),
        ("lvs/brx_chip.pg.v", chip_signoff / "layout/final.pg.v", [], "lvs:chip"),
        ("lvs/brx_demod.pg.v", demod_signoff / "layout/final.pg.v", [], "lvs:demod"),
        ("partition/brx_demod.lef", views / "brx_demod.lef", [("chip", "build/demod/views/brx_demod.lef")], "lef"),
        ("netlist/brx_chip.v", chip / "final/brx_chip.v", [], "netlist:chip"),
        ("netlist/brx_demod.v", demod / "final/brx_demod.v", [], "netlist:demod"),
        ("scan/brx_chip_scan_chains.txt", chip / "reports/scan_chains.txt", [], "chains:chip"),
        ("scan/brx_demod_scan_chains.txt", demod / "reports/scan_chains.txt", [], "chains:demod"),
    ]
    for corner in CORNERS:
        table.append((f"partition/brx_demod_{corner}.lib", views / f"brx_demod_{corner}.lib",
                      [("chip", f"build/demod/views/brx_demod_{corner}.lib")], f"lib:{corner}"))
    for corner in CORNERS:
        table.append((f"spef/brx_chip_{corner}.spef", chip / f"final/brx_chip_{corner}.spef", [], "spef:chip"))
        table.append((f"spef/brx_demod_{corner}.spef", views / f"brx_demod_{corner}.spef", [], "spef:demod"))
    signoff_corners = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
    for corner, name in signoff_corners.items():
        for level, folder in (("chip", chip_signoff), ("demod", demod_signoff)):
            table.append((f"spef/signoff/brx_{level}_{corner}.spef", folder / f"parasitics/{name}.spef", [],
                          f"spef-signoff:{level}"))
    for level in ("chip", "demod"):
        for mode in MODES:
            name = f"brx_{level}_{mode}.sdc"
            table.append((f"sdc/{name}", constraints / name, [(level, f"constraints/{name}")], "sdc"))
    return table


def missing_inputs(args):
    needed = [source for _, source, _, _ in view_table(args)]
    needed += [Path(args.demod_signoff) / "report.json", Path(args.chip_signoff) / "report.json",
               Path(args.chip_signoff) / "layout/final.v", Path(args.demod_signoff) / "layout/final.v",
               Path(args.demod) / "final/brx_demod.def", Path(args.chip) / "final/brx_chip.def"]
    for level in ("demod", "chip"):
        for rail in ("VDD", "VSS"):
            needed.append(Path(getattr(args, f"{level}_signoff")) / f"ir/{rail}.voltage.csv")
            needed.append(Path(getattr(args, f"{level}_signoff")) / f"ir/{rail}.tcl")
    return [str(path) for path in needed if not path.is_file() or path.stat().st_size == 0]


# NETLISTS
def netlist_instances(path):
    instances = {}
    with open(path) as handle:
        text = handle.read()
    for found in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if found.group(1) not in KEYWORDS:
            instances[found.group(2).lstrip("\\")] = found.group(1)
    if not instances:
        raise HandoffError(f"{path} holds no instance")
    return instances


def netlist_statements(path, prefix):
    """Instances whose names start with prefix, each with its master and its pins' nets."""
    cells = {}
    with open(path) as handle:
        text = handle.read()
    pattern = r"^\s*([A-Za-z_]\w*)\s+\\?(" + re.escape(prefix) + r"\S*)\s*\((.*?)\);"
    for found in re.finditer(pattern, text, re.M | re.S):
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3))}
        cells[found.group(2)] = {"master": found.group(1), "pins": pins}
    return cells


def signal_pinless(lef_paths):
    """Masters whose LEF pins are all supplies, which sign-off's netlist export leaves out."""
    pinless = set()
    for path in lef_paths:
        macro, pin, signals = None, None, 0
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, signals = words[1], 0
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin, use = words[1], "SIGNAL"
                elif words[0] == "USE" and pin and len(words) > 1:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                    signals += use not in ("POWER", "GROUND")
                    pin = None
                elif words[0] == "END" and len(words) > 1 and macro and words[1] == macro:
                    if not signals:
                        pinless.add(macro)
                    macro = None
    return pinless


# COLLECT
def collect(args):
    missing = missing_inputs(args)
    if missing:
        raise HandoffError("inputs missing, and the hand-off builds none of them: " + ", ".join(missing))
    out = Path(args.out)
    lines = ["view,sha256,source"]
    for target, source, _, _ in view_table(args):
        destination = out / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)
        lines.append(f"{target},{sha256(destination)},{source}")
    (out / "manifest.csv").write_text("\n".join(lines) + "\n")
    print(f"collected {len(lines) - 1} views in {out}")


def provenance(args, level):
    report = Path(getattr(args, f"{level}_signoff")) / "report.json"
    return (f"layouts of commit {args.commit}, sign-off run {report} (sha256 {sha256(report)[:16]}) "
            f"of commit {getattr(args, f'{level}_run_commit')}")


# SPARE CELLS
def pin_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro, pin = None, None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and pin and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1].split("[")[0] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def net_readers(netlist_path, nets, directions):
    """Input pins and output ports on each of the given nets."""
    readers = defaultdict(list)
    for name, cell in netlist_statements(netlist_path, "").items():
        if cell["master"] == "module":
            continue
        for pin, text in cell["pins"].items():
            for net in re.split(r"[{},\s]+", text):
                net = net.lstrip("\\")
                if net not in nets:
                    continue
                direction = directions.get(cell["master"], {}).get(pin)
                if direction is None:
                    raise HandoffError(f"{netlist_path}: no LEF direction for pin {pin} of {cell['master']} {name}")
                if direction != "OUTPUT":
                    readers[net].append(f"{name}/{pin}")
    with open(netlist_path) as handle:
        for declared in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", handle.read(), re.M):
            for port in re.split(r"[,\s]+", declared.strip()):
                if port in nets:
                    readers[port].append(f"port {port}")
    return readers


def spare_use(netlist_path, cells, ties, directions):
    """Spares with an input off the ties (CLK aside) or an output connected. A used spare may keep inputs on the
    ties, as a used flop keeps SCD and SCE low, but it must take a signal and drive a reader."""
    taken = {}
    for name, cell in cells.items():
        if layout.spare_cluster(name)[1]:
            continue
        pins = directions.get(cell["master"])
        if not pins:
            raise HandoffError(f"no LEF pin directions for the spare master {cell['master']} of {name}")
        unknown = sorted(set(cell["pins"]) - set(pins))
        if unknown:
            raise HandoffError(f"pin {unknown[0]} of spare cell {name} is not a pin of {cell['master']} in the LEF")
        inputs = {pin: net for pin, net in cell["pins"].items() if pins.get(pin) != "OUTPUT"}
        outputs = {pin: net for pin, net in cell["pins"].items() if pins.get(pin) == "OUTPUT"}
        signals = {pin: net for pin, net in inputs.items() if net not in ties and pin != "CLK"}
        if signals or outputs:
            taken[name] = {"signals": signals, "outputs": outputs}
    readers = net_readers(netlist_path, {net for use in taken.values() for net in use["outputs"].values()},
                          directions)
    for name, use in sorted(taken.items()):
        use["readers"] = {net: readers.get(net, []) for net in use["outputs"].values()}
        if not use["signals"]:
            raise HandoffError(f"spare cell {name} drives {', '.join(use['outputs'].values())} with every input on "
                               "a spare tie")
        if not any(use["readers"].values()):
            pin, net = sorted(use["signals"].items())[0]
            driven = ", ".join(use["outputs"].values()) or "no net"
            raise HandoffError(f"input {pin} of spare cell {name} is on {net}, which no spare tie drives, and the "
                               f"cell's output drives nothing ({driven})")
    return taken


def spare_map(args, level, def_path, netlist_path, lefs, out):
    masters, sites = layout.read_lefs(lefs)
    design = layout.read_def(def_path, masters, sites)
    cells = netlist_statements(netlist_path, layout.SPARE_PREFIX)
    ties = {}
    for name, cell in cells.items():
        if layout.spare_cluster(name)[1]:
            value = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}.get(cell["master"])
            if value is None:
                raise HandoffError(f"{netlist_path}: spare tie {name} is a {cell['master']}")
            for net in cell["pins"].values():
                ties[net] = (name, value)
    used = spare_use(netlist_path, cells, ties, pin_directions(lefs))

    clusters = defaultdict(list)
    for name, component in design["components"].items():
        if layout.kind_of(name, component) in ("spare", "spare tie"):
            clusters[layout.spare_cluster(name)[0]].append(name)
    if not clusters:
        raise HandoffError(f"{def_path} holds no spare cell")

    rows = []
    for key in sorted(clusters, key=lambda text: [int(part) for part in text.split("_")]):
        members = sorted(clusters[key])
        spares = [design["components"][name] for name in members if not layout.spare_cluster(name)[1]]
        centre_x, centre_y = numpy.mean([layout.centre(c["box"]) for c in spares], axis=0)
        for name in members:
            component = design["components"][name]
            cell = cells.get(name)
            if cell is None:
                raise HandoffError(f"spare cell {name} of {def_path} is not in {netlist_path}")
            if cell["master"] != component["master"]:
                raise HandoffError(f"{name} is a {component['master']} in the DEF, a {cell['master']} in the netlist")
            x, y = component["box"][0], component["box"][1]
            tie = layout.spare_cluster(name)[1]
            kind = "tie" if tie else ("used" if name in used else "spare")
            for pin, net in sorted(cell["pins"].items()):
                tie_cell, value = ties.get(net, ("", "clock" if pin == "CLK" else ""))
                rows.append([key, f"{centre_x:.2f}", f"{centre_y:.2f}", name, cell["master"], kind, f"{x:.2f}",
                             f"{y:.2f}", component["orient"], pin, net, tie_cell, value])

    with open(out / f"brx_{level}_spares.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["cluster", "cluster_x_um", "cluster_y_um", "cell", "master", "kind", "x_um", "y_um",
                         "orient", "pin", "net", "tie_cell", "tie"])
        writer.writerows(rows)

    check = layout.Checker(f"spare cells of brx_{level}")
    check.lines += [provenance(args, level),
                    f"layout {def_path}, netlist {netlist_path}",
                    f"map brx_{level}_spares.csv: {len(clusters)} clusters, one row per pin of each spare and tie "
                    "cell, kind spare, used or tie; "
                    "cell positions are the lower-left corners, cluster positions the centres of the spare cells"]
    layout.check_spares(check, design, used)
    kinds, taken = defaultdict(int), defaultdict(int)
    for name, cell in cells.items():
        if not layout.spare_cluster(name)[1]:
            (taken if name in used else kinds)[cell["master"]] += 1
    check.lines.append("unused spare cells by master: " + ", ".join(f"{m} {n}" for m, n in sorted(kinds.items())))
    check.lines.append(f"used spare cells: {len(used)}"
                       + (" (" + ", ".join(f"{m} {n}" for m, n in sorted(taken.items())) + ")" if used else ""))
    for name, use in sorted(used.items()):
        inputs = ", ".join(f"{pin} {net}" for pin, net in sorted(use["signals"].items()))
        loads = {net: len(use["readers"][net]) for net in use["outputs"].values()}
        outputs = ", ".join(f"{pin} {net} ({loads[net]} load{'s' * (loads[net] != 1)})"
                            for pin, net in sorted(use["outputs"].items()))
        check.lines.append(f"  used {name} {cells[name]['master']}: inputs {inputs}; outputs {outputs}")
    if level == "chip":
        for name, component in sorted(design["components"].items()):
            if component["master"] == "brx_demod":
                check.lines.append(f"partition {name} at ({component['x'] / design['units']:.3f}, "
                                   f"{component['y'] / design['units']:.3f}) um, orient {component['orient']}")
    (out / f"brx_{level}_spares.txt").write_text("\n".join(check.lines) + "\n")
    return check.failures, design


# IR DROP
def ir_report(args, level, design, out):
    signoff = Path(getattr(args, f"{level}_signoff"))
    report = read_report(signoff / "report.json")
    ir = report["checks"].get("ir")
    if not ir:
        raise HandoffError(f"{signoff}/report.json has no ir check")
    lines = [f"static drop of brx_{level}", provenance(args, level),
             f"sign-off ir check: {ir.get('status')}"]
    for note in ir.get("notes", []):
        lines.append(f"note: {note}")
    scale = layout.IR_POWER_SCALE
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        found = re.match(r"\s*([-\d.e+]+) % \(at most ([\d.]+)\), ([-\d.e+]+) mV at (.+) \(([-\d.]+), ([-\d.]+)\)",
                         item.get("text", ""))
        if not found:
            raise HandoffError(f"{signoff}/report.json: unparsed ir item {item['name']}: {item.get('text')!r}")
        percent, limit, millivolts = (float(found.group(i)) for i in (1, 2, 3))
        lines.append(f"{rail}: {percent:.3f}% ({millivolts:.2f} mV) at the workload's power, {scale * percent:.3f}% "
                     f"({scale * millivolts:.2f} mV) at {scale:g} times, the level's share {limit:g}%; worst at "
                     f"{found.group(4)} ({found.group(5)}, {found.group(6)}) um")
        lines.extend(worst_points(signoff, rail, design))
    lines.append(f"The drop at {scale:g} times scales the static run's by its current, since the grid is linear. "
                 "Both levels' drops are summed for each rail in ir_split.txt.")
    (out / f"brx_{level}_ir.txt").write_text("\n".join(lines) + "\n")


def worst_points(signoff, rail, design):
    script = (signoff / f"ir/{rail}.tcl").read_text()
    found = re.search(r'set ::so::volts "([\d.]+)"', script)
    if not found:
        raise HandoffError(f"{signoff}/ir/{rail}.tcl names no supply voltage")
    volts = float(found.group(1)) if rail != "VSS" else 0.0
    # Only cells that draw current count, so fill and decap under the same rail segment stay out.
    drawing = {name for name, component in design["components"].items()
               if layout.kind_of(name, component) in ("logic", "spare", "spare tie", "macro")}
    points = []
    with open(signoff / f"ir/{rail}.voltage.csv") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                drop = abs(volts - float(row["Voltage"]))
                instance = row["Instance"].replace("\\", "")
                if instance in drawing:
                    points.append((drop, instance, float(row["X location"]), float(row["Y location"])))
            except (KeyError, ValueError):
                raise HandoffError(f"{signoff}/ir/{rail}.voltage.csv: unparsed row {row}")
    if not points:
        raise HandoffError(f"{signoff}/ir/{rail}.voltage.csv holds no point on a logic cell or macro")
    points.sort(reverse=True)
    lines, seen = [], set()
    for drop, instance, x, y in points:
        if instance in seen:
            continue
        seen.add(instance)
        lines.append(f"  {rail} {1000 * drop:.2f} mV at {instance} ({x:.1f}, {y:.1f}) um")
        if len(lines) == WORST_POINTS:
            break
    return lines


def ir_split(args, out):
    check = layout.Checker("static drop of both levels")
    check.lines.append(f"layouts of commit {args.commit}; partition run of commit {args.demod_run_commit}, "
                       f"top run of commit {args.chip_run_commit}")
    layout.check_ir(check, str(Path(args.demod_signoff) / "report.json"), str(Path(args.chip_signoff) / "report.json"))
    (out / "ir_split.txt").write_text("\n".join(check.lines) + "\n")
    return check.failures


# DECAP
def decap_report(args, level, design, def_path, out):
    check = layout.Checker(f"decap of brx_{level}")
    check.lines += [provenance(args, level), f"layout {def_path}"]
    layout.check_decap(check, design)
    windows = layout.decap_windows(design)
    picture = out / f"brx_{level}_decap.png"
    write_picture(picture, windows)
    check.lines.append(f"picture {picture.name}: one pixel per window, by its lower-left corner on the "
                       f"{layout.DECAP_STEP_UM:g} um step from the core's origin ({windows['core'][0]:.1f}, "
                       f"{windows['core'][1]:.1f}) um, north up; grey without logic, black logic without decap, "
                       f"red to yellow under {100 * layout.DECAP_SHARE:g}%, green at or above it")
    (out / f"brx_{level}_decap.txt").write_text("\n".join(check.lines) + "\n")
    return check.failures


def write_picture(path, windows, least_width=600):
    holding, lacking, ratio = windows["holding"], windows["lacking"], windows["ratio"]
    share = layout.DECAP_SHARE
    width, height = holding.shape
    scale = max(1, -(-least_width // width))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    level = numpy.clip(numpy.where(numpy.isfinite(ratio), ratio, 0) / share, 0, 1)
    for i in range(width):
        for j in range(height):
            row = height - 1 - j
            if not holding[i, j]:
                image[row, i] = (200, 200, 200)
            elif lacking[i, j]:
                image[row, i] = (0, 0, 0)
            elif ratio[i, j] < share:
                image[row, i] = (230, int(40 + 200 * level[i, j]), 30)
            else:
                image[row, i] = (40, 170, 60)
    image = image.repeat(scale, axis=0).repeat(scale, axis=1)
    raw = b"".join(b"\x00" + bytes(line) for line in image.reshape(image.shape[0], -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def build(args):
    collect(args)
    out = Path(args.out)
    reports = out / "reports"
    reports.mkdir(exist_ok=True)
    failures = 0

    # The layout check's lines go to the reports alone.
    with contextlib.redirect_stdout(io.StringIO()):
        for level, lefs in (("demod", args.demod_lef), ("chip", args.chip_lef)):
            def_path = Path(getattr(args, level)) / f"final/brx_{level}.def"
            netlist = Path(getattr(args, level)) / f"final/brx_{level}.v"
            missed, design = spare_map(args, level, def_path, netlist, lefs, reports)
            failures += missed
            failures += decap_report(args, level, design, def_path, reports)
            ir_report(args, level, design, reports)
        failures += ir_split(args, reports)
    print(f"reports written in {reports}, with {failures} layout targets missed (listed there)")


# CHECK
class Check:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {text}")
        print(self.lines[-1])
        self.failures += not passed


def check(args):
    out = Path(args.out)
    result = Check()
    reports = {}
    for level in ("demod", "chip"):
        path = Path(getattr(args, f"{level}_signoff")) / "report.json"
        try:
            reports[level] = read_report(path)
        except HandoffError as error:
            result.item(False, str(error))
    if len(reports) < 2:
        return finish(result, out)
    result.lines.insert(0, f"hand-off of the layouts of commit {args.commit}: sign-off brx_demod "
                           f"{reports['demod']['verdict']} (commit {args.demod_run_commit}), brx_chip "
                           f"{reports['chip']['verdict']} (commit {args.chip_run_commit})")

    # The two runs belong together.
    recorded = reports["chip"]["inputs"].get("build/signoff/brx_demod/report.json")
    actual = sha256(Path(args.demod_signoff) / "report.json")
    result.item(recorded == actual, f"the chip's run read the partition's report {actual[:16]}"
                                    + ("" if recorded == actual else f", but recorded {str(recorded)[:16]}"))
    for level in ("demod", "chip"):
        for name in ("lvs", "drc"):
            status = reports[level]["checks"].get(name, {}).get("status")
            result.item(status == "pass", f"sign-off {name} of brx_{level}: {status}")

    # Each view against its source, and the source against sign-off.
    try:
        manifest = {row["view"]: row for row in csv.DictReader(open(out / "manifest.csv"))}
    except OSError as error:
        result.item(False, f"no manifest: {error}")
        manifest = {}
    for target, source, references, kind in view_table(args):
        copy = out / target
        if not copy.is_file() or copy.stat().st_size == 0:
            result.item(False, f"{target} is missing or empty")
            continue
        if not source.is_file():
            result.item(False, f"{target}: its source {source} is missing")
            continue
        digest = sha256(copy)
        if digest != sha256(source):
            result.item(False, f"{target} differs from its source {source}")
            continue
        if target not in manifest or manifest[target]["sha256"] != digest:
            result.item(False, f"{target} is not the view that the manifest lists")
            continue
        for level, key in references:
            recorded = reports[level]["inputs"].get(key)
            result.item(recorded == digest, f"{target} {digest[:16]} is the {key} that brx_{level}'s sign-off read"
                        + ("" if recorded == digest else f" ({'not recorded' if recorded is None else recorded[:16]})"))
        check_kind(result, args, target, copy, kind)

    # Reports
    for name in ("brx_demod_spares.csv", "brx_chip_spares.csv", "brx_demod_spares.txt", "brx_chip_spares.txt",
                 "brx_demod_ir.txt", "brx_chip_ir.txt", "ir_split.txt", "brx_demod_decap.txt", "brx_chip_decap.txt",
                 "brx_demod_decap.png", "brx_chip_decap.png", "brx_chip_pinout.csv"):
        path = out / "reports" / name
        result.item(path.is_file() and path.stat().st_size > 0, f"report {name} written")
    return finish(result, out)


def check_kind(result, args, target, copy, kind):
    if kind == "lef":
        text = copy.read_text()
        antenna = len(re.findall(r"^\s*ANTENNA(GATE|DIFF)AREA", text, re.M))
        stamp = Path(args.chip_stamps) / "brx_demod.lef"
        result.item(antenna > 0, f"{target} holds antenna data ({antenna} gate and diffusion areas)")
        check_stamp(result, target, copy, stamp)
    elif kind.startswith("lib:"):
        corner = kind.split(":")[1]
        text = copy.read_text()[:20000]
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        wanted = CORNERS[corner]
        seen = (float(voltage.group(1)), float(temperature.group(1))) if voltage and temperature else None
        result.item(seen == wanted, f"{target} is characterized at {seen}, its corner {wanted} (V, C)")
        if corner != "typ":
            check_stamp(result, target, copy, Path(args.chip_stamps) / f"brx_demod_{corner}.lib")
    elif kind.startswith("lvs:"):
        level = kind.split(":")[1]
        export = Path(getattr(args, f"{level}_signoff")) / "layout/export.tcl"
        result.item(sha256(copy) == sha256(Path(getattr(args, f"{level}_signoff")) / "layout/final.pg.v"),
                    f"{target} is the power-aware netlist that brx_{level}'s lvs compared")
        text = copy.read_text()
        modules = re.findall(r"^module\s+(\w+)", text, re.M)
        supplies = re.findall(r"^module\s+\w+\s*\(([^)]*)\)", text, re.M | re.S)
        has_supply = bool(supplies) and "VDD" in supplies[0] and "VSS" in supplies[0]
        result.item(modules == [f"brx_{level}"] and has_supply,
                    f"{target} defines only brx_{level}, with its supply ports ({', '.join(modules)})")
        if level == "chip":
            partitions = re.findall(r"^\s*brx_demod\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
            powered = all(".VDD(VDD)" in body.replace(" ", "") and ".VSS(VSS)" in body.replace(" ", "")
                          for _, body in partitions)
            result.item(len(partitions) == 4 and powered,
                        f"{target} holds the partition as the cell brx_demod in {len(partitions)} instances, "
                        f"{'each' if powered else 'not each'} on VDD and VSS")
        if export.is_file():
            named = re.search(r'set ::so::def "([^"]+)"', export.read_text())
            folder = args.chip_key.rstrip("/") if level == "chip" else "build/demod"
            result.item(bool(named) and named.group(1).endswith(f"{folder}/final/brx_{level}.def"),
                        f"{target} was exported from {named.group(1) if named else 'no DEF'}")
    elif kind.startswith("netlist:"):
        level = kind.split(":")[1]
        signoff_netlist = Path(getattr(args, f"{level}_signoff")) / "layout/final.v"
        ours, theirs = netlist_instances(copy), netlist_instances(signoff_netlist)
        lefs = args.chip_lef if level == "chip" else args.demod_lef
        pinless = signal_pinless(lefs)
        differ = [name for name in theirs if ours.get(name) != theirs[name]]
        extra = [name for name in ours if name not in theirs and ours[name] not in pinless]
        result.item(not differ and not extra,
                    f"{target}: {len(theirs)} instances as in the netlist that sign-off exported from the DEF, "
                    f"{len(ours) - len(theirs)} more without signal pins; {len(differ)} missing or of another master, "
                    f"{len(extra)} other extra" + (f", first {(differ + extra)[0]}" if differ or extra else ""))
    elif kind.startswith("chains:"):
        level = kind.split(":")[1]
        instances = netlist_instances(Path(getattr(args, level)) / f"final/brx_{level}.v")
        chains, flops = 0, []
        for line in copy.read_text().splitlines():
            words = line.split()
            if line.startswith("chain "):
                chains += 1
            elif level == "demod" and len(words) == 1:
                flops.append(words[0])
            elif level == "chip" and words[:1] == ["flop"]:
                flops.append(words[1])
        absent = [flop for flop in flops if flop.replace("\\", "") not in instances]
        wanted = 8 if level == "chip" else 4
        result.item(chains == wanted and flops and not absent,
                    f"{target}: {chains} chains, {len(flops)} flops of this level, {len(absent)} of them not in "
                    f"the final netlist" + (f" (first {absent[0]})" if absent else ""))
    elif kind.startswith("spef"):
        level = kind.split(":")[1]
        design, names = None, set()
        with open(copy) as handle:
            in_map = False
            for line in handle:
                if line.split()[:1] == ["*DESIGN"]:
                    design = line.split('"')[1] if '"' in line else line.split()[1]
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map:
                    words = line.split()
                    if not words:
                        continue
                    if not words[0].startswith("*") or words[0] in ("*PORTS", "*D_NET", "*POWER_NETS",
                                                                     "*GROUND_NETS"):
                        break
                    names.add(words[1].replace("\\", ""))
        netlist = Path(getattr(args, level)) / f"final/brx_{level}.v"
        instances = netlist_instances(netlist)
        with open(netlist) as handle:
            text = handle.read()
        nets = {name.lstrip("\\").strip() for name in re.findall(r"^\s*wire\s+(\\\S+|\S+?)\s*;", text, re.M)}
        ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
        unknown = [name for name in names
                   if name not in instances and name not in nets and name.split("[")[0] not in ports]
        result.item(design == f"brx_{level}" and names and not unknown,
                    f"{target} is of {design}, its {len(names)} mapped names all in {netlist.name}"
                    + (f" but {len(unknown)} (first {unknown[0]})" if unknown else ""))


def check_stamp(result, target, copy, stamp):
    try:
        recorded = stamp.read_text().split()[0]
    except (OSError, IndexError):
        result.item(False, f"{target}: the chip flow's stamp {stamp} is missing")
        return
    digest = md5(copy)
    result.item(recorded == digest, f"{target} md5 {digest[:12]} is the view that the chip flow used ({stamp})")


def finish(result, out):
    verdict = f"{'PASS' if result.failures == 0 else 'FAIL'}: {result.failures} hand-off items wrong or missing"
    print(verdict)
    out.mkdir(parents=True, exist_ok=True)
    (out / "check.txt").write_text("\n".join(result.lines + [verdict]) + "\n")
    return 0 if result.failures == 0 else 1


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("build", "check"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--demod", required=True)
    parser.add_argument("--chip", required=True)
    parser.add_argument("--demod-views", required=True)
    parser.add_argument("--demod-signoff", required=True)
    parser.add_argument("--chip-signoff", required=True)
    parser.add_argument("--chip-key", default="build/chip")
    parser.add_argument("--chip-stamps", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--demod-lef", action="append", required=True)
    parser.add_argument("--chip-lef", action="append", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--demod-run-commit", required=True)
    parser.add_argument("--chip-run-commit", required=True)
    args = parser.parse_args()
    try:
        if args.step == "build":
            build(args)
            return 0
        return check(args)
    except (HandoffError, layout.CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL hand-off: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
