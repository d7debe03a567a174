#!/usr/bin/env python3
"""Write the capture testbench's probes: every chain flop from scan_in on, and the flops that no chain holds."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import count_unchained  # noqa: E402
import make_scan_order  # noqa: E402


def fail(message):
    sys.exit(f"make_capture_probes: {message}")


def unchained(netlist, partition_chains, top_chains):
    try:
        module, instances, _ = count_unchained.read_netlist(netlist)
        chained = set(count_unchained.chained_flops(partition_chains, top_chains))
    except count_unchained.ListError as error:
        fail(str(error))
    flops = [name for master, name in instances
             if count_unchained.FLOP.fullmatch(master) or count_unchained.LATCH.fullmatch(master)]
    return module, instances, sorted(name for name in flops if name not in chained)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the chip's netlist")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--holds", required=True, help="flops with the values that the event patterns hold")
    parser.add_argument("--dut", required=True, help="the chip's instance in the testbench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    partition, _, partition_flops = unchained(args.partition_netlist, args.partition_chains, None)
    _, instances, top_flops = unchained(args.netlist, args.partition_chains, args.top_chains)
    partitions = sorted(name for master, name in instances if master == partition)
    if not partitions:
        fail(f"{args.netlist} holds no instance of {partition}")

    # A partition's flop is named with its instance in front.
    probes = [(args.dut, name) for name in top_flops]
    probes += [(f"{args.dut}.{instance}", name) for instance in partitions for name in partition_flops]
    if not probes:
        fail("no flop is off the chains")

    chains = make_scan_order.read_top(args.top_chains, make_scan_order.read_partition(args.partition_chains))
    numbers = sorted(chains)
    if numbers != list(range(len(numbers))):
        fail(f"chains {numbers} are not numbered from 0")
    longest = max(len(chain["flops"]) for chain in chains.values())

    # HELD FLOPS
    places = {name: (number, position) for number in numbers
              for position, (instance, name) in enumerate(chains[number]["flops"]) if not instance}
    holds = []
    try:
        rows = pathlib.Path(args.holds).read_text().splitlines()
    except OSError as error:
        fail(f"{args.holds}: {error.strerror}")
    for number, line in enumerate(rows, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("0", "1") or not fields[2].isdigit():
            fail(f"{args.holds}:{number}: unparsed line {line.strip()!r}")
        if fields[0] not in places:
            fail(f"{args.holds}:{number}: {fields[0]} is no top flop of {args.top_chains}")
        holds.append((*places[fields[0]], fields[1], int(fields[2])))
    if not holds:
        fail(f"{args.holds} holds no flop")

    # The chain flops are read by a task at the load and capture edges only. Wires on all of them would follow
    # every shift.
    lines = [f"// Written by tests/gate/make_capture_probes.py from {args.netlist}, {args.partition_netlist},",
             f"// {args.partition_chains} and {args.top_chains}.",
             f"localparam int ORDER_CHAINS = {len(numbers)};",
             f"localparam int ORDER_LENGTH = {longest};",
             "logic [ORDER_LENGTH-1:0] order_q [ORDER_CHAINS];",
             "task automatic sample_chains();"]
    for number in numbers:
        for position, (instance, name) in enumerate(chains[number]["flops"]):
            plain = name.replace("\\", "")
            lines.append(f"  order_q[{number}][{position}] = {args.dut}.{instance}\\{plain} .Q;")
    lines += ["endtask",
              f"localparam int HOLDS = {len(holds)};",
              "int hold_chain [HOLDS] = '{" + ", ".join(str(chain) for chain, _, _, _ in holds) + "};",
              "int hold_position [HOLDS] = '{" + ", ".join(str(position) for _, position, _, _ in holds) + "};",
              "bit hold_value [HOLDS] = '{" + ", ".join(value for _, _, value, _ in holds) + "};",
              "int hold_edges [HOLDS] = '{" + ", ".join(str(edges) for _, _, _, edges in holds) + "};",
              f"localparam int UNCHAINED = {len(probes)};",
              "wire [UNCHAINED-1:0] unchained_q;",
              "string unchained_name [UNCHAINED];",
              "initial begin"]
    for index, (scope, name) in enumerate(probes):
        label = f"{scope.split('.', 1)[1]}.{name}" if "." in scope else name
        lines.append(f'  unchained_name[{index}] = "{label.replace(chr(92), chr(92) * 2)}";')
    lines.append("end")
    for index, (scope, name) in enumerate(probes):
        plain = name.replace("\\", "")
        lines.append(f"assign unchained_q[{index}] = {scope}.\\{plain} .Q;")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"make_capture_probes: {sum(len(chains[number]['flops']) for number in numbers)} chain flops, "
          f"{len(top_flops)} top flops and {len(partition_flops)} in each of {len(partitions)} partitions off the "
          f"chains, {len(holds)} held in the event patterns")


if __name__ == "__main__":
    main()
