#!/usr/bin/env python3
"""clk_core insertion delay, skew and clock-tree slew of the final layout at every corner and mode."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")
SRAM = "fakeram7_256x34"


def run_session(openroad, mode, sdc, corner, arguments):
    report = os.path.join(arguments.work, f"{mode}_{corner}.txt")
    log = os.path.join(arguments.work, f"{mode}_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, MODE=mode, CORNER=corner, SDC=sdc, DEF=arguments.layout, SPEF=arguments.spef,
                       REPORT=report)
    try:
        with open(log, "w") as out:
            run = subprocess.run([openroad, "-no_splash", "-threads", "1", "-exit", SESSION], stdout=out,
                                 stderr=subprocess.STDOUT, env=environment, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return f"ran past {arguments.timeout} s"
    except OSError as error:
        return f"did not start: {error}"
    if run.returncode != 0 or not os.path.exists(report):
        return f"failed (exit {run.returncode}, log {log})"
    return read_report(report)


def read_report(path):
    """{(kind, clock): fields} of one session's report."""
    figures = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "note":
            figures.setdefault("notes", []).append(" ".join(fields[1:]))
        elif fields[0] == "sinks":
            figures[("sinks", fields[1])] = dict(zip(fields[2::2], map(int, fields[3::2])))
        else:
            figures[(fields[0], fields[1])] = [float(fields[2])] + fields[3:]
    return figures


def estimate(*cells):
    return " (estimate: SRAM typical view)" if SRAM in cells else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE for each mode")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--max-latency", type=float, default=380.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=60.0, help="ps")
    parser.add_argument("--max-slew", type=float, default=60.0, help="ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    modes = [entry.split("=", 1) for entry in arguments.sdc]
    cases = [(mode, sdc, corner) for mode, sdc in modes for corner in arguments.corners]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda case: run_session(arguments.openroad, *case, arguments), cases))

    failures = []
    worst = {"latency": (0.0, ""), "skew": (0.0, ""), "slew": (0.0, "")}
    print(f"{'mode':6} {'corner':6} {'latency':>8} {'skew':>7} {'flop skew':>9} {'slew':>7} {'sink slew':>9} "
          f"{'hclk lat':>8} {'hclk skew':>9}")
    for (mode, _, corner), figures in zip(cases, results):
        case = f"{mode} {corner}"
        if isinstance(figures, str):
            print(f"{mode:6} {corner:6} session {figures}")
            failures.append(f"{case} session {figures}")
            continue
        try:
            for note in figures.get("notes", []):
                print(f"{mode:6} {corner:6} note: {note}")
            for clock in ("clk_core", "hclk"):
                sinks = figures[("sinks", clock)]
                unread = sinks["missing"] + int(figures[("slew", clock)][-1])
                if unread or not sinks["registers"] or sinks["reached"] != sinks["registers"]:
                    failures.append(f"{case} {clock}: {sinks['reached']} sinks reached of {sinks['registers']} "
                                    f"registers, {unread} figures unread")
            latency, latency_pin, latency_cell = figures[("latency", "clk_core")]
            skew, early_pin, early_cell, late_pin, late_cell = figures[("skew", "clk_core")]
            slews = [figures[("slew", clock)][:3] for clock in ("clk_core", "hclk")]
            slew, slew_pin, slew_cell = max(slews, key=lambda entry: entry[0])
            sink_slew = max(figures[("sink_slew", clock)][0] for clock in ("clk_core", "hclk"))
            hclk_latency = figures[("latency", "hclk")][0]
            hclk_skew = figures[("skew", "hclk")][0]
            flop_skew = figures[("flop_skew", "clk_core")][0]
        except (KeyError, ValueError, IndexError) as error:
            print(f"{mode:6} {corner:6} report incomplete ({error})")
            failures.append(f"{case} report incomplete")
            continue
        print(f"{mode:6} {corner:6} {latency:8.1f} {skew:7.1f} {flop_skew:9.1f} {slew:7.1f} {sink_slew:9.1f} "
              f"{hclk_latency:8.1f} {hclk_skew:9.1f}")
        for kind, value, limit, text in (
                ("latency", latency, arguments.max_latency, f"at {latency_pin}{estimate(latency_cell)}"),
                ("skew", skew, arguments.max_skew, f"from {early_pin} to {late_pin}{estimate(early_cell, late_cell)}"),
                ("slew", slew, arguments.max_slew, f"at {slew_pin} ({slew_cell})")):
            if value > worst[kind][0]:
                worst[kind] = (value, f"{case}, {text}")
            if value > limit:
                failures.append(f"{case} {kind} {value:.1f} ps")

    for kind in ("latency", "skew", "slew"):
        print(f"worst {kind}: {worst[kind][0]:.1f} ps, {worst[kind][1]}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"clock_tree: {verdict}, clk_core latency {worst['latency'][0]:.1f} ps (limit {arguments.max_latency:g}), "
          f"skew {worst['skew'][0]:.1f} ps (limit {arguments.max_skew:g}), tree slew {worst['slew'][0]:.1f} ps "
          f"(limit {arguments.max_slew:g}), {len(failures)} figures over or unread")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
