#!/usr/bin/env python3
import argparse
import re
import sys

import check_layout

# TARGETS
# The architecture's partition frame, floorplan and scan plan, and the specification's routing layers.
DIE_UM = (0.0, 0.0, 1335.0, 570.0)
# With the SRAMs clocked ahead of their input registers, rows 4 um from their pin edges routed without a band,
# and cells need 2 um beside a macro wall.
HALO_PINS_RANGE_UM = (4.0, 40.0)
HALO_SIDE_RANGE_UM = (2.0, 40.0)
PIN_BAND_MIN_UM = 0.0
PIN_LAYERS = {"Metal2", "Metal3"}
SUPPLY_PIN_LAYER = "TopMetal1"
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_ROUTING_LAYER = "Metal5"
RING_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TABLE_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CHAINS = 4
CHAIN_SPREAD = 2
MAX_FANOUT = 8
CLOCK_CENTRE_TOLERANCE = 0.05
SPARE = re.compile(r"^spare_")
PORT_GROUPS = ["scan_in", "scan_en", "test_mode", "bist_", "dsc_", "smp_", "core_clk", "core_rst_n",
               "prm_", "pk_", "cfg_", "scan_out"]

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
PASS_THROUGH = {re.compile(r"^sg13g2_buf_\d+$"): ("A", "X"), re.compile(r"^sg13g2_inv_\d+$"): ("A", "Y")}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class CheckError(Exception):
    pass


# READERS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
                elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
    return sizes


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design["dbu"] = dbu
    design["die"] = tuple(int(value) / dbu for value in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, rows, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count * max(step_x, 1)) / dbu, y / dbu))

    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = found.group(1) if found else ""
    if not sections["COMPONENTS"] or not sections["PINS"] or not sections["NETS"]:
        raise CheckError(f"{path}: COMPONENTS, PINS or NETS missing")

    for words in statements(sections["COMPONENTS"]):
        if words[0] != "-":
            raise CheckError(f"unparsed component: {' '.join(words[:6])}")
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component.update(status=word, x=int(words[index + 2]) / dbu, y=int(words[index + 3]) / dbu,
                                 orient=words[index + 5])
        design["components"][words[1]] = component

    for words in statements(sections["PINS"]):
        if words[0] != "-":
            raise CheckError(f"unparsed pin: {' '.join(words[:6])}")
        pin = {"net": None, "use": "SIGNAL", "direction": None, "layers": [], "x": None, "y": None, "shapes": []}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED") and pin["x"] is None:
                pin["x"] = int(words[index + 2]) / dbu
                pin["y"] = int(words[index + 3]) / dbu
        design["pins"][words[1]] = pin

    for words in statements(sections["NETS"]):
        if words[0] != "-":
            raise CheckError(f"unparsed net: {' '.join(words[:6])}")
        connections = []
        routed_layers = set()
        index = 2
        while index < len(words):
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                routed_layers.add(words[index + 1])
            index += 1
        design["nets"][words[1]] = {"connections": connections, "layers": routed_layers}

    for words in statements(sections["BLOCKAGES"]):
        if words[:3] == ["-", "PLACEMENT", "+"] or words[:2] == ["-", "PLACEMENT"]:
            numbers = [int(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append(tuple(numbers[-4:]))
    return design


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line:
                    continue
                if "=" not in line:
                    raise CheckError(f"{path}: unparsed setting line: {line}")
                name, value = line.split("=", 1)
                settings[name] = value
    return settings


def sync_prefixes(netlist):
    with open(netlist) as handle:
        text = handle.read()
    return [name.lstrip("\\") for name in re.findall(r"^\s*brx_sync\S*\s+(\S+)\s*\(", text, re.M)]


# GEOMETRY
def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# CHECKS
# A miss whose key stands in the pending list is reported as pending and fails nothing.
class Checker:
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending

    def item(self, name, passed, detail):
        key = "floorplan-brx_demod-" + name.replace(" ", "-")
        if not passed and key in self.pending:
            print(f"pending {key}: {detail}")
            return
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def check_outline(check, design, settings):
    die = design["die"]
    check.item("outline", all(abs(a - b) < 1e-3 for a, b in zip(die, DIE_UM)),
               f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, target {DIE_UM[2]:.0f} x {DIE_UM[3]:.0f}")
    setting = [float(value) for value in settings.get("DIE_AREA", "").split()]
    check.item("outline setting", setting == list(DIE_UM), f"DIE_AREA = {settings.get('DIE_AREA')}")


def core_of(design):
    if not design["rows"]:
        raise CheckError("no rows")
    row_height = min(abs(b[1] - a[1]) for a, b in zip(design["rows"], design["rows"][1:]) if b[1] != a[1])
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height)


def macros_of(design, sizes):
    return {name: component for name, component in design["components"].items()
            if component["master"] in (RING_MASTER, TABLE_MASTER)}


def check_macros(check, design, sizes):
    macros = macros_of(design, sizes)
    core = core_of(design)
    rings = sorted((c for c in macros.values() if c["master"] == RING_MASTER), key=lambda c: c["x"])
    tables = [c for c in macros.values() if c["master"] == TABLE_MASTER]
    check.item("macro count", len(rings) == 2 and len(tables) == 1, f"{len(rings)} ring buffers, {len(tables)} tap table")
    if len(rings) != 2 or len(tables) != 1:
        return
    for side, ring in zip(("west", "east"), rings):
        box = box_of(ring, sizes)
        orient = DEF_ORIENT.get(ring["orient"])
        edge = abs(box[0] - core[0]) if side == "west" else abs(core[2] - box[2])
        check.item(f"ring buffer {side}", orient == "R0" and abs(core[3] - box[3]) < 1.0 and edge < 1.0
                   and ring["status"] in ("FIXED", "FIRM"),
                   f"{orient} {ring['status']} at ({box[0]:.2f}, {box[1]:.2f}), north {core[3] - box[3]:.2f} and "
                   f"{side} {edge:.2f} um from the core edge, target R0 in the corner")
    table = tables[0]
    box = box_of(table, sizes)
    orient = DEF_ORIENT.get(table["orient"])
    centre = (box[0] + box[2]) / 2 - (design["die"][0] + design["die"][2]) / 2
    check.item("tap table", orient == "MX" and abs(box[1] - core[1]) < 1.0 and abs(centre) < 1.0
               and table["status"] in ("FIXED", "FIRM"),
               f"{orient} {table['status']}, {centre:+.2f} um from the centre line, south {box[1] - core[1]:.2f} um "
               f"from the core edge, target MX with its pins facing up")


def check_keepouts(check, design, sizes, settings):
    side = float(settings.get("MACRO_HALO_SIDE", "nan"))
    pins = float(settings.get("MACRO_HALO_PINS", "nan"))
    band = float(settings.get("MACRO_PIN_BAND", "nan"))
    check.item("halo setting", HALO_SIDE_RANGE_UM[0] <= side <= HALO_SIDE_RANGE_UM[1]
               and HALO_PINS_RANGE_UM[0] <= pins <= HALO_PINS_RANGE_UM[1] and band >= PIN_BAND_MIN_UM,
               f"MACRO_HALO_SIDE = {side}, MACRO_HALO_PINS = {pins}, MACRO_PIN_BAND = {band} um, target sides "
               f"{HALO_SIDE_RANGE_UM[0]:.0f} to {HALO_SIDE_RANGE_UM[1]:.0f}, pin edge {HALO_PINS_RANGE_UM[0]:.0f} to "
               f"{HALO_PINS_RANGE_UM[1]:.0f}, band at least {PIN_BAND_MIN_UM:.0f}")
    macros = macros_of(design, sizes)
    zones = [(b[0] - side, b[1] - pins, b[2] + side, b[3] + pins) for b in (box_of(m, sizes) for m in macros.values())]
    intruders = [name for name, component in design["components"].items()
                 if name not in macros and component["x"] is not None
                 and any(overlaps(box_of(component, sizes), zone) for zone in zones)]
    check.item("keep-outs", not intruders, f"{len(intruders)} cells inside a macro halo"
               + (f", such as {intruders[0]}" if intruders else ""))
    unplaced = [name for name, component in design["components"].items() if component["status"] is None]
    check.item("placed", not unplaced, f"{len(unplaced)} unplaced components")
    fronts = 0
    for component in macros.values():
        box = box_of(component, sizes)
        front_y = box[3] if component["master"] == TABLE_MASTER else box[1]
        if any(b[0] <= box[0] + 1 and b[2] >= box[2] - 1 and min(abs(b[1] - front_y), abs(b[3] - front_y)) <= pins + 1
               and b[3] - b[1] >= band - 1 for b in design["blockages"]):
            fronts += 1
    if band > 0:
        check.item("pin-front blockages", fronts == len(macros),
                   f"{fronts} of {len(macros)} macros have a placement blockage before their pins")
    else:
        check.item("pin-front blockages", not design["blockages"],
                   f"MACRO_PIN_BAND = 0, {len(design['blockages'])} placement blockages, target none")


def check_pins(check, design, sizes, settings):
    die = design["die"]
    macros = macros_of(design, sizes)
    rings = sorted((box_of(c, sizes) for c in macros.values() if c["master"] == RING_MASTER), key=lambda b: b[0])
    if len(rings) != 2:
        check.item("pin window", False, "no two ring buffers to bound the window")
        return
    window = (rings[0][2], rings[1][0])
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signals.items() if pin["y"] is None or abs(pin["y"] - die[3]) > 1.0]
    check.item("pin side", not off_edge, f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the north edge"
               + (f", not {off_edge[0]}" if off_edge else ""))
    outside = [name for name, pin in signals.items() if pin["x"] is None or not window[0] < pin["x"] < window[1]]
    check.item("pin window", not outside, f"{len(outside)} signal pins outside {window[0]:.2f} to {window[1]:.2f} um")
    layers = sorted({layer for pin in signals.values() for layer in pin["layers"]})
    setting = settings.get("PIN_LAYER")
    check.item("pin layers", set(layers) <= PIN_LAYERS and setting in PIN_LAYERS,
               f"signal pins on {', '.join(layers)}, PIN_LAYER = {setting}")
    supply_layers = sorted({layer for pin in supplies.values() for layer in pin["layers"]})
    check.item("supply pins", set(supplies) == {"VDD", "VSS"} and supply_layers == [SUPPLY_PIN_LAYER],
               f"{', '.join(sorted(supplies))} on {', '.join(supply_layers)}")
    clock = signals.get("core_clk")
    centre = (window[0] + window[1]) / 2
    check.item("clock pin", clock is not None and abs(clock["x"] - centre) <= CLOCK_CENTRE_TOLERANCE * (window[1] - window[0]),
               f"core_clk at {clock['x'] if clock else float('nan'):.2f} um, window centre {centre:.2f}")
    order = [group_of(name) for name in sorted(signals, key=lambda name: signals[name]["x"] or 0.0)]
    runs = [group for index, group in enumerate(order) if index == 0 or group != order[index - 1]]
    check.item("pin groups", len(runs) == len(set(runs)) and None not in runs,
               f"{len(set(runs))} groups in one run each, west to east: {' '.join(g or '?' for g in runs)}")


def group_of(name):
    for prefix in PORT_GROUPS:
        if name.startswith(prefix):
            return prefix
    return None


def check_layers(check, design, settings):
    lowest, highest = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    check.item("routing layers", lowest in ROUTING_LAYERS and highest == TOP_ROUTING_LAYER,
               f"{lowest} to {highest}, target within {ROUTING_LAYERS[0]} to {TOP_ROUTING_LAYER}")
    above = [name for name, net in design["nets"].items() if net["layers"] - set(ROUTING_LAYERS)]
    check.item("signal wires", not above, f"{len(above)} signal nets with wires above {TOP_ROUTING_LAYER}")


def check_scan(check, design, settings, prefixes):
    components = design["components"]
    chains = int(settings.get("SCAN_CHAINS", "0"))
    check.item("chain setting", chains == CHAINS, f"SCAN_CHAINS = {chains}, target {CHAINS}")
    # Spare flops join a chain only when an ECO uses them.
    plain = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"]) and not SPARE.match(name)]
    scan = {name for name, c in components.items() if SCAN_FLOP.match(c["master"]) and not SPARE.match(name)}
    check.item("full scan", not plain and scan, f"{len(scan)} scan flops, {len(plain)} flops without scan"
               + (f", such as {plain[0]}" if plain else ""))

    loads = {}
    drivers = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                (drivers if direction == "INPUT" else loads).setdefault(net_name, []).append((inst, pin))
                continue
            master = components.get(inst, {}).get("master", "")
            if pin in ("Q", "Q_N", "X", "Y", "L_LO", "L_HI", "GCLK") or (pin == "Z"):
                drivers.setdefault(net_name, []).append((inst, pin))
            else:
                loads.setdefault(net_name, []).append((inst, pin))
    net_of = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = net_name

    def reach(net_name, wanted):
        found, seen, todo = [], set(), [net_name]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append((inst, pin))
                    continue
                master = components[inst]["master"]
                through = [io for pattern, io in PASS_THROUGH.items() if pattern.match(master)]
                if through and pin == through[0][0]:
                    output = net_of.get((inst, through[0][1]))
                    if output:
                        todo.append(output)
                elif pin in wanted:
                    found.append((inst, pin))
        return found

    lengths, stitched, problems = [], set(), []
    firsts = set()
    for prefix in prefixes:
        members = [name for name in scan if name.startswith(prefix + "/")]
        outputs = {net_of.get((name, "Q")) for name in members}
        firsts.update(name for name in members if net_of.get((name, "D")) not in outputs)
    for index in range(chains):
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        order, net_name, ended = [], start, False
        while net_name and len(order) <= len(scan):
            nexts = reach(net_name, {"SCD"})
            flops = [inst for inst, pin in nexts if inst != "PIN"]
            ports = [pin for inst, pin in nexts if inst == "PIN" and pin.startswith("scan_out")]
            if ports == [f"scan_out[{index}]"] and not flops:
                ended = True
                break
            if len(flops) != 1 or ports:
                problems.append(f"chain {index} branches or stops after {len(order)} flops")
                break
            order.append(flops[0])
            net_name = net_of.get((flops[0], "Q"))
        if ended:
            lengths.append(len(order))
            stitched.update(order)
            if order and order[-1] in firsts:
                problems.append(f"chain {index} ends on the synchronizer stage {order[-1]}")
        elif not problems or not problems[-1].startswith(f"chain {index}"):
            problems.append(f"chain {index} does not reach scan_out[{index}]")
    check.item("chains", not problems and stitched == scan,
               f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops, {len(scan - stitched)} scan flops off every chain"
               + (f"; {problems[0]}" if problems else ""))
    spread = max(lengths) - min(lengths) if len(lengths) == chains else None
    check.item("chain balance", spread is not None and spread <= CHAIN_SPREAD,
               f"longest minus shortest {spread}, target at most {CHAIN_SPREAD}")
    check.item("synchronizers", bool(firsts) and not any("synchronizer" in p for p in problems),
               f"{len(firsts)} first stages found, none ends a chain")

    enable = net_of.get(("PIN", "scan_en"))
    sinks = reach(enable, {"SCE"}) if enable else []
    wide = [net_name for net_name in design["nets"] if len(loads.get(net_name, [])) > MAX_FANOUT
            and any(pin == "SCE" for _, pin in loads[net_name])]
    check.item("scan enable tree", len([s for s in sinks if s[1] == "SCE"]) >= len(scan) and not wide,
               f"scan_en reaches {len(sinks)} scan enables through buffers, {len(wide)} nets over a fanout of {MAX_FANOUT}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    with open(args.pending) as rows:
        check = Checker({row.split()[0] for row in rows if row.strip() and not row.startswith("#")})
    try:
        sizes = read_lef_sizes(args.lef)
        settings = read_settings(args.settings)
        placed = read_def(args.placed)
        prefixes = sync_prefixes(args.netlist)
        check_outline(check, placed, settings)
        # Utilization is measured as the layout check measures it, over the rows.
        masters, sites = check_layout.read_lefs(args.lef)
        check_layout.check_start_utilization(check, check_layout.read_def(args.start_def, masters, sites, placed=False),
                                             {}, masters)
        check_macros(check, placed, sizes)
        check_keepouts(check, placed, sizes, settings)
        check_pins(check, placed, sizes, settings)
        check_layers(check, placed, settings)
        check_scan(check, placed, settings, prefixes)
    except (CheckError, check_layout.CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL floorplan check could not run: {error!r}")
        return 1
    passed = check.failures == 0
    print(f"{'PASS' if passed else 'FAIL'}: {check.failures} of the floorplan and scan checks failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
