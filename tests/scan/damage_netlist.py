#!/usr/bin/env python3
# Damaged scan netlist

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.S | re.M)
SCAN_INPUT = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\)")


def say(message):
    print(f"damage_netlist: {message}", flush=True)


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and not line.startswith("#"):
                chains.setdefault(int(fields[0]), {})[int(fields[1])] = plain(fields[2])
    return {chain: [positions[p] for p in sorted(positions)] for chain, positions in chains.items()}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist with broken scan chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip-chain", type=int, default=3)
    parser.add_argument("--cross-chains", type=int, nargs=2, default=[5, 6])
    args = parser.parse_args()

    chains = read_chains(args.chains)
    text = open(args.netlist).read()

    # Find each register's scan input in the text
    spans = {}
    nets = {}
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        scan_input = SCAN_INPUT.search(match.group(3))
        if scan_input:
            start = match.start(3) + scan_input.start(1)
            spans[name] = (start, match.start(3) + scan_input.end(1))
            nets[name] = scan_input.group(1)

    def register(chain, position):
        name = chains[chain][position]
        if name not in spans:
            raise SystemExit(f"{name} (chain {chain}, position {position}) has no SI pin in {args.netlist}")
        return name

    rewired = {}

    # Skip one register: the next one takes the same scan input, so the
    # chain is one register shorter and the skipped register feeds nothing
    middle = len(chains[args.skip_chain]) // 2
    skipped = register(args.skip_chain, middle)
    following = register(args.skip_chain, middle + 1)
    rewired[following] = nets[skipped]
    say(f"chain {args.skip_chain}: position {middle + 1} ({following}) now takes the scan input of position {middle}")

    # Cross two chains by swapping the scan inputs of one register in each
    first_chain, second_chain = args.cross_chains
    position = min(len(chains[first_chain]), len(chains[second_chain])) // 3
    first = register(first_chain, position)
    second = register(second_chain, position)
    rewired[first] = nets[second]
    rewired[second] = nets[first]
    say(f"chains {first_chain} and {second_chain}: scan inputs of position {position} swapped")

    # Apply the edits from the end of the text, so earlier offsets hold
    for name in sorted(rewired, key=lambda name: spans[name][0], reverse=True):
        start, end = spans[name]
        text = text[:start] + rewired[name] + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
