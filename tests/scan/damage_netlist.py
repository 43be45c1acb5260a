#!/usr/bin/env python3
# Damaged scan netlist

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.S | re.M)
SCAN_INPUT = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\)")
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^(){}\s]+)\)")
OUTPUT_PINS = ("Y", "QN")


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
    parser.add_argument("--gate-chain", type=int, default=16)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    text = open(args.netlist).read()

    # Find each register's scan input in the text, and each net's driver
    spans = {}
    nets = {}
    drivers = {}
    pins = {}
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        scan_input = SCAN_INPUT.search(match.group(3))
        if scan_input:
            start = match.start(3) + scan_input.start(1)
            spans[name] = (start, match.start(3) + scan_input.end(1))
            nets[name] = scan_input.group(1)
        pins[name] = {}
        for connection in CONNECTION.finditer(match.group(3)):
            pin, net = connection.group(1), connection.group(2)
            pins[name][pin] = (net, match.start(3) + connection.start(2), match.start(3) + connection.end(2))
            if pin in OUTPUT_PINS:
                drivers[net.strip()] = (match.group(1), name)

    # Follow buffers back from a net, and tell whether a register drives it
    def from_register(net):
        while net.strip() in drivers:
            master, name = drivers[net.strip()]
            if master.startswith("SDF"):
                return True
            if not master.startswith("BUF"):
                return False
            net = pins[name]["A"][0]
        return False

    def register(chain, position):
        name = chains[chain][position]
        if name not in spans:
            raise SystemExit(f"{name} (chain {chain}, position {position}) has no SI pin in {args.netlist}")
        return name

    rewired = {}

    # Skip one register: the next one takes the same scan input, so the
    # chain is one register shorter and the skipped register feeds no scan input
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

    edits = [(spans[name], net) for name, net in rewired.items()]

    # Feed the last chain's output gate from the chain on both inputs, so that
    # scan_out follows the chain with scan_en low and shifts as before with it high
    output_port = f"scan_out[{args.gate_chain}]"
    if output_port not in drivers:
        raise SystemExit(f"{output_port} has no driving gate in {args.netlist}")
    gate = drivers[output_port][1]
    inputs = [pin for pin in pins[gate] if pin not in OUTPUT_PINS]
    chain_side = [pin for pin in inputs if from_register(pins[gate][pin][0])]
    if len(inputs) != 2 or len(chain_side) != 1:
        raise SystemExit(f"{gate} driving {output_port} is not a gate of one chain net and scan_en")
    enable_side = [pin for pin in inputs if pin not in chain_side][0]
    edits.append((pins[gate][enable_side][1:], pins[gate][chain_side[0]][0]))
    say(f"{output_port}: gate {gate} now takes the chain on pin {enable_side} in place of scan_en")

    # Apply the edits from the end of the text, so earlier offsets hold
    for (start, end), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
