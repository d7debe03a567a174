#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import make_scan_order  # noqa: E402

# CELL CLASSES
# Flops are every kit master with "df" in its name (dfrbp, sdfrbpq, sdfbbp and so on) and latches the dlh and dll
# masters. The kit's dlygate cells are delay buffers, and its clock gates hold a latch that scan never shifts
# through, so neither is counted.
FLOP = re.compile(r"sg13g2_\w*df\w*")
LATCH = re.compile(r"sg13g2_dl[hl]\w*")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*")

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
SHOWN = 20


class ListError(Exception):
    pass


def canonical(name):
    """The stitch report's spelling: no leading backslash, brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_netlist(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ListError(f"{path}: {error.strerror}")
    statements = []
    words = []
    for token in TOKEN.findall(text):
        if token.startswith(("//", "/*")):
            continue
        if token == ";":
            statements.append(words)
            words = []
        elif token == "endmodule" and not words:
            statements.append([token])
        else:
            words.append(token)
    if words:
        raise ListError(f"{path}: text after the last statement: {' '.join(words[:6])}")

    modules = []
    instances = []
    connections = {}
    names = set()
    for words in statements:
        head = words[0]
        if head == "module":
            modules.append(words[1])
        elif head == "endmodule" or head in DECLARATIONS:
            continue
        elif (re.fullmatch(r"[A-Za-z_]\w*", head) and len(words) >= 4 and words[2] == "(" and words[-1] == ")"
              and balanced(words[2:])):
            name = canonical(words[1])
            if name in names:
                raise ListError(f"{path}: instance {name} appears twice")
            names.add(name)
            instances.append((head, name))
            connections[name] = pin_nets(words[3:-1])
        else:
            raise ListError(f"{path}: unparsed statement: {' '.join(words[:6])}")
    if len(modules) != 1:
        raise ListError(f"{path}: holds {len(modules)} modules, not one")
    return modules[0], instances, connections


def pin_nets(words):
    """Pin to net text of named connections such as .D(net), .Q(\\a[0] )."""
    nets = {}
    position = 0
    while position < len(words):
        if words[position] == "." and position + 2 < len(words) and words[position + 2] == "(":
            depth = 0
            end = position + 2
            while end < len(words):
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                if depth == 0:
                    break
                end += 1
            nets[words[position + 1]] = " ".join(words[position + 3:end])
            position = end + 1
        else:
            position += 1
    return nets


def balanced(words):
    """True when the first parenthesis closes on the last word, as for a single instance."""
    depth = 0
    for position, word in enumerate(words):
        depth += {"(": 1, ")": -1}.get(word, 0)
        if depth == 0:
            return position == len(words) - 1
    return False


def compile_pattern(pattern):
    """An fnmatch pattern in which a backslash keeps the character after it, as in the names' escaped brackets."""
    parts = []
    position = 0
    while position < len(pattern):
        char = pattern[position]
        if char == "\\":
            if position + 1 == len(pattern):
                raise ValueError("ends on a backslash")
            parts.append(re.escape(pattern[position:position + 2]))
            position += 2
        elif char == "*":
            parts.append(".*")
            position += 1
        elif char == "?":
            parts.append(".")
            position += 1
        elif char == "[":
            end = pattern.find("]", position + 2)
            if end < 0:
                raise ValueError("has an unclosed [")
            body = pattern[position + 1:end]
            negate = body.startswith("!")
            body = re.sub(r"([\\\[\]^])", r"\\\1", body[1:] if negate else body)
            parts.append(f"[{'^' if negate else ''}{body}]")
            position = end + 1
        else:
            parts.append(re.escape(char))
            position += 1
    return re.compile("".join(parts), re.S)


def read_list(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise ListError(f"{path}: {error.strerror}")
    rows = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2 or not fields[1].strip():
            raise ListError(f"{path}:{number}: row {fields[0]} gives no reason")
        try:
            regex = compile_pattern(fields[0])
        except ValueError as error:
            raise ListError(f"{path}:{number}: pattern {fields[0]} {error}")
        if any(row["pattern"] == fields[0] for row in rows):
            raise ListError(f"{path}:{number}: pattern {fields[0]} is listed twice")
        spares = fields[0].startswith("spare_") and any(char in fields[0] for char in "*?[")
        rows.append({"pattern": fields[0], "regex": regex, "count": 0, "spares": spares})
    return rows


def chained_flops(partition_chains, top_chains):
    chains = make_scan_order.read_partition(partition_chains)
    if top_chains:
        chains = make_scan_order.read_top(top_chains, chains)
    # At the chip only the top's own flops count. The partition's are counted in its own check.
    return [name for chain in chains.values() for instance, name in chain["flops"] if not instance]


def show(label, names):
    for name in names[:SHOWN]:
        print(f"  {label} {name}")
    if len(names) > SHOWN:
        print(f"  ... and {len(names) - SHOWN} more")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-chains", help="the chip's stitch report; without it the partition is checked")
    parser.add_argument("--unchained", required=True, help="the level's list of flops allowed off the chains")
    args = parser.parse_args(argv)

    try:
        rows = read_list(args.unchained)
        module, instances, connections = read_netlist(args.netlist)
        chained = chained_flops(args.partition_chains, args.top_chains)
    except (ListError, OSError) as error:
        print(f"unchained: {error}")
        return 1

    # SEQUENTIAL CELLS
    masters = collections.Counter(master for master, _ in instances)
    counted = sorted(master for master in masters if FLOP.fullmatch(master) or LATCH.fullmatch(master))
    gates = sorted(master for master in masters if CLOCK_GATE.fullmatch(master))
    flops = {name: master for master, name in instances if master in counted}
    print(f"unchained: {module} in {args.netlist}, counted " +
          (", ".join(f"{master} x {masters[master]}" for master in counted) or "no sequential master"))
    if gates:
        print("unchained: clock gates not counted, " + ", ".join(f"{master} x {masters[master]}" for master in gates))

    # CHAINED FLOPS
    errors = 0
    repeated = sorted(name for name, count in collections.Counter(chained).items() if count > 1)
    unknown = sorted(set(chained) - set(flops))
    if repeated:
        print(f"unchained: flops that stand twice in the stitch reports: {len(repeated)}")
        show("twice", repeated)
        errors += 1
    if unknown:
        print(f"unchained: flops of the stitch reports that are no sequential cell of the netlist: {len(unknown)}")
        show("unknown", unknown)
        errors += 1
    on_chain = set(chained)
    listed_on_chain = [f"{name} ({row['pattern']})" for name in flops if name in on_chain
                       for row in rows if row["regex"].fullmatch(name)]
    if listed_on_chain:
        print(f"unchained: chained flops that match a row of {args.unchained}: {len(listed_on_chain)}")
        show("chained", listed_on_chain)
        errors += 1

    # UNCHAINED FLOPS
    # Each flop is counted under the first row that it matches, so named flops go above a broader row. A row of
    # spares with a wildcard covers only idle spares, whose data input is on a tie cell's net, so that a spare that
    # an ECO has wired in must be named on a row of its own.
    ties = {net for master, name in instances if master.startswith("sg13g2_tie") for net in connections[name].values()}
    unlisted = []
    taken = []
    unchained = [name for name in flops if name not in on_chain]
    for name in unchained:
        row = next((row for row in rows if row["regex"].fullmatch(name)), None)
        if row is None:
            unlisted.append(f"{name} ({flops[name]})")
        elif row["spares"] and connections[name].get("D") not in ties:
            taken.append(f"{name} (D on {connections[name].get('D') or 'no net'}, row {row['pattern']})")
        else:
            row["count"] += 1
    print(f"unchained: {len(flops) - len(unchained)} of {len(flops)} flops on the chains")
    for row in rows:
        print(f"unchained: row {row['pattern']}: {row['count']}")
    stale = [row["pattern"] for row in rows if row["count"] == 0]
    if stale:
        print(f"unchained: rows of {args.unchained} that match no unchained flop: {len(stale)}")
        show("stale", stale)
        errors += 1
    if unlisted:
        print(f"unchained: unchained flops that match no row of {args.unchained}: {len(unlisted)}")
        show("unlisted", unlisted)
        errors += 1
    if taken:
        print(f"unchained: wired spares under a row of idle spares in {args.unchained}: {len(taken)}")
        show("wired", taken)
        errors += 1
    print(f"unchained flops: {len(unchained)} ({len(unchained) - len(unlisted) - len(taken)} listed)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
