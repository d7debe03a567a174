#!/usr/bin/env python3
"""Write a scratch copy of a netlist or RTL file with one deliberate fault."""

import argparse
import re
import sys


def find_instances(text, name):
    # A netlist names an instance either plainly or escaped, with a space before the connections. A star in the
    # name stands for any run of characters, such as the suffix that synthesis gives a flop.
    body = re.escape(name).replace(r"\*", r"\S*?")
    pattern = re.compile(r"^\s*\S+\s+(?:\\" + body + r" |" + body + r")\s*\(", re.M)
    spans = [(match.start(), text.index(");", match.start()) + 2) for match in pattern.finditer(text)]
    if not spans:
        sys.exit(f"make_fault: no instance named {name}")
    return spans


def find_instance(text, name):
    spans = find_instances(text, name)
    if len(spans) != 1:
        sys.exit(f"make_fault: {len(spans)} instances named {name}")
    return spans[0]


def find_pin(statement, pin):
    match = re.search(r"\." + re.escape(pin) + r"\s*\(", statement)
    if not match:
        sys.exit(f"make_fault: no pin {pin} on the instance")
    depth = 1
    position = match.end()
    while depth:
        if statement[position] == "(":
            depth += 1
        elif statement[position] == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def tie(text, name, pin, value, every):
    spans = find_instances(text, name) if every else [find_instance(text, name)]
    # Later instances first, so that the earlier spans stay where they are.
    for start, end in reversed(spans):
        statement = text[start:end]
        left, right = find_pin(statement, pin)
        text = text[:start] + statement[:left] + f"1'b{value}" + statement[right:] + text[end:]
    print(f"make_fault: {pin} of {len(spans)} instances named {name} now 1'b{value}")
    return text


def short(text, name, pin, other):
    start, end = find_instance(text, name)
    statement = text[start:end]
    left, right = find_pin(statement, other)
    net = statement[left:right].strip()
    left, right = find_pin(statement, pin)
    print(f"make_fault: {name} pin {pin} was {statement[left:right].strip()}, now {net} of pin {other}")
    return text[:start] + statement[:left] + net + statement[right:] + text[end:]


def stick(text, name, pin, bit, value):
    # The bus is connected as a concatenation, most significant element first. The chosen element is moved to a
    # new net, and the old net is driven with the constant instead.
    start, end = find_instance(text, name)
    statement = text[start:end]
    left, right = find_pin(statement, pin)
    connection = statement[left:right].strip()
    if not (connection.startswith("{") and connection.endswith("}")):
        sys.exit(f"make_fault: {pin} of {name} is not a concatenation")
    elements = [element.strip() for element in connection[1:-1].split(",")]
    if bit >= len(elements):
        sys.exit(f"make_fault: {pin} of {name} has {len(elements)} bits")
    index = len(elements) - 1 - bit
    victim = elements[index]
    elements[index] = "fault_open"
    print(f"make_fault: {name} {pin}[{bit}] on {victim} stuck at {value}")
    statement = statement[:left] + "{" + ", ".join(elements) + "}" + statement[right:]
    fault = f" wire fault_open;\n assign {victim} = 1'b{value};\n"
    text = text[:start] + statement + text[end:]
    closing = text.rindex("endmodule")
    return text[:closing] + fault + text[closing:]


def replace(text, old, new):
    old = old.encode().decode("unicode_escape")
    new = new.encode().decode("unicode_escape")
    count = text.count(old)
    if count != 1:
        sys.exit(f"make_fault: {count} places match {old!r}")
    print(f"make_fault: replaced {old!r} with {new!r}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"),
                        help="connect one pin of an instance to a constant")
    parser.add_argument("--every", action="store_true", help="let --tie take every instance that matches")
    parser.add_argument("--short", nargs=3, metavar=("INSTANCE", "PIN", "OTHER"),
                        help="connect one pin of an instance to the net of another of its pins")
    parser.add_argument("--stuck", nargs=4, metavar=("INSTANCE", "PIN", "BIT", "VALUE"),
                        help="hold one bit of an output bus at a constant")
    parser.add_argument("--replace", nargs=2, metavar=("OLD", "NEW"),
                        help="replace text that occurs exactly once, with backslash escapes")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.tie:
        instance, pin, value = args.tie
        text = tie(text, instance, pin, int(value), args.every)
    elif args.short:
        text = short(text, *args.short)
    elif args.stuck:
        instance, pin, bit, value = args.stuck
        text = stick(text, instance, pin, int(bit), int(value))
    elif args.replace:
        text = replace(text, *args.replace)
    else:
        sys.exit("make_fault: no fault given")
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
