#!/usr/bin/env python3
"""Four-state reset run of the RTL and the final netlist: no control output may be unknown after reset."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from cell_models import write_models

OUTPUTS = ["pix_ready", "dec_valid", "ahb_hreadyout", "ahb_hresp"]


def simulate(name, simulator, sources, cycles, work, timeout):
    """{output: (unknown, checked)}, or an error text."""
    command = shlex.split(simulator) + sources + [f"+cycles={cycles}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"ran past {timeout} s"
    except OSError as error:
        return f"the simulator did not start: {error}"
    log_path = os.path.join(work, f"{name}.log")
    open(log_path, "w").write(run.stdout + run.stderr)
    if run.returncode != 0 or "RESET DONE" not in run.stdout:
        return f"did not finish (exit {run.returncode}, log {log_path})"
    counts = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["OUTPUT"] and len(fields) == 4:
            counts[fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields[:1] == ["RELEASE"] and len(fields) == 3:
            print(f"{name}: {fields[1]} released at {fields[2]} ns")
        elif fields[:1] == ["UNKNOWN"] and len(fields) == 4:
            print(f"{name}: {fields[1]} first unknown ({fields[2]}) at {fields[3]} ns")
    if sorted(counts) != sorted(OUTPUTS):
        return f"reported {', '.join(sorted(counts)) or 'no outputs'} (log {log_path})"
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files and their models")
    parser.add_argument("--design", help="design file, whose NAME=VALUE defines the RTL run takes")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--sram", required=True, help="SRAM model")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, to which the sources are added")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=400, help="clk_core cycles checked after the reset")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    models = os.path.join(arguments.work, "cells.v")
    try:
        write_models(arguments.netlist, arguments.kit, models)
    except (OSError, ValueError) as error:
        print(f"reset_x: FAIL, {error}")
        return 1

    # The design file's macros go into a header ahead of the RTL, so that the
    # run needs no simulator option for them.
    rtl = arguments.rtl
    defines = []
    if arguments.design:
        try:
            defines = json.load(open(arguments.design)).get("defines") or []
        except (OSError, ValueError, AttributeError) as error:
            print(f"reset_x: FAIL, {arguments.design}: {error}")
            return 1
    if not isinstance(defines, list):
        print(f"reset_x: FAIL, the defines of {arguments.design} are not a list")
        return 1
    lines = []
    for define in defines:
        name, equals, value = define.partition("=") if isinstance(define, str) else ("", "", "")
        if not re.fullmatch(r"[A-Za-z_]\w*", name) or (equals and not value.strip()):
            print(f"reset_x: FAIL, cannot read the define {define!r} of {arguments.design}")
            return 1
        lines.append(f"`define {name} {value}".rstrip())
    if lines:
        header = os.path.join(arguments.work, "defines.svh")
        open(header, "w").write("\n".join(lines) + "\n")
        rtl = [header] + rtl
        print(f"rtl: {', '.join(defines)} from {arguments.design}")

    failures = []
    worst = 0
    for name, sources in (("rtl", rtl), ("netlist", [arguments.netlist, models, arguments.sram])):
        counts = simulate(name, arguments.simulator, sources + [arguments.testbench], arguments.cycles,
                          arguments.work, arguments.timeout)
        if isinstance(counts, str):
            print(f"{name}: {counts}")
            failures.append(f"{name} run {counts}")
            continue
        for output in OUTPUTS:
            unknown, checked = counts[output]
            worst = max(worst, unknown)
            print(f"{name}: {output} unknown in {unknown} of {checked} cycles")
            if unknown or not checked:
                failures.append(f"{name} {output} {unknown}/{checked}")

    verdict = "PASS" if not failures else "FAIL"
    detail = f" ({', '.join(failures)})" if failures else ""
    print(f"reset_x: {verdict}, at most {worst} unknown cycles of a control output after reset, limit 0{detail}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
