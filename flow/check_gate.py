import argparse
import re
import sys

FIGURES = ("setup_slack_ns", "setup_tns_ns", "hold_slack_ns", "hold_tns_ns", "pad_nets")

# Lists of the constraints check, by the words that follow their count. Any other list fails as unparsed.
LISTS = [(r"unconstrained endpoints?", "unconstrained"),
         (r"unclocked register/latch pins?", "unclocked"),
         (r"input ports? missing set_input_delay", "input_delay"),
         (r"combinational loops?(?: in the design)?", "loops")]

UNITS = {"unconstrained": "endpoint", "unclocked": "pin", "input_delay": "port", "loops": "loop",
         "unmatched": "object", "drc": "violation"}

CLAUSE = re.compile(r"(?P<figure>-?\d+(?:\.\d+)?) (?P<unit>ns|[a-z]+?)s?(?: (?P<names>[^ ,]+(?:, [^ ,]+)*))?"
                    r"(?: in (?P<modes>\w+(?:, \w+)*(?: and \w+)?))?")


class Pending:
    """Rows of the pending list under one level and stage, each with the figures that it stands for."""

    def __init__(self, path, prefix):
        self.rows, self.faults = {}, []
        with open(path) as rows:
            for row in rows:
                row = row.strip()
                if not row or row.startswith("#") or not row.startswith(prefix):
                    continue
                key, _, text = row.partition(" ")
                self.rows[key] = self.clauses(key, text.strip())

    def clauses(self, key, text):
        """The figures before the first ': ' of the row, as (figure, unit, names, modes) for each clause."""
        head, colon, _ = text.partition(": ")
        parsed = []
        for clause in head.split("; ") if colon else []:
            match = CLAUSE.fullmatch(clause)
            if not match:
                parsed = []
                break
            names = match["names"].split(", ") if match["names"] else []
            modes = re.split(r", | and ", match["modes"]) if match["modes"] else [None]
            parsed.append((match["figure"], match["unit"], names, modes))
        if not parsed:
            self.faults.append(f"{key}: the row does not open with its figures, such as '1 endpoint out_clk in func: '")
        return parsed


def read_report(path, mode, faults):
    figures = {}
    try:
        with open(path) as report:
            for line in report:
                match = re.fullmatch(r"(\w+) (-?[0-9.]+|[a-z]+)\s*", line)
                if not match:
                    faults.append(f"unparsed line in {path}: {line.strip()}")
                    continue
                figures[match[1]] = match[2]
    except OSError as error:
        faults.append(f"no report of mode {mode}: {error}")
        return None
    if figures.get("mode") != mode:
        faults.append(f"{path} is not a report of mode {mode}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        faults.append(f"no {', '.join(missing)} in {path}")
        return None
    try:
        values = {name: float(figures[name]) for name in FIGURES}
    except ValueError:
        faults.append(f"unparsed figure in {path}")
        return None
    # The timer gives an unbounded slack where no path is timed.
    for side in ("setup", "hold"):
        if abs(values[f"{side}_slack_ns"]) >= 1e6:
            faults.append(f"no {side} path timed in mode {mode}")
    return values


def read_lists(text, path, faults):
    """The lists of the constraints check between its two marks, each by kind with its count and names."""
    match = re.search(r"^CONSTRAINTS CHECK (\w+)\n(.*?)^END OF CONSTRAINTS CHECK$", text, re.M | re.S)
    if not match:
        faults.append(f"no whole constraints check in {path}")
        return {}
    lists, current = {}, None
    for line in match[2].splitlines():
        header = re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+?)\.", line)
        if header:
            kind = next((kind for words, kind in LISTS if re.fullmatch(words, header[2])), None)
            if kind is None:
                faults.append(f"unparsed line in {path}: {line}")
                current = None
                continue
            current = lists[kind] = [int(header[1]), []]
        elif line.startswith("  ") and current is not None and line.strip():
            current[1].append(line.strip())
        elif line.strip() and not re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", line):
            faults.append(f"unparsed line in {path}: {line}")
    for kind, (count, names) in lists.items():
        if len(names) != count:
            faults.append(f"{path}: {count} {UNITS[kind]}s {kind}, but {len(names)} named")
    return lists


def glob(pattern):
    """A name pattern whose only wildcard is '*', since names hold brackets."""
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def quantity(figure, unit):
    return f"{figure} {unit}" if unit == "ns" or figure == "1" else f"{figure} {unit}s"


def describe(figure, unit, names, mode):
    text = quantity(figure, unit)
    if names:
        text += " " + ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
    return text + (f" in {mode}" if mode else "")


def judge(measured, clauses):
    """Faults of one finding's figures by mode against its row's clauses; each must hold exactly what was measured."""
    faults = []
    listed = {}
    for figure, unit, names, modes in clauses:
        for mode in modes:
            listed[mode] = (figure, unit, names)
    for mode, (figure, unit, names) in measured.items():
        if mode not in listed:
            faults.append(f"{describe(figure, unit, names, mode)}, which the row does not list")
            continue
        row_figure, row_unit, patterns = listed[mode]
        if row_figure != figure or row_unit != unit:
            faults.append(f"{describe(figure, unit, [], mode)}, where the row lists {quantity(row_figure, row_unit)}")
        if patterns:
            unlisted = [name for name in names if not any(glob(pattern).fullmatch(name) for pattern in patterns)]
            unused = [pattern for pattern in patterns if not any(glob(pattern).fullmatch(name) for name in names)]
            if unlisted:
                faults.append(f"{len(unlisted)} in {mode} that the row does not name, first {unlisted[0]}")
            if unused:
                faults.append(f"the row's {', '.join(unused)} matches nothing in {mode}")
        elif names:
            faults.append(f"the row names no {unit} in {mode}, where {len(names)} were found")
    for mode in listed:
        if mode not in measured:
            faults.append(f"nothing found in {mode if mode else 'the run'}, so its clause must go")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--modes", required=True, help="modes that must each have a gate log and report")
    parser.add_argument("--mode", nargs=3, action="append", default=[], metavar=("MODE", "LOG", "REPORT"),
                        help="a mode's gate session log and report")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--route-log", help="the detailed router's log, whose last count of violations is judged")
    args = parser.parse_args()

    prefix = f"gate-{args.level}-{args.stage}-"
    pending = Pending(args.pending, prefix)
    faults = list(pending.faults)
    sessions = {mode: (log, report) for mode, log, report in args.mode}
    modes = args.modes.split()
    if not modes:
        faults.append("no mode to check")
    for mode in sessions:
        if mode not in modes:
            faults.append(f"mode {mode} is not one of {args.modes}")

    # FINDINGS BY MODE
    # Each finding holds, for each mode where it shows, its figure, unit and names.
    findings = {}
    slacks = {}
    for mode in modes:
        if mode not in sessions:
            faults.append(f"no gate session of mode {mode}")
            continue
        log_path, report_path = sessions[mode]
        figures = read_report(report_path, mode, faults)
        try:
            with open(log_path) as log:
                text = log.read()
        except OSError as error:
            faults.append(f"no log of mode {mode}: {error}")
            text = None
        if text is not None:
            for kind, (count, names) in read_lists(text, log_path, faults).items():
                findings.setdefault(kind, {})[mode] = (str(count), UNITS[kind], names)
            unmatched = re.findall(r"\[WARNING STA-\d+\] (?:port|pin|net|instance|clock|cell)s? '[^']*' not found",
                                   text)
            if unmatched:
                findings.setdefault("unmatched", {})[mode] = (str(len(unmatched)), "object", [])
        if figures is None:
            continue
        slacks[mode] = figures
        for side in ("setup", "hold"):
            if figures[f"{side}_slack_ns"] < 0:
                findings.setdefault(side, {})[mode] = (f"{figures[f'{side}_slack_ns']:.3f}", "ns", [])
    if args.route_log:
        try:
            with open(args.route_log) as log:
                counts = re.findall(r"Number of violations = (\d+)", log.read())
        except OSError as error:
            counts = []
            faults.append(f"no router log: {error}")
        if not counts:
            faults.append(f"no count of router violations in {args.route_log}")
        elif int(counts[-1]):
            findings["drc"] = {None: (counts[-1], "violation", [])}

    # VERDICT
    # A finding passes only under a row that lists its figures in every mode, and a row whose finding is gone or
    # whose figures differ fails, so that it is brought up to date or removed.
    failed = bool(faults)
    for fault in faults:
        print(f"FAIL {fault}")
    for name in sorted(set(findings) | {key[len(prefix):] for key in pending.rows}):
        key = prefix + name
        measured = findings.get(name, {})
        text = "; ".join(describe(*figures, mode) for mode, figures in measured.items())
        if key not in pending.rows:
            failed = True
            print(f"FAIL {key}: {text}")
            continue
        problems = judge(measured, pending.rows[key]) if pending.rows[key] else []
        if problems or not pending.rows[key]:
            failed = True
            for problem in problems:
                print(f"FAIL {key}: {problem}")
        else:
            print(f"pending {key}: {text}")
    for mode in modes:
        if mode in slacks:
            figures = slacks[mode]
            print(f"{args.level} {args.stage} {mode} setup slack {figures['setup_slack_ns']:.3f} ns "
                  f"(TNS {figures['setup_tns_ns']:.3f}), hold slack {figures['hold_slack_ns']:.3f} ns "
                  f"(TNS {figures['hold_tns_ns']:.3f})")
    print(f"{args.level} {args.stage} {'FAIL' if failed else 'pass'}, {sum(len(by_mode) for by_mode in findings.values())} "
          f"findings in {len(modes)} modes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
