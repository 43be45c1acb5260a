#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_COUNT = 17
APB_CHAIN = 16
OBSERVED_BITS = 256
LONGEST_RUN = 24

# The project's own models stand in for the kit where the kit has none
PROJECT_MODELS = {
    "fakeram_256x64": "tests/models/fakeram_256x64.v",
    "fakeram_256x128": "tests/models/fakeram_256x128.v",
    "fakeram7_128x64": "tests/models/fakeram7_128x64.v",
    "fakeram7_256x32": "tests/models/fakeram7_256x32.v",
    "ICGx1_ASAP7_75t_R": "tests/models/ICGx1_ASAP7_75t_R.v",
}

# Registers and latches switch their output this long after the clock, so
# that a clock edge delayed by buffers in a zero-delay simulation still
# samples the value of the cycle before
CLOCK_TO_OUTPUT_NS = 0.1


def say(message):
    print(f"scan_shift: {message}", flush=True)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"{path}:{number}: expected '<chain> <position> <instance>'")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            chains.setdefault(chain, {})[position] = name
    lengths = {}
    for chain, positions in sorted(chains.items()):
        if sorted(positions) != list(range(len(positions))):
            raise SystemExit(f"{path}: chain {chain} has gaps or repeats in its positions")
        lengths[chain] = len(positions)
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        raise SystemExit(f"{path}: expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(lengths)}")
    return lengths


def netlist_masters(path):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                masters.add(match.group(1))
    return masters


def kit_cells():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(folder, "empty.v"))
    if len(files) < 2:
        raise SystemExit(f"no ASAP7 cell models found in {folder}")
    modules = {}
    primitives = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", match.group(1))
            modules.setdefault(base, (match.group(1), match.group(0)))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def write_cell_library(masters, path):
    modules, primitives = kit_cells()
    parts = ["`timescale 1ns/10ps", ""]
    project_files = []
    missing = []
    for master in sorted(masters):
        if master in PROJECT_MODELS:
            project_files.append(os.path.join(PROJECT, PROJECT_MODELS[master]))
            continue
        if master == "vse":
            continue
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
        if base == master or base not in modules:
            missing.append(master)
            continue
        kit_name, text = modules[base]
        text = text.replace(kit_name, master, 1)

        # Drop the gates and paths that only serve timing checks. They do
        # not change the function, and in every register they cost more
        # simulation time than the function itself. The timing checks also
        # drive the delayed copies of the inputs, so tie those to the pins.
        text = re.sub(r"\n\s*// Timing.*?endspecify", "", text, flags=re.S)
        delayed = sorted(set(re.findall(r"\bdelayed_([A-Za-z0-9]+)\b", text)))
        ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        text = text.replace("endmodule", ties + "endmodule")

        # Delay the output of every register and latch model
        if re.search(r"\baltos_(dff|latch)", text):
            text, count = re.subn(r"\bbuf\s*\((QN?)\s*,", f"buf #({CLOCK_TO_OUTPUT_NS}) (\\1,", text)
            if count == 0:
                raise SystemExit(f"{master}: no output buffer found to delay")
        parts.append(text)
        parts.append("")
    if missing:
        raise SystemExit(f"no model for {', '.join(missing)}")
    parts.extend(primitives.values())
    with open(path, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    return project_files


# Build each chain's input from runs of random length, which toggles the
# registers far less often than random bits and so simulates more than twice
# as fast. Every run is at most LONGEST_RUN bits, so the observed part of
# each chain's output still holds many edges that fix its length.
def write_pattern(path, cycles, seed, lengths):
    generator = random.Random(seed)
    columns = []
    for chain in range(CHAIN_COUNT):
        bits = []
        value = generator.getrandbits(1)
        while len(bits) < cycles:
            bits.extend([value] * generator.randint(1, LONGEST_RUN))
            value ^= 1
        bits = bits[:cycles]

        # End with a one at the output, so that an output gate that ignores
        # scan_en shows in the first sample after the shift
        bits[cycles - lengths[chain]] = 1 ^ (lengths[chain] % 2)
        columns.append(bits)
    rows = [[columns[chain][cycle] for chain in range(CHAIN_COUNT)] for cycle in range(cycles)]
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    return rows


def read_samples(path):
    shifted = {"clk": {}, "pclk": {}}
    off = []
    with open(path) as handle:
        for line in handle:
            domain, cycle, bits = line.split()
            if domain == "off":
                off.append((int(cycle), bits))
            else:
                shifted[domain][int(cycle)] = bits
    return shifted, off


def chain_output(shifted, chain, cycles):
    if chain == APB_CHAIN:
        samples = shifted["pclk"]
        return [samples.get(cycle, "x")[0] for cycle in range(cycles + 1)]
    samples = shifted["clk"]
    return [samples.get(cycle, "x" * 16)[15 - chain] for cycle in range(cycles + 1)]


# Find the shift length and inversion under which the output repeats the input
def find_delay(output, inputs, cycles):
    for delay in range(1, cycles - OBSERVED_BITS + 1):
        for invert in (0, 1):
            if all(output[cycle] == str(inputs[cycle - delay] ^ invert) for cycle in range(delay, cycles + 1)):
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--build", default="build/simchecks/scan_shift")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.chdir(PROJECT)
    os.makedirs(args.build, exist_ok=True)
    start = time.time()

    say(f"reading {args.chains}")
    lengths = read_chains(args.chains)
    cycles = max(lengths.values()) + OBSERVED_BITS
    say(f"{len(lengths)} chains, {sum(lengths.values())} registers, longest {max(lengths.values())}")

    say(f"reading the cells of {args.netlist}")
    masters = netlist_masters(args.netlist)
    library = os.path.join(args.build, "cells.v")
    project_files = write_cell_library(masters, library)
    say(f"{len(masters)} cell types, models in {library}")

    pattern_file = os.path.join(args.build, "pattern.txt")
    sample_file = os.path.join(args.build, "samples.txt")
    inputs = write_pattern(pattern_file, cycles, args.seed, lengths)

    say("compiling with Icarus")
    binary = os.path.join(args.build, "tb_scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "tb_scan_shift", f"-Ptb_scan_shift.CYCLES={cycles}",
                       "tests/scan/tb_scan_shift.v", args.netlist, *project_files, library]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    with open(os.path.join(args.build, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        say("compile failed")
        return 1

    say(f"simulating {cycles} shift cycles")
    if os.path.exists(sample_file):
        os.remove(sample_file)
    with open(os.path.join(args.build, "sim.log"), "w") as log:
        process = subprocess.Popen(["vvp", "-n", binary, f"+pattern={pattern_file}", f"+samples={sample_file}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift:"):
                print(line.rstrip(), flush=True)
        process.wait()
    if process.returncode != 0 or not os.path.exists(sample_file):
        say("simulation failed")
        return 1

    shifted, off = read_samples(sample_file)
    failures = 0
    print()
    print(f"{'chain':>5}  {'clock':<5} {'length':>6}  {'shift':>6}  {'inverts':<7}  result")
    for chain in range(CHAIN_COUNT):
        length = lengths[chain]
        invert = length % 2
        output = chain_output(shifted, chain, cycles)
        expected = [str(inputs[cycle - length][chain] ^ invert) for cycle in range(length, cycles + 1)]
        found = find_delay(output, [row[chain] for row in inputs], cycles)
        shift_text = "none" if found is None else str(found[0])
        invert_text = "-" if found is None else ("yes" if found[1] else "no")
        if output[length:] == expected:
            result = "pass"
        else:
            failures += 1
            mismatches = sum(1 for got, want in zip(output[length:], expected) if got != want)
            result = f"FAIL, {mismatches} of {len(expected)} bits differ"
            if found is not None and found[0] != length:
                result += f", the chain shifts in {found[0]} cycles"
            elif found is not None:
                result += ", the inversion is wrong"
        clock = "pclk" if chain == APB_CHAIN else "clk"
        print(f"{chain:>5}  {clock:<5} {length:>6}  {shift_text:>6}  {invert_text:<7}  {result}")

    # Every scan_out must be exactly zero once scan_en is low
    off_bad = [(cycle, bits) for cycle, bits in off if bits != "0" * CHAIN_COUNT]
    if not off:
        failures += 1
        say("no samples with scan_en low")
    elif off_bad:
        failures += 1
        say(f"scan_out is not zero with scan_en low in {len(off_bad)} of {len(off)} samples, first {off_bad[0][1]}")
    else:
        say(f"scan_out is zero in all {len(off)} samples with scan_en low")

    say(f"{time.time() - start:.0f} s")
    if failures:
        say(f"FAIL, {failures} checks failed")
        return 1
    say(f"PASS, {CHAIN_COUNT} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
