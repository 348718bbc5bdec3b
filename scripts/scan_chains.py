#!/usr/bin/env python3
"""Read the scan chain report of the layout and write the chain lengths for
tb/scan_tb.sv, one hex line per chain in index order."""

import argparse
import sys

CHAINS = 32


def fail(message):
    sys.exit(f"scan_chains: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("lengths")
    args = parser.parse_args()

    chains = {}
    owner = {}
    current = None
    with open(args.report) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 6:
                    fail(f"line {number}: expected 'chain INDEX CLOCK FLOPS SCAN_IN SCAN_OUT'")
                index, clock, count = int(fields[1]), fields[2], int(fields[3])
                if index in chains:
                    fail(f"line {number}: chain {index} is listed twice")
                if fields[4] != f"scan_in[{index}]" or fields[5] != f"scan_out[{index}]":
                    fail(f"line {number}: chain {index} runs from {fields[4]} to {fields[5]}")
                current = {"clock": clock, "count": count, "flops": []}
                chains[index] = current
            elif line.startswith(" ") and current is not None:
                flop = line.strip()
                if flop in owner:
                    fail(f"line {number}: {flop} is in chains {owner[flop]} and {index}")
                owner[flop] = index
                current["flops"].append(flop)
            else:
                fail(f"line {number}: not understood: {line.rstrip()}")

    if sorted(chains) != list(range(CHAINS)):
        missing = sorted(set(range(CHAINS)) - set(chains))
        fail(f"{len(chains)} chains in {args.report}, missing {missing}")
    for index, chain in sorted(chains.items()):
        if chain["count"] != len(chain["flops"]):
            fail(f"chain {index} claims {chain['count']} flops and lists {len(chain['flops'])}")
        if chain["count"] == 0:
            fail(f"chain {index} is empty")

    with open(args.lengths, "w") as handle:
        for index in range(CHAINS):
            handle.write(f"{chains[index]['count']:x}\n")

    lengths = [chain["count"] for chain in chains.values()]
    clocks = {}
    for chain in chains.values():
        clocks[chain["clock"]] = clocks.get(chain["clock"], 0) + 1
    by_clock = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items()))
    print(f"scan_chains: {CHAINS} chains ({by_clock}), {sum(lengths)} flops, "
          f"{min(lengths)} to {max(lengths)} per chain")


if __name__ == "__main__":
    main()
