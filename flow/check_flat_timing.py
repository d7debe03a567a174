import argparse
import re
import sys

NUMBER = r"(-?\d+\.\d+)"
SUMMARY = re.compile(r"summary mode=(\S+) corner=(\S+) setup_ns=" + NUMBER + r" setup_tns_ns=" + NUMBER
                     + r" setup_failing=(\d+) hold_ns=" + NUMBER + r" hold_tns_ns=" + NUMBER + r" hold_failing=(\d+)$")
KIND = re.compile(r"-- (all|crossing|between|inside) (setup|hold) worst_ns=(" + NUMBER[1:-1] + r"|none) paths=(\d+)$")
ANNOTATION = re.compile(r"Found (\d+) (unannotated|partially unannotated) drivers\.$")
KINDS = ("all", "crossing", "between", "inside")
WIRED = re.compile(r"unannotated drivers on a net: (\d+)( .*)?$")
PADS = re.compile(r"pad nets without parasitics: (\d+)$")


def read_pending(path):
    keys = set()
    with open(path) as lines:
        for line in lines:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_sections(path, reading):
    """Sections of one reading by (mode, corner), each with its figures, and the faults found while reading."""
    sections, faults = {}, []
    current = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("== ") and not line.startswith("== end "):
                if current:
                    faults.append(f"{where}: section {current['mode']} {current['corner']} has no end line")
                fields = line.split()
                if len(fields) != 4 or fields[1] != reading:
                    faults.append(f"{where}: unreadable section head for the {reading} reading: {line}")
                    current = None
                    continue
                current = {"mode": fields[2], "corner": fields[3], "kinds": {}, "annotation": {}, "ended": False}
                key = (fields[2], fields[3])
                if key in sections:
                    faults.append(f"{where}: second section for {fields[2]} {fields[3]}")
                sections[key] = current
            elif line.startswith("== end "):
                if not current or line.split()[2:] != [current["mode"], current["corner"]]:
                    faults.append(f"{where}: end line outside its section: {line}")
                else:
                    current["ended"] = True
                current = None
            elif line.startswith("summary"):
                match = SUMMARY.match(line)
                if not current or not match:
                    faults.append(f"{where}: unreadable summary line: {line}")
                    continue
                if match.group(1, 2) != (current["mode"], current["corner"]):
                    faults.append(f"{where}: summary of {match.group(1)} {match.group(2)} in another section")
                    continue
                current["setup"], current["setup_tns"] = float(match.group(3)), float(match.group(4))
                current["setup_failing"] = int(match.group(5))
                current["hold"], current["hold_tns"] = float(match.group(6)), float(match.group(7))
                current["hold_failing"] = int(match.group(8))
            elif line.startswith("-- ") and line != "-- parasitics":
                match = KIND.match(line)
                if not current or not match:
                    faults.append(f"{where}: unreadable path heading: {line}")
                    continue
                kind, side, worst = match.group(1), match.group(2), match.group(3)
                current["kinds"][(kind, side)] = None if worst == "none" else float(worst)
            elif line.startswith("Found "):
                match = ANNOTATION.match(line)
                if not current or not match:
                    faults.append(f"{where}: unreadable annotation line: {line}")
                    continue
                current["annotation"][match.group(2)] = int(match.group(1))
            elif line.startswith("unannotated drivers on a net"):
                match = WIRED.match(line)
                if not current or not match:
                    faults.append(f"{where}: unreadable annotation line: {line}")
                    continue
                current["annotation"]["on a net"] = int(match.group(1))
            elif line.startswith("pad nets without parasitics"):
                match = PADS.match(line)
                if not current or not match:
                    faults.append(f"{where}: unreadable annotation line: {line}")
                    continue
                current["annotation"]["pad nets"] = int(match.group(1))
    if current:
        faults.append(f"{path}: section {current['mode']} {current['corner']} has no end line")
    return sections, faults


def section_faults(sections, expected, reading):
    faults = []
    for mode, corner in expected:
        section = sections.get((mode, corner))
        if section is None:
            faults.append(f"no {reading} section for {mode} {corner}")
            continue
        missing = [name for name in ("setup", "hold") if name not in section]
        missing += [f"{kind} {side}" for kind in KINDS for side in ("setup", "hold")
                    if (kind, side) not in section["kinds"]]
        missing += [label for name, label in (("unannotated", "unannotated drivers"),
                                              ("partially unannotated", "partially unannotated drivers"),
                                              ("on a net", "unannotated drivers on a net"),
                                              ("pad nets", "pad nets without parasitics"))
                    if name not in section["annotation"]]
        if not section["ended"]:
            missing.append("end line")
        if missing:
            faults.append(f"{reading} section {mode} {corner} lacks: {', '.join(missing)}")
    for mode, corner in sections:
        if (mode, corner) not in expected:
            faults.append(f"{reading} section {mode} {corner} was not asked for")
    return faults


def judge(key, failed, figure, pending, faults):
    """Every miss fails, listed or not, and a listed key that no longer misses must go."""
    if failed:
        faults.append(f"{key}: {figure}{', listed' if key in pending else ''}")
        return "FAIL"
    if key in pending:
        faults.append(f"{key}: met, so its pending row must go")
        return "FAIL"
    return "met"


def print_table(head, rows):
    widths = [max(len(row[column]) for row in [head] + rows) for column in range(len(head))]
    for row in [head] + rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))


def slack(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="flat reading")
    parser.add_argument("--views", help="reading with the partition's timing views, shown beside the flat one")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--modes", required=True, help="modes that must each have a section at every corner")
    parser.add_argument("--corners", required=True)
    args = parser.parse_args()

    pending = read_pending(args.pending)
    expected = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
    faults = [] if expected else ["no mode or corner to check"]
    readings = {}
    for reading, path in (("flat", args.report), ("views", args.views)):
        if path is None:
            continue
        try:
            sections, read_faults = read_sections(path, reading)
        except OSError as error:
            faults.append(f"{reading} reading: {error}")
            sections, read_faults = {}, []
        faults += read_faults + section_faults(sections, expected, reading)
        readings[reading] = sections

    # FLAT READING
    rows = []
    for mode, corner in expected:
        section = readings.get("flat", {}).get((mode, corner))
        if not section or any(name not in section for name in ("setup", "hold")):
            continue
        verdicts = []
        for side in ("setup", "hold"):
            figure = f"{section[side]:.3f} ns on {section[side + '_failing']} endpoints"
            verdicts.append(judge(f"flat-timing-{mode}-{corner}-{side}", section[side] < 0, figure, pending, faults))
        annotation = section["annotation"]
        bare = annotation.get("on a net", 0) + annotation.get("partially unannotated", 0)
        verdicts.append(judge(f"flat-timing-{mode}-{corner}-parasitics", bare > 0,
                              f"{bare} drivers on a net without full parasitics", pending, faults))
        kinds = section["kinds"]
        rows.append([mode, corner, slack(section["setup"]), f"{section['setup_tns']:.3f}",
                     str(section["setup_failing"]), slack(section["hold"]), f"{section['hold_tns']:.3f}",
                     str(section["hold_failing"])]
                    + [slack(kinds.get((kind, side))) for side in ("setup", "hold")
                       for kind in ("crossing", "between", "inside")]
                    + [str(bare), str(annotation.get("pad nets", 0)), "/".join(verdicts)])
    print_table(["mode", "corner", "setup", "TNS", "fail", "hold", "TNS", "fail", "x setup", "b setup", "in setup",
                 "x hold", "b hold", "in hold", "bare", "pads", "setup/hold/wires"], rows)
    print("slack in ns; x: through a partition's pins; b: those from a register to a register; "
          "in: from and to one partition; bare: drivers on a net without full parasitics; pads: pad nets, "
          "which carry no wire")

    # VIEWS BESIDE FLAT
    if "views" in readings:
        rows = []
        for mode, corner in expected:
            flat = readings.get("flat", {}).get((mode, corner), {})
            views = readings["views"].get((mode, corner), {})
            rows.append([mode, corner] + [slack(reading.get(side)) for side in ("setup", "hold")
                                          for reading in (flat, views)]
                        + [slack(reading.get("kinds", {}).get((kind, side))) for kind, side in
                           (("crossing", "setup"), ("between", "setup"), ("crossing", "hold"), ("between", "hold"))
                           for reading in (flat, views)])
        print()
        print_table(["mode", "corner", "setup flat", "views", "hold flat", "views", "x setup flat", "views",
                     "b setup flat", "views", "x hold flat", "views", "b hold flat", "views"], rows)

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"flat timing: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
