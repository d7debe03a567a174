#!/usr/bin/env python3
"""Compare the unloaded capture bits of two chip netlists bit by bit, and name each flop that differs."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import make_scan_order  # noqa: E402

SHOWN = 20


class CaptureError(Exception):
    pass


def read_capture(path):
    """Start states by flop name, and unloaded bits by (pattern, chain), each as a list from scan_in on."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise CaptureError(f"{path}: {error.strerror}")
    starts = {}
    unloads = {}
    for number, line in enumerate(lines, 1):
        start = re.fullmatch(r"start (\S+) ([01xz])", line)
        unload = re.fullmatch(r"unload (\d+) (\d+) (\d+) ([01xz]+)", line)
        if start:
            if start.group(1) in starts:
                raise CaptureError(f"{path}:{number}: start of {start.group(1)} given twice")
            starts[start.group(1)] = start.group(2)
        elif unload:
            pattern, chain, length = (int(unload.group(index)) for index in (1, 2, 3))
            bits = unload.group(4)
            if length > len(bits):
                raise CaptureError(f"{path}:{number}: {len(bits)} bits for a chain of {length}")
            # The testbench prints each chain's vector with its last position first.
            unloads[(pattern, chain)] = list(reversed(bits))[:length]
        else:
            raise CaptureError(f"{path}:{number}: unparsed line {line[:60]!r}")
    if not unloads:
        raise CaptureError(f"{path}: no unloaded pattern")
    return starts, unloads


def read_chains(partition_chains, top_chains):
    chains = make_scan_order.read_top(top_chains, make_scan_order.read_partition(partition_chains))
    return {number: [f"{instance}{name}" for instance, name in chain["flops"]] for number, chain in chains.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="capture.txt of the reference netlist")
    parser.add_argument("--netlist", required=True, help="capture.txt of the netlist under test")
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--reference-chains", required=True, help="the reference's stitch report")
    parser.add_argument("--top-chains", required=True, help="the stitch report of the netlist under test")
    parser.add_argument("--label", default="capture")
    args = parser.parse_args()

    try:
        reference_starts, reference = read_capture(args.reference)
        starts, unloads = read_capture(args.netlist)
    except CaptureError as error:
        print(f"{args.label}: FAIL, {error}")
        return 1
    try:
        chains = read_chains(args.partition_chains, args.top_chains)
        if read_chains(args.partition_chains, args.reference_chains) != chains:
            print(f"{args.label}: FAIL, the two stitch reports give different chains")
            return 1
    except SystemExit as error:
        print(f"{args.label}: FAIL, {error}")
        return 1

    errors = 0

    # START STATES
    shared = sorted(set(reference_starts) & set(starts))
    unlike = [name for name in shared if reference_starts[name] != starts[name]]
    unknown = [name for name in shared if reference_starts[name] not in "01" or starts[name] not in "01"]
    print(f"{args.label}: {len(shared)} flops off the chains in both netlists, {len(unlike)} start unlike, "
          f"{len(unknown)} unknown; {len(reference_starts) - len(shared)} in the reference alone, "
          f"{len(starts) - len(shared)} in the netlist alone")
    if not shared or unlike or unknown:
        for name in (unlike + unknown)[:SHOWN]:
            print(f"  start {name}: reference {reference_starts[name]}, netlist {starts[name]}")
        errors += 1

    # UNLOADED BITS
    if sorted(reference) != sorted(unloads):
        print(f"{args.label}: FAIL, the runs unloaded different patterns or chains")
        return 1
    patterns = sorted({pattern for pattern, _ in unloads})
    if patterns != list(range(len(patterns))) or sorted({chain for _, chain in unloads}) != sorted(chains):
        print(f"{args.label}: FAIL, patterns {patterns[:3]}... or chains do not match the stitch reports")
        return 1
    compared = 0
    unknown_bits = 0
    differ = []
    for (pattern, chain), bits in sorted(unloads.items()):
        other = reference[(pattern, chain)]
        if len(bits) != len(chains[chain]) or len(other) != len(chains[chain]):
            print(f"{args.label}: FAIL, chain {chain} unloads {len(bits)} and {len(other)} bits for "
                  f"{len(chains[chain])} flops")
            return 1
        for position, (bit, expected) in enumerate(zip(bits, other)):
            compared += 1
            if bit not in "01" or expected not in "01":
                unknown_bits += 1
            elif bit != expected:
                differ.append((pattern, chain, position, chains[chain][position], expected, bit))
    print(f"{args.label}: {len(patterns)} patterns, {compared} bits compared, {len(differ)} differ, "
          f"{unknown_bits} unknown")
    if unknown_bits:
        errors += 1
    if differ:
        for pattern, chain, position, flop, expected, bit in differ[:SHOWN]:
            print(f"  pattern {pattern} chain {chain} position {position} {flop}: reference {expected}, netlist {bit}")
        if len(differ) > SHOWN:
            print(f"  ... and {len(differ) - SHOWN} more")
        by_flop = collections.Counter((chain, position, flop) for _, chain, position, flop, _, _ in differ)
        for (chain, position, flop), count in sorted(by_flop.items()):
            print(f"  differs in {count} of {len(patterns)} patterns: chain {chain} position {position} {flop}")
        errors += 1
    print(f"{args.label}: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
