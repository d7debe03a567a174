import argparse
import fnmatch
import re
import sys


def box_widths(path):
    widths = {}
    box = None
    with open(path) as boxes:
        for line in boxes:
            module = re.match(r"\s*module\s+(\w+)", line)
            if module:
                box = module[1]
            port = re.match(r"\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if box and port:
                width = abs(int(port[1]) - int(port[2])) + 1 if port[1] else 1
                widths[f"{box}/{port[3]}"] = width
    return widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="output of the top to take off")
    parser.add_argument("--pin", action="append", default=[], help="BOX/PIN, an input of a black box to tie low")
    parser.add_argument("--boxes", help="the reference's list of black boxes, for the widths of --pin")
    parser.add_argument("--drop-cell", action="append", default=[], help="pattern of a cell with no logic")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # TOP MODULE
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"module {args.top} has no end in {args.netlist}")
    names = [name.strip() for name in header[1].split(",")]
    body = text[header.end():end]
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\n", re.S | re.M)

    # PORTS
    # Each dropped output stays as a wire. Cells on it, its pad and bond pad, go with it, as they do from the
    # reference.
    for port in args.port:
        if port not in names:
            sys.exit(f"no port {port} on {args.top}")
        names.remove(port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"no single output declaration of {port} in {args.top}")
    if args.port:
        dropped = "|".join(re.escape(port) for port in args.port)
        on_dropped = re.compile(rf"\s*\.\w+\(\s*(?:{dropped})(?:\[\d+\])?\s*\)\s*")
        body = instance.sub(lambda cell: "" if any(on_dropped.fullmatch(pin) for pin in cell[2].split(","))
                            else cell[0], body)

    # CELLS WITHOUT LOGIC
    # Bond pads, pad fillers and corners have no function. A cell of these names with more than one connection
    # is refused, since it could carry logic.
    if args.drop_cell:
        physical = re.compile("|".join(fnmatch.translate(pattern) for pattern in args.drop_cell))
        removed = 0

        def drop(cell):
            nonlocal removed
            if not physical.match(cell[1]):
                return cell[0]
            connections = re.findall(r"\.\w+\s*\(\s*[^\s)]", cell[2])
            if len(connections) > 1:
                sys.exit(f"{cell[1]} has {len(connections)} connections: {cell[0].strip()[:200]}")
            removed += 1
            return ""

        body = instance.sub(drop, body)
        print(f"cells without logic: {removed} removed")

    # BOX PINS
    # A scan input of a black box carries only test data, which the stitching takes from another flop than the
    # RTL does. It is tied low on both sides, so that the pin drops out of the comparison.
    widths = box_widths(args.boxes) if args.pin else {}
    for pin in args.pin:
        if pin not in widths:
            sys.exit(f"no input {pin} among the black boxes of {args.boxes}")
        box, name = pin.split("/")
        tie = f"{widths[pin]}'b0"
        tied = 0

        def cut(cell):
            nonlocal tied
            if cell[1] != box:
                return cell[0]
            connection = re.compile(rf"\.{re.escape(name)}\s*\((?:[^()]|\([^()]*\))*\)")
            text, count = connection.subn(f".{name}({tie})", cell[0])
            if count != 1:
                sys.exit(f"an instance of {box} has no single connection of {name}")
            tied += 1
            return text

        body = instance.sub(cut, body)
        if not tied:
            sys.exit(f"no instance of {box} in {args.top}")
        print(f"{pin}: tied low on {tied} instances")

    ports = ",\n    ".join(names)
    text = f"{text[:header.start()]}module {args.top} (\n    {ports});{body}{text[end:]}"
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
