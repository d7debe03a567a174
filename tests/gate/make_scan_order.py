#!/usr/bin/env python3
"""Write the scan-order probes of a testbench: the output of every flop of every chain, from scan_in on."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"make_scan_order: {message}")


def read_partition(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            found = re.match(r"chain (\d+) length (\d+) ", line)
            if found:
                current = int(found.group(1))
                chains[current] = {"length": int(found.group(2)), "flops": []}
            elif line.startswith("  ") and current is not None:
                chains[current]["flops"].append(("", line.split()[0]))
            elif line.strip():
                fail(f"{path}: unparsed line {line.strip()!r}")
    for number, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {number} lists {len(chain['flops'])} flops for its length {chain['length']}")
    return chains


def read_top(path, partition):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            words = line.split()
            found = re.match(r"chain (\d+) .* top_flops (\d+)$", line.strip())
            if found:
                current = int(found.group(1))
                chains[current] = {"top_flops": int(found.group(2)), "flops": [], "top": 0}
            elif words[:1] == ["flop"] and current is not None:
                chains[current]["flops"].append(("", words[1]))
                chains[current]["top"] += 1
            elif words[:1] == ["partition"] and current is not None:
                bit = re.fullmatch(r"scan_in\[(\d+)\]", words[2])
                if not bit or int(bit.group(1)) not in partition:
                    fail(f"{path}: unparsed partition chain {line.strip()!r}")
                flops = partition[int(bit.group(1))]["flops"]
                chains[current]["flops"] += [(f"{words[1]}.", name) for _, name in flops]
            elif words[:1] == ["port"]:
                continue
            elif line.strip():
                fail(f"{path}: unparsed line {line.strip()!r}")
    for number, chain in chains.items():
        if chain["top"] != chain["top_flops"]:
            fail(f"{path}: chain {number} lists {chain['top']} top flops, not {chain['top_flops']}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-chains", help="the chip's stitch report; without it the partition is the DUT")
    parser.add_argument("--dut", required=True, help="the DUT's instance in the testbench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_partition(args.partition_chains)
    sources = args.partition_chains
    if args.top_chains:
        chains = read_top(args.top_chains, chains)
        sources += f" and {args.top_chains}"
    numbers = sorted(chains)
    if numbers != list(range(len(numbers))):
        fail(f"chains {numbers} are not numbered from 0")
    longest = max(len(chain["flops"]) for chain in chains.values())

    lines = [f"// Written by tests/gate/make_scan_order.py from {sources}.",
             f"localparam int ORDER_CHAINS = {len(numbers)};",
             f"localparam int ORDER_LENGTH = {longest};",
             "wire [ORDER_LENGTH-1:0] order_q [ORDER_CHAINS];"]
    for number in numbers:
        # Every flop is named in its escaped form, which holds for plain names too.
        for position, (instance, name) in enumerate(chains[number]["flops"]):
            plain = name.replace("\\", "")
            lines.append(f"assign order_q[{number}][{position}] = {args.dut}.{instance}\\{plain} .Q;")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"make_scan_order: {len(numbers)} chains, {sum(len(c['flops']) for c in chains.values())} flops")


if __name__ == "__main__":
    main()
