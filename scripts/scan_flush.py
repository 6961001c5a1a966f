#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the final netlist and check each output bit."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

from cell_models import write_models

CHAINS = 16
FABRIC_CHAIN = 0
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+\\?(\S+)", re.MULTILINE)


def read_chains(path):
    lengths = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) not in (4, 5) or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def read_outputs(log):
    """{chain: {cycle: bit or None}} from the testbench's CORE and FABRIC lines."""
    outputs = {chain: {} for chain in range(CHAINS)}
    for line in log.splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("CORE", "FABRIC"):
            continue
        cycle = int(fields[1])
        if fields[0] == "FABRIC":
            outputs[FABRIC_CHAIN][cycle] = int(fields[2]) if fields[2] in "01" else None
            continue
        bits = fields[2]
        if len(bits) != CHAINS - 1:
            raise ValueError(f"cannot read '{line}'")
        for chain in range(1, CHAINS):
            outputs[chain][cycle] = int(bits[-chain]) if bits[-chain] in "01" else None
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--sources", nargs="+", required=True, help="testbench and SRAM model")
    parser.add_argument("--simulator", required=True, help="simulator command, to which the sources are added")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--spare", default="spare_", help="name prefix of the spare flip-flops, which join no chain")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    models = os.path.join(arguments.work, "cells.v")
    try:
        lengths = read_chains(arguments.chains)
        names = SCAN_FLOP.findall(open(arguments.netlist).read())
        spares = sum(name.startswith(arguments.spare) for name in names)
        flops = len(names) - spares
        write_models(arguments.netlist, arguments.kit, models)
    except (OSError, ValueError) as error:
        print(f"scan_flush: FAIL, {error}")
        return 1
    if flops != sum(lengths.values()):
        print(f"scan_flush: FAIL, the netlist has {flops} scan flip-flops besides {spares} spares "
              f"and the chains {sum(lengths.values())}")
        return 1

    # Each chain gets its own random bits, so a chain that is too short, too
    # long or joined to another one cannot match its expected output. Every
    # chain is filled once from X and then shows at least twice its length.
    cycles = 3 * max(lengths.values()) + 16
    draw = random.Random(1)
    pattern = [draw.getrandbits(CHAINS) for _ in range(cycles)]
    stimulus = os.path.join(arguments.work, "stimulus.hex")
    with open(stimulus, "w") as out:
        out.writelines(f"{word:04x}\n" for word in pattern)

    command = shlex.split(arguments.simulator) + arguments.sources + [models, arguments.netlist,
                                                                      f"+stimulus={stimulus}", f"+cycles={cycles}"]
    log_path = os.path.join(arguments.work, "simulation.log")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"scan_flush: FAIL, the simulation ran past {arguments.timeout} s")
        return 1
    except OSError as error:
        print(f"scan_flush: FAIL, the simulator did not start: {error}")
        return 1
    open(log_path, "w").write(run.stdout + run.stderr)
    if run.returncode != 0 or "FLUSH DONE" not in run.stdout:
        print(f"scan_flush: FAIL, the simulation did not finish (exit {run.returncode}, log {log_path})")
        return 1

    # After rising edge k the last flip-flop of a chain of L holds the bit that
    # went in at edge k - L + 1, inverted once by every SDFH on the way.
    try:
        outputs = read_outputs(run.stdout)
    except ValueError as error:
        print(f"scan_flush: FAIL, {error}")
        return 1
    failed = []
    for chain in range(CHAINS):
        length = lengths[chain]
        invert = length % 2
        checked = errors = 0
        first_error = None
        for cycle in range(length - 1, cycles):
            expected = (pattern[cycle - length + 1] >> chain & 1) ^ invert
            seen = outputs[chain].get(cycle)
            checked += 1
            if seen != expected:
                errors += 1
                if first_error is None:
                    first_error = f"cycle {cycle}: {'X' if seen is None else seen} for {expected}"
        polarity = "inverted" if invert else "true"
        if errors or checked < 2 * length:
            failed.append(chain)
            print(f"chain {chain:2}: {length} flip-flops, {errors} of {checked} bits wrong (first at {first_error})")
        else:
            print(f"chain {chain:2}: {length} flip-flops, {checked} bits {polarity}, all as expected")

    verdict = "PASS" if not failed else "FAIL"
    print(f"scan_flush: {verdict}, {CHAINS - len(failed)} of {CHAINS} chains flush ({flops} flip-flops, "
          f"{cycles} shift cycles), limit every chain")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
