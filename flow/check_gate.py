import argparse
import fnmatch
import re
import sys


def pending_keys(path):
    keys = []
    with open(path) as rows:
        for row in rows:
            row = row.strip()
            if row and not row.startswith("#"):
                keys.append(row.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--route-log", help="the detailed router's log, whose last count of violations is judged")
    args = parser.parse_args()

    with open(args.log) as log:
        text = log.read()
    figures = {}
    with open(args.report) as report:
        for line in report:
            match = re.fullmatch(r"(\w+) (-?[0-9.]+)\s*", line)
            if not match:
                sys.exit(f"unparsed line in {args.report}: {line.strip()}")
            figures[match[1]] = float(match[2])
    if "setup_slack_ns" not in figures:
        sys.exit(f"no setup slack in {args.report}")

    # FINDINGS
    findings = []
    unmatched = re.findall(r"\[WARNING STA-\d+\] (?:port|pin|net|instance|clock|cell)s? '[^']*' not found", text)
    if unmatched:
        findings.append(("unmatched", f"{len(unmatched)} constraint objects match nothing, first: {unmatched[0]}"))
    for pattern, name in [(r"There (?:are|is) (\d+) unconstrained endpoints?", "unconstrained"),
                          (r"There (?:are|is) (\d+) unclocked register", "unclocked"),
                          (r"There (?:are|is) (\d+) input ports? missing", "input_delay"),
                          (r"There (?:are|is) (\d+) combinational loops?", "loops")]:
        match = re.search(pattern, text)
        if match:
            findings.append((name, match[0]))
    if args.route_log:
        with open(args.route_log) as log:
            counts = re.findall(r"Number of violations = (\d+)", log.read())
        if not counts:
            sys.exit(f"no count of router violations in {args.route_log}")
        if int(counts[-1]):
            findings.append(("drc", f"{counts[-1]} router violations after detailed routing"))
    if figures["setup_slack_ns"] < 0:
        findings.append(("setup", f"worst setup slack {figures['setup_slack_ns']:.3f} ns, TNS {figures.get('setup_tns_ns', 0):.3f} ns"))

    # VERDICT
    # A listed row whose finding is gone fails too, so that it is removed.
    keys = pending_keys(args.pending)
    failed = False
    found = set()
    for name, text in findings:
        key = f"gate-{args.level}-{args.stage}-{name}"
        found.add(key)
        state = "pending" if listed(key, keys) else "FAIL"
        failed |= state == "FAIL"
        print(f"{state} {key}: {text}")
    for key in keys:
        if key.startswith(f"gate-{args.level}-{args.stage}-") and key not in found:
            failed = True
            print(f"FAIL {key}: nothing found, so its pending row must go")
    print(f"{args.level} {args.stage} setup slack {figures['setup_slack_ns']:.3f} ns, {len(findings)} findings")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
