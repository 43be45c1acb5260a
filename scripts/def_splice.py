#!/usr/bin/env python3
"""Splice the routing of named nets from one DEF into another."""
import argparse
import re
import sys


def net_entries(lines):
    """Index of each regular net's entry in the NETS section: name -> (first, last)."""
    entries = {}
    in_nets = False
    start = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
            continue
        if stripped.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if stripped.startswith("- ") and start is None:
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def pins(lines, entry):
    """The (instance, pin) pairs of a net's entry, before its first option."""
    text = "".join(lines[entry[0]:entry[1] + 1])
    head = text.split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF whose other nets stay as they are")
    parser.add_argument("routed", help="DEF that holds the new routing of the named nets")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    # Every named net must be in both, with the same pins in the same order
    status = 0
    for name in names:
        for label, entries, lines in (("base", base_entries, base), ("routed", routed_entries, routed)):
            if name not in entries:
                print(f"def_splice: {name} is not a net of the {label} DEF, FAIL")
                status = 1
        if status:
            continue
        if pins(base, base_entries[name]) != pins(routed, routed_entries[name]):
            print(f"def_splice: {name} has other pins in the routed DEF, FAIL")
            status = 1
    if status:
        sys.exit(1)

    # Replace the entries from the last one up, so that earlier indexes hold
    for name in sorted(names, key=lambda net: base_entries[net][0], reverse=True):
        first, last = base_entries[name]
        routed_first, routed_last = routed_entries[name]
        base[first:last + 1] = routed[routed_first:routed_last + 1]
        print(f"def_splice: {name}: {routed_last - routed_first + 1} lines of routing")

    with open(args.output, "w") as handle:
        handle.writelines(base)
    print(f"def_splice: wrote {args.output}")


if __name__ == "__main__":
    main()
