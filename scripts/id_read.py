#!/usr/bin/env python3
"""Gate-level reads of the ID register (0x028) on a routed netlist, in four states."""

import argparse
import os
import re
import shlex
import subprocess
import sys

from cell_models import write_models

# (kind, address, size) as the testbench runs them, and the outcome expected;
# "ID" stands for the whole word given on the command line
EXPECTED = [
    ("read", "028", "2", "OKAY", "ID"),
    ("read", "028", "1", "OKAY", "ID"),
    ("read", "02a", "1", "OKAY", "ID"),
    ("read", "028", "0", "OKAY", "ID"),
    ("read", "029", "0", "OKAY", "ID"),
    ("read", "02a", "0", "OKAY", "ID"),
    ("read", "02b", "0", "OKAY", "ID"),
    ("write", "028", "2", "ERROR", "00000000"),
    ("read", "028", "2", "OKAY", "ID"),
    ("read", "02c", "2", "ERROR", "00000000"),
    ("read", "029", "1", "ERROR", "00000000"),
    ("read", "02a", "2", "ERROR", "00000000"),
    ("read", "028", "3", "ERROR", "00000000"),
    ("write", "028", "2", "ERROR", "00000000"),
    ("read", "028", "2", "OKAY", "ID"),
    ("read", "024", "2", "OKAY", "00000000"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect", required=True, help="the ID word, in hex")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--sram", required=True, help="SRAM model")
    parser.add_argument("--models", nargs="*", default=[], help="other cell models (the clock gate)")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, to which the sources are added")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    if not re.fullmatch(r"[0-9A-Fa-f]{8}", arguments.expect):
        print(f"id_read: FAIL, the expected ID '{arguments.expect}' is not a word of eight hex digits")
        return 1
    word = arguments.expect.lower()
    os.makedirs(arguments.work, exist_ok=True)
    models = os.path.join(arguments.work, "cells.v")
    try:
        write_models(arguments.netlist, arguments.kit, models)
    except (OSError, ValueError) as error:
        print(f"id_read: FAIL, {error}")
        return 1

    command = shlex.split(arguments.simulator) + [arguments.netlist, models, arguments.sram] + arguments.models \
        + [arguments.testbench]
    log_path = os.path.join(arguments.work, "id_read.log")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"id_read: FAIL, the run went past {arguments.timeout} s")
        return 1
    except OSError as error:
        print(f"id_read: FAIL, the simulator did not start: {error}")
        return 1
    open(log_path, "w").write(run.stdout + run.stderr)
    if run.returncode != 0 or "ID DONE" not in run.stdout:
        print(f"id_read: FAIL, the run did not finish (exit {run.returncode}, log {log_path})")
        return 1

    seen = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("XFER ")]
    if len(seen) != len(EXPECTED):
        print(f"id_read: FAIL, {len(seen)} transfers reported, {len(EXPECTED)} expected (log {log_path})")
        return 1
    failures = 0
    for (kind, address, size, outcome, data), got in zip(EXPECTED, seen):
        want = [kind, address, size, outcome, word if data == "ID" else data]
        # Read data is zero in an ERROR's cycles; BLOCKS after reset is only
        # judged to be known.
        compare = want if outcome == "ERROR" or data == "ID" else want[:4]
        known = all(character in "0123456789abcdef" for character in got[4])
        good = got[:len(compare)] == compare and known
        failures += not good
        print(f"  {'pass' if good else 'FAIL'}  {kind} {address} size {size}: {' '.join(got[3:])}"
              + ("" if good else f", expected {' '.join(want[3:])}"))
    verdict = "PASS" if not failures else "FAIL"
    print(f"id_read: {verdict}, {len(EXPECTED) - failures} of {len(EXPECTED)} transfers as expected, ID {word}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
