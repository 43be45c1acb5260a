#!/usr/bin/env python3
"""Routing layers of named nets in a DEF.

Only the metal of each wire is read: a net held to M1 to M3 can have no
cut above V2.
"""
import argparse
import re
import sys


def read_nets(def_path, wanted):
    layers = {name: set() for name in wanted}
    found = set()
    in_nets = False
    current = None
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in layers else None
                if current:
                    found.add(current)
            if current is None:
                continue
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", stripped):
                layers[current].add(match.group(1))
            if stripped.endswith(";"):
                current = None
    return layers, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("--allowed", default="", help="layers that the nets may use, comma separated")
    args = parser.parse_args()
    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    layers, found = read_nets(args.def_file, wanted)
    status = 0
    allowed = {layer for layer in args.allowed.split(",") if layer}
    for name in wanted:
        if name not in found:
            print(f"net_layers: {name} is not in {args.def_file}, FAIL")
            status = 1
            continue
        used = sorted(layers[name])
        print(f"net_layers: {name}: {' '.join(used) if used else 'no wires'}")
        if allowed:
            outside = sorted(set(used) - allowed)
            if outside:
                print(f"net_layers: {name} uses {' '.join(outside)}, outside {args.allowed}, FAIL")
                status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
