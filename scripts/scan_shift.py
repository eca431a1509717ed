#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a placed database."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

TOP = "smiltene_tlb"
BENCH_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan_shift")

# Netlist without the physical-only cells (taps, fillers, decaps), which have
# no Liberty function and no signal pins
NETLIST_TCL = """\
read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        set signals 0
        foreach mterm [$master getMTerms] {{
            if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ incr signals }}
        }}
        if {{!$signals}} {{ lappend physical [$master getName] }}
    }}
}}
write_verilog -remove_cells $physical {netlist}
"""


class Failure(Exception):
    pass


def run(command, log):
    with open(log, "w") as output:
        try:
            status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT)
        except OSError as error:
            raise Failure(f"cannot run {command[0]}: {error}")
    if status != 0:
        with open(log) as output:
            tail = output.readlines()[-20:]
        raise Failure(f"{command[0]} exited with {status}, see {log}:\n" + "".join(tail))


def read_chains(path, count):
    if not os.path.isfile(path):
        raise Failure(f"no chain report {path}")
    chains = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.strip())
            if header:
                index = int(header.group(1))
                if index in chains:
                    raise Failure(f"{path}:{number}: chain {index} listed twice")
                current = {"domain": header.group(2), "length": int(header.group(3)), "flops": []}
                chains[index] = current
            elif line.startswith("  ") and line.strip() and current is not None:
                current["flops"].append(line.strip())
            elif line.strip():
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    if sorted(chains) != list(range(count)):
        raise Failure(f"{path} lists chains {sorted(chains)}, expected 0 to {count - 1}")
    for index, chain in chains.items():
        if chain["length"] < 1 or chain["length"] != len(chain["flops"]):
            raise Failure(f"{path}: chain {index} gives length {chain['length']} "
                          f"but lists {len(chain['flops'])} flops")
    return chains


def write_netlist(odb, netlist, out, threads):
    if not os.path.isfile(odb):
        raise Failure(f"no database {odb}")
    script = os.path.join(out, "netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(NETLIST_TCL.format(odb=odb, netlist=netlist))
    run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
        os.path.join(out, "netlist.log"))


# The cell functions come from the Liberty files. The clock gates and the
# SRAM macros have none that Yosys can read, so the bench has its own models.
def write_cells(libraries, cells, out):
    for library in libraries:
        if not os.path.isfile(library):
            raise Failure(f"no Liberty file {library}")
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {cells}"],
        os.path.join(out, "cells.log"))


def build(simulator, sources, out, threads):
    if simulator == "verilator":
        objects = os.path.join(out, "obj")
        # The C++ is compiled without optimization because the run is short
        # and an optimized build of the flat netlist takes minutes.
        run(["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
             "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
             "-Mdir", objects, "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *sources],
            os.path.join(out, "build.log"))
        return [os.path.join(objects, "Vscan_shift_tb")]
    image = os.path.join(out, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", *sources],
        os.path.join(out, "build.log"))
    return ["vvp", "-n", image]


def pattern(seed, index, cycles):
    generator = random.Random(f"{seed}/{index}")
    return [generator.getrandbits(1) for _ in range(cycles)]


def as_integer(bits):
    return int("".join(str(bit) for bit in reversed(bits)), 2)


# The delay and polarity at which a chain gives its input back, if any
def apparent_shift(sent, seen, cycles):
    sent_bits = as_integer(sent)
    seen_bits = as_integer(seen)
    for delay in range(1, cycles - 62):
        mask = (1 << (cycles - delay + 1)) - 1
        returned = (seen_bits >> (delay - 1)) & mask
        difference = returned ^ (sent_bits & mask)
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None


def check(chains, patterns, responses, cycles):
    failures = []
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        inverted = length % 2
        bit = 7 - index
        seen = []
        first = None
        wrong = 0
        for cycle, line in enumerate(responses):
            value = line[bit]
            if value not in "01":
                if cycle >= length - 1:
                    failures.append(f"chain {index}: scan_out[{index}] is {value} at cycle {cycle}")
                    break
                seen.append(0)
                continue
            seen.append(int(value))
            if cycle < length - 1:
                continue
            expected = patterns[index][cycle - length + 1] ^ inverted
            if int(value) != expected:
                wrong += 1
                if first is None:
                    first = (cycle, int(value), expected)
        else:
            checked = cycles - length + 1
            if first is None:
                print(f"chain {index} on {chain['domain']}: {length} flops, {checked} bits back after "
                      f"{length} cycles, {'inverted' if inverted else 'not inverted'}")
                continue
            cycle, value, expected = first
            message = (f"chain {index}: scan_out[{index}] is {value} at cycle {cycle}, expected {expected} "
                       f"(scan_in[{index}] of cycle {cycle - length + 1}"
                       f"{', inverted' if inverted else ''}), {wrong} of {checked} bits wrong")
            shift = apparent_shift(patterns[index], seen, cycles)
            if shift:
                delay, flipped = shift
                message += (f"; the chain gives scan_in back after {delay} cycles, "
                            f"{'inverted' if flipped else 'not inverted'}")
            else:
                message += "; the output is no delayed copy of scan_in"
            failures.append(message)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to use instead of one written from --odb")
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
    parser.add_argument("--count", type=int, default=8, help="number of chains")
    parser.add_argument("--liberty", required=True, help="Liberty files, space-separated")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=64, help="pattern length beyond the longest chain")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    start = time.time()

    def step(name):
        print(f"{time.time() - start:5.0f} s  {name}", flush=True)

    try:
        chains = read_chains(arguments.chains, arguments.count)
        if arguments.netlist:
            netlist = arguments.netlist
            if not os.path.isfile(netlist):
                raise Failure(f"no netlist {netlist}")
        elif arguments.odb:
            netlist = os.path.join(arguments.out, f"{TOP}.v")
            step(f"netlist from {arguments.odb}")
            write_netlist(arguments.odb, netlist, arguments.out, arguments.threads)
        else:
            raise Failure("give --odb or --netlist")

        step("cell models from Liberty")
        cells = os.path.join(arguments.out, "cells.v")
        write_cells(arguments.liberty.split(), cells, arguments.out)

        step(f"{arguments.simulator} build")
        sources = [os.path.join(BENCH_DIR, "scan_shift_tb.sv"), os.path.join(BENCH_DIR, "models.v"), cells, netlist]
        command = build(arguments.simulator, sources, arguments.out, arguments.threads)

        # Every chain gets its own pattern, longer than the longest chain. Bit
        # 7 - index of a line is scan_in[index].
        longest = max(chain["length"] for chain in chains.values())
        cycles = longest - 1 + longest + arguments.margin
        patterns = {index: pattern(arguments.seed, index, cycles) for index in chains}
        stimulus = os.path.join(arguments.out, "stimulus.txt")
        response = os.path.join(arguments.out, "response.txt")
        with open(stimulus, "w") as output:
            for cycle in range(cycles):
                output.write("".join(str(patterns[index][cycle]) if index in patterns else "0"
                                     for index in range(7, -1, -1)) + "\n")
        if os.path.exists(response):
            os.remove(response)

        # Verilator starts every flop at a random value, since it has no X.
        step(f"shift {cycles} cycles")
        if arguments.simulator == "verilator":
            command += [f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"]
        run(command + [f"+stimulus={stimulus}", f"+response={response}"],
            os.path.join(arguments.out, "simulation.log"))

        if not os.path.isfile(response):
            raise Failure(f"the simulation wrote no {response}")
        with open(response) as lines:
            responses = [line.strip() for line in lines]
        if len(responses) != cycles:
            raise Failure(f"{response} has {len(responses)} lines for {cycles} cycles")
        for number, line in enumerate(responses):
            if not re.fullmatch(r"[01xz]{8}", line):
                raise Failure(f"{response}:{number + 1}: cannot parse '{line}'")

        failures = check(chains, patterns, responses, cycles)
    except Failure as failure:
        print(f"scan shift failed: {failure}", file=sys.stderr)
        return 1

    for message in failures:
        print(message, file=sys.stderr)
    if failures:
        print(f"scan shift failed on {len(failures)} of {len(chains)} chains", file=sys.stderr)
        return 1
    print(f"scan shift passed: {len(chains)} chains, {cycles} cycles, seed {arguments.seed}, "
          f"{time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
