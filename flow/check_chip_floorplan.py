#!/usr/bin/env python3
"""Hold the placed chip to its floorplan, pad order, scan chains and routing layers, and a routed one also
to its row fill."""

import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict

DIE = [0.0, 0.0]
MAX_DIE_AREA_UM2 = 7.0e6
TOLERANCE = 0.5
MAX_CHANNEL = 30.0
SPINE = [0.0, 0.0]
ROW_HEIGHT = 3.78
PAD_DEPTH = 180.0
BOND_PAD = 70.0
PAD_EDGE = [0.0]

# Lower left corner and orientation of each partition. The positions follow from the floorplan settings and the
# partition's abstract (set_floorplan), computed here on their own from the same rules as the floorplan script.
PARTITIONS = {"u_demod0": None, "u_demod1": None, "u_demod2": None, "u_demod3": None}


def read_settings(path):
    settings = {}
    for line in open(path):
        if "=" in line:
            name, value = line.strip().split("=", 1)
            settings[name] = float(value)
    return settings


def set_floorplan(settings, partition_width, partition_height):
    pad_offset = settings["CHIP_SEAL_SPACE"] + BOND_PAD
    PAD_EDGE[0] = pad_offset + PAD_DEPTH
    DIE[0] = 35 * 80.0 + 2 * (PAD_DEPTH + pad_offset)
    core_left = 0.48 * math.ceil((PAD_EDGE[0] + settings["CHIP_RING_GAP"]) / 0.48 - 1e-9)
    band = settings["CHIP_RING_BAND"]
    lower_bottom = ROW_HEIGHT * math.ceil((PAD_EDGE[0] + settings["CHIP_SOUTH_GAP"]) / ROW_HEIGHT - 1e-9)
    core_width = 0.48 * math.floor((DIE[0] - 2 * core_left) / 0.48 + 1e-9)
    SPINE[0] = lower_bottom + band + ROW_HEIGHT * math.ceil((partition_height - band) / ROW_HEIGHT - 1e-9)
    SPINE[1] = SPINE[0] + ROW_HEIGHT * round(settings["CHIP_SPINE_HEIGHT"] / ROW_HEIGHT)
    DIE[1] = float(math.ceil(SPINE[1] + partition_height + settings["CHIP_NORTH_GAP"] + PAD_EDGE[0] - 1e-6))
    corridor = (core_width - 2 * partition_width - settings["CHIP_CHANNEL"]) / 2
    # Halves round up, as Tcl's round does in the floorplan script.
    west = 0.48 * math.floor((core_left + corridor) / 0.48 + 0.5)
    east = 0.48 * math.floor((west + partition_width + settings["CHIP_CHANNEL"]) / 0.48 + 0.5)
    PARTITIONS["u_demod0"] = (west, SPINE[0] - partition_height, "N")
    PARTITIONS["u_demod1"] = (east, SPINE[0] - partition_height, "N")
    PARTITIONS["u_demod2"] = (west, SPINE[1], "FS")
    PARTITIONS["u_demod3"] = (east, SPINE[1], "FS")

SOUTH_ROW = (["smp_clk"] + [f"smp_i[{b}]" for b in range(9, -1, -1)]
             + [f"smp_q[{b}]" for b in range(9, -1, -1)]
             + ["smp_frame", "smp_desc", "IOVDD", "IOVSS", "out_clk"]
             + [f"out_data[{b}]" for b in range(7, -1, -1)] + ["out_frame"])

SIDE_OF_PORT = {
    "north": ["core_clk", "core_rst_n", "smp_rst_n"],
    "east": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso"] + [f"scan_out[{b}]" for b in range(8)],
    "west": ["test_mode", "scan_en", "bist_en", "bist_done", "bist_fail"] + [f"scan_in[{b}]" for b in range(8)],
}

SUPPLY_MASTERS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                  "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}

# Chip chain j crosses partition chains 2(j%2) and 2(j%2)+1 of partition j/2, in order.
CHAIN_PARTITIONS = {chain: [(f"u_demod{chain // 2}", f"scan_out[{2 * (chain % 2) + step}]") for step in (0, 1)]
                    for chain in range(8)}

failures = []
PENDING = set()
DIE_AREA_KEY = "floorplan-brx_chip-die-area"


def fail(message):
    failures.append(message)


def read_lefs(paths):
    sizes, pins = {}, defaultdict(list)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "RECT" and macro and pin:
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[macro].append((pin, x0, y0, x1, y1))
    return sizes, pins


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": defaultdict(set),
              "signal_layers": set(), "units": 1000.0}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) ", stripped):
                section = stripped.split()[0]
                statement = ""
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section:
                # Names lose the escapes that DEF puts before brackets.
                statement += " " + stripped.replace("\\", "")
                if stripped.endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    if "die" not in design:
        fail(f"{path}: no DIEAREA")
    return design


def parse_statement(design, section, statement):
    if not statement.startswith("- "):
        return
    words = statement.split()
    name = words[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][name] = {
            "master": words[2],
            "place": (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None,
        }
    elif section == "PINS":
        net = re.search(r"\+ NET (\S+)", statement)
        spot = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name] = {"net": net.group(1) if net else None,
                                "at": (int(spot.group(1)), int(spot.group(2))) if spot else None}
    elif section == "SPECIALNETS":
        # Port nets that meet a pad cell directly are written as special nets.
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            design["special_layers"][layer].add(name)
    elif section == "NETS":
        body = statement.split("+")[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            design["signal_layers"].add(layer)


def placed_box(design, sizes, name):
    component = design["components"][name]
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    units = design["units"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height, orient)


def near(value, target):
    return abs(value - target) <= TOLERANCE


def check_die(design):
    units = design["units"]
    x0, y0, x1, y1 = design.get("die", [0, 0, 0, 0])
    width, height = (x1 - x0) / units, (y1 - y0) / units
    if not (near(width, DIE[0]) and near(height, DIE[1])):
        fail(f"die is {width} x {height} um, the floorplan has {DIE[0]} x {DIE[1]}")
    if width * height > MAX_DIE_AREA_UM2:
        message = f"die area {width * height:.0f} um2 is over {MAX_DIE_AREA_UM2:.0f}"
        if DIE_AREA_KEY in PENDING:
            print(f"pending {DIE_AREA_KEY}: {message}")
        else:
            fail(message)


def check_partitions(design, sizes):
    found = sorted(name for name, c in design["components"].items() if c["master"] == "brx_demod")
    if found != sorted(PARTITIONS):
        fail(f"partitions {found}, the floorplan has {sorted(PARTITIONS)}")
        return {}
    boxes = {}
    for name, (x, y, orient) in PARTITIONS.items():
        box = placed_box(design, sizes, name)
        boxes[name] = box
        if not (near(box[0], x) and near(box[1], y)):
            fail(f"{name} at ({box[0]}, {box[1]}), the floorplan has ({x}, {y})")
        if box[4] != orient:
            fail(f"{name} is {box[4]}, the floorplan has {orient}")
    row_left = min(r[0] for r in design["rows"]) / design["units"]
    row_right = max(r[0] / design["units"] + r[2] * r[3] / design["units"] for r in design["rows"])
    for west, east in (("u_demod0", "u_demod1"), ("u_demod2", "u_demod3")):
        gaps = {f"corridor west of {west}": boxes[west][0] - row_left,
                f"channel between {west} and {east}": boxes[east][0] - boxes[west][2],
                f"corridor east of {east}": row_right - boxes[east][2]}
        for what, gap in gaps.items():
            if not 0 < gap <= MAX_CHANNEL:
                fail(f"{what} is {gap:.2f} um, at most {MAX_CHANNEL} um")
    return boxes


def check_srams(design, sizes, lef_pins, partitions):
    srams = sorted(name for name, c in design["components"].items()
                   if c["master"].startswith("RM_IHPSG13_1P_256x32"))
    if len(srams) != 3:
        fail(f"{len(srams)} spine SRAMs, the floorplan has 3")
        return
    window = []
    for name in ("u_demod2", "u_demod3"):
        if name in partitions:
            x0 = partitions[name][0]
            xs = [x0 + (p[1] + p[3]) / 2 for p in lef_pins["brx_demod"] if p[0] not in ("VDD", "VSS")]
            window.append((min(xs), max(xs)))
    spine_top = min((partitions[n][1] for n in ("u_demod2", "u_demod3") if n in partitions), default=SPINE[1])
    spine_bottom = max((partitions[n][3] for n in ("u_demod0", "u_demod1") if n in partitions), default=SPINE[0])
    for name in srams:
        box = placed_box(design, sizes, name)
        if box[4] != "N":
            fail(f"{name} is {box[4]}: its pins must face down into the spine (N)")
        if not (box[1] >= spine_bottom - TOLERANCE and near(box[3], spine_top)):
            fail(f"{name} spans y {box[1]:.2f} to {box[3]:.2f}, not against the spine top {spine_top:.2f}")
        for low, high in window:
            if box[0] < high and box[2] > low:
                fail(f"{name} (x {box[0]:.2f} to {box[2]:.2f}) covers partition pins at x {low:.2f} to {high:.2f}")
    queue = [n for n in srams if "u_dsc_queue" in n]
    fifo = [n for n in srams if "u_out_fifo" in n]
    if len(queue) != 2 or len(fifo) != 1:
        fail(f"spine SRAMs by unit: queue {queue}, FIFO {fifo}")
    elif partitions:
        west, centre = sorted((placed_box(design, sizes, n) for n in queue), key=lambda b: b[0])
        if not near(west[0], partitions["u_demod0"][0]) or not near(centre[2], partitions["u_demod0"][2]):
            fail("the queue SRAMs are not at the spine's west end and west of the channel mouth")
        if not near(placed_box(design, sizes, fifo[0])[2], partitions["u_demod1"][2]):
            fail("the output-FIFO SRAM does not end the spine in line with the east partitions")


def pad_of_port(design):
    """Map each pad component to the port on its pad pin, or to its supply."""
    port_of_net = {pin["net"]: name for name, pin in design["pins"].items()}
    pads = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master in SUPPLY_MASTERS:
            pads[name] = SUPPLY_MASTERS[master]
        elif master.startswith("sg13g2_IOPad"):
            pads[name] = None
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst in pads and pin == "pad" and net in port_of_net:
                pads[inst] = port_of_net[net]
    return pads


def side_of(design, sizes, name):
    x0, y0, x1, y1, _ = placed_box(design, sizes, name)
    if y1 <= PAD_EDGE[0] + TOLERANCE:
        return "south"
    if y0 >= DIE[1] - PAD_EDGE[0] - TOLERANCE:
        return "north"
    if x1 <= PAD_EDGE[0] + TOLERANCE:
        return "west"
    if x0 >= DIE[0] - PAD_EDGE[0] - TOLERANCE:
        return "east"
    return "core"


def check_pads(design, sizes):
    pads = pad_of_port(design)
    unnamed = [name for name, port in pads.items() if port is None]
    if unnamed:
        fail(f"{len(unnamed)} pad cells have no port, such as {unnamed[:3]}")
    south = sorted((placed_box(design, sizes, n)[0], pads[n]) for n in pads if side_of(design, sizes, n) == "south")
    order = [port for _, port in south]
    if order != SOUTH_ROW:
        first = next((i for i, (a, b) in enumerate(zip(order, SOUTH_ROW)) if a != b), min(len(order), len(SOUTH_ROW)))
        fail(f"south row has {len(order)} pads, differing from the board's order at place {first}: "
             f"{order[first:first + 3]} for {SOUTH_ROW[first:first + 3]}")
    for start, end in zip(south, south[1:]):
        if end[0] - start[0] > 80.0 + TOLERANCE:
            fail(f"gap between {start[1]} and {end[1]} on the south row")
    located = {port: side_of(design, sizes, n) for n, port in pads.items() if port}
    for side, ports in SIDE_OF_PORT.items():
        for port in ports:
            if located.get(port) != side:
                fail(f"{port} is on the {located.get(port, 'missing')} side, the floorplan has {side}")
    for supply in ("VDD", "VSS"):
        names = [n for n, port in pads.items() if port == supply]
        sides = {side_of(design, sizes, n) for n in names}
        if len(names) != 5 or sides - {"north", "east", "west"}:
            fail(f"{len(names)} {supply} pads on {sorted(sides)}, the floorplan has 5 on north, east and west")
    north = [placed_box(design, sizes, n) for n, port in pads.items() if port in SIDE_OF_PORT["north"]]
    if any(abs((b[0] + b[2]) / 2 - DIE[0] / 2) > 200.0 for b in north):
        fail("core_clk and the resets are not at the north centre")


def check_rows(design, sizes, halo=2.0):
    units = design["units"]
    macros = [placed_box(design, sizes, n) for n, c in design["components"].items()
              if c["master"] == "brx_demod" or c["master"].startswith("RM_IHPSG13")]
    for x, y, count, step in design["rows"]:
        x0, y0 = x / units, y / units
        x1, y1 = x0 + count * step / units, y0 + 3.78
        for box in macros:
            if x0 < box[2] + halo - TOLERANCE and x1 > box[0] - halo + TOLERANCE and \
                    y0 < box[3] + halo - TOLERANCE and y1 > box[1] - halo + TOLERANCE:
                fail(f"row at ({x0}, {y0}) enters a macro's {halo} um halo")
                return


def utilization(design, sizes):
    units = design["units"]
    rows = sum(count * step / units * 3.78 for _, _, count, step in design["rows"])
    cells = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner",
                                                                   "sg13g2_fill_")):
            width, height = sizes.get(master, (0.0, 0.0))
            cells += width * height
    return 100.0 * cells / rows if rows else 0.0


def check_chains(design, netlist):
    driver_of = {}
    loads = defaultdict(list)
    pad_port = pad_of_port(design)
    pad_of = {port: name for name, port in pad_port.items() if port}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads[net].append((inst, pin))
    net_of = {(inst, pin): net for net, terms in design["nets"].items() for inst, pin in terms}
    # Spare flops stand outside the chains.
    flops = {n for n, c in design["components"].items()
             if c["master"].startswith("sg13g2_sdf") and not n.startswith("spare_")}

    def source(net):
        """The net behind any repair buffers that drive this one."""
        for _ in range(100):
            repeaters = [i for i, p in loads.get(net, ()) if p in ("X", "Y") and
                         re.match(r"sg13g2_(buf|inv|dlygate)", design["components"].get(i, {}).get("master", ""))]
            if len(repeaters) != 1:
                return net
            net = net_of.get((repeaters[0], "A"))
        return net

    first_stages = {}
    if netlist:
        for prefix in re.findall(r"^\s*brx_sync\S*\s+\\?(\S+)\s*\(", open(netlist).read(), re.M):
            members = sorted(n for n in flops if n.startswith(prefix + "/"))
            outputs = {net_of.get((n, "Q")) for n in members}
            first = [n for n in members if source(net_of.get((n, "D"))) not in outputs]
            buffered = [n for n in members if net_of.get((n, "D")) not in outputs and source(net_of.get((n, "D"))) in outputs]
            if buffered:
                fail(f"synchronizer {prefix} has a buffer between its stages")
            if len(first) == 1:
                first_stages[first[0]] = prefix
            else:
                fail(f"synchronizer {prefix} has no single first stage among {members}")
    seen = set()
    lengths = []
    for chain in range(8):
        out_pad = pad_of.get(f"scan_out[{chain}]")
        in_pad = pad_of.get(f"scan_in[{chain}]")
        if not out_pad or not in_pad:
            fail(f"chain {chain} has no scan pads")
            continue
        start_net = net_of.get((in_pad, "p2c"))
        path = []
        net = net_of.get((out_pad, "c2p"))
        while net and net != start_net and len(path) < 100000:
            # Repair buffers and inverters on the chain are passed through.
            repeaters = [i for i, p in loads[net] if p in ("X", "Y") and
                         re.match(r"sg13g2_(buf|inv|dlygate)", design["components"].get(i, {}).get("master", ""))]
            if len(repeaters) == 1:
                net = net_of.get((repeaters[0], "A"))
                continue
            drivers = [(i, p) for i, p in loads[net] if (i in flops and p == "Q") or
                       (design["components"].get(i, {}).get("master") == "brx_demod" and p.startswith("scan_out"))]
            if len(drivers) != 1:
                fail(f"chain {chain}: net {net} has {len(drivers)} scan drivers")
                break
            inst, pin = drivers[0]
            path.append((inst, pin))
            net = net_of.get((inst, "SCD")) if inst in flops else net_of.get((inst, pin.replace("scan_out", "scan_in")))
        if net != start_net:
            fail(f"chain {chain} does not reach scan_in[{chain}]")
            continue
        path.reverse()
        crossed = [(inst, pin) for inst, pin in path if inst in PARTITIONS]
        if crossed != CHAIN_PARTITIONS[chain]:
            fail(f"chain {chain} crosses {crossed}, the plan has {CHAIN_PARTITIONS[chain]}")
        top = [inst for inst, pin in path if inst in flops]
        for index, inst in enumerate(top):
            if inst in first_stages:
                following = top[index + 1] if index + 1 < len(top) else None
                if not following or not following.startswith(first_stages[inst] + "/"):
                    fail(f"chain {chain} leaves the synchronizer {first_stages[inst]} after its first stage")
        seen.update(top)
        lengths.append(len(top))
    missing = flops - seen
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")
    if lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 50):
        fail(f"top segments of the chains are unbalanced: {lengths}")
    return lengths


def check_layers(design, limits):
    routing = limits.get("routing", {})
    supply = routing.get("top_supply_layer")
    top = routing.get("top_layer")
    if not supply or not top:
        fail("the limits give no [routing] layers")
        return
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    for layer in design["signal_layers"]:
        if order.index(layer) > order.index(top):
            fail(f"signal wires on {layer}, above {top}")
    for net in design["special_layers"].get(supply, ()):
        if net not in ("VDD", "VSS"):
            fail(f"{net} is drawn on {supply}, which carries only the core supply")
    if not design["special_layers"].get(supply):
        fail(f"no supply straps on {supply}")


def check_fill(design):
    """Row fill is made of plain filler cells, never decap, which breaks rule M1.b as fill."""
    fillers = [c["master"] for name, c in design["components"].items() if name.startswith("FILLER_")]
    if not fillers:
        fail("no filler cells in the rows")
    wrong = sorted({master for master in fillers if not master.startswith("sg13g2_fill_")})
    if wrong:
        fail(f"filler cells of {', '.join(wrong)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--max-utilization", type=float, default=80.0)
    parser.add_argument("--routed", action="store_true", help="also hold the row fill of a routed DEF")
    parser.add_argument("--settings", required=True, help="the chip flow's floorplan settings")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    for line in open(args.pending):
        if line.strip() and not line.startswith("#"):
            PENDING.add(line.split()[0])
    sizes, lef_pins = read_lefs(args.lef)
    if "brx_demod" not in sizes:
        fail("no abstract of brx_demod among the LEFs")
    else:
        set_floorplan(read_settings(args.settings), *sizes["brx_demod"])
    design = read_def(args.def_file)
    limits = tomllib.load(open(args.limits, "rb"))
    if not failures:
        check_die(design)
        partitions = check_partitions(design, sizes)
        check_srams(design, sizes, lef_pins, partitions)
        check_pads(design, sizes)
        check_rows(design, sizes)
        used = utilization(design, sizes)
        if not 0 < used <= args.max_utilization:
            fail(f"placed utilization {used:.1f}%, at most {args.max_utilization}%")
        lengths = check_chains(design, args.netlist)
        check_layers(design, limits)
        print(f"utilization {used:.1f}%, top flops per chain {lengths}")
        if args.routed:
            check_fill(design)
    for message in failures:
        print(f"FAIL {message}")
    print("chip floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
