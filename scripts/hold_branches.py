#!/usr/bin/env python3
"""Data hold buffers of scripts/hold_branches.tcl's report, by launch and capture clock branch."""
import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ("head chain_buffers path_buffers share end_pin slack chain_delay slack_without "
           "capture capture_cell capture_gate capture_leaf capture_depth capture_arrival "
           "launch launch_cell launch_gate launch_leaf launch_depth launch_arrival "
           "skew common crpr check_skew uncertainty").split()
INTEGERS = ("chain_buffers", "path_buffers", "capture_depth", "launch_depth")
REALS = ("share", "slack", "chain_delay", "slack_without", "capture_arrival", "launch_arrival",
         "skew", "crpr", "check_skew", "uncertainty")
TIMED = COLUMNS.index("slack")
# Every index but a pipeline stage's is folded, so the lanes, slots, slices and
# pixels each read as one group.
INDEX = re.compile(r"(?<!stage)\[\d+\]")
GATE = re.compile(r"(\.gate)?\.icg$")


def fail(message):
    sys.exit(f"hold_branches: {message}")


def read_report(path):
    rows = []
    with open(path) as report:
        first = report.readline()
        if not first:
            fail(f"{path}: empty report")
        header = first.rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: the first line is not the report's header")
        for number, line in enumerate(report, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            # An end pin without a hold path keeps its chain figures and a dash elsewhere.
            untimed = row["slack"] == "none"
            if untimed and any(field != "-" for field in fields[TIMED + 1:]):
                fail(f"{path}:{number}: an untimed line with figures")
            present = COLUMNS[:TIMED] if untimed else COLUMNS
            try:
                for name in INTEGERS:
                    if name in present:
                        row[name] = int(row[name])
                for name in REALS:
                    if name in present:
                        row[name] = float(row[name])
            except ValueError as error:
                fail(f"{path}:{number}: {error}")
            row["untimed"] = untimed
            rows.append(row)
    if not rows:
        fail(f"{path}: no end pins")
    return rows


def fold(name):
    return INDEX.sub("[*]", name)


def group(row, side):
    name, cell, gate = row[side], row[f"{side}_cell"], row[f"{side}_gate"]
    if gate == "port":
        return f"port {fold(name)}"
    if cell.startswith("ICG"):
        return f"{fold(GATE.sub('', name))} enable"
    if gate == "ungated":
        return f"ungated {fold(name.rsplit('.', 1)[0])}"
    label = fold(GATE.sub("", gate))
    return f"{label} (SRAM)" if cell.startswith("fakeram") else label


def percentile(values, share):
    values = sorted(values)
    position = (len(values) - 1) * share
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=0, help="groups to list, all if 0")
    parser.add_argument("--late", type=float, default=10.0, help="capture later than launch by more than this (ps)")
    parser.add_argument("--margin", type=float, default=6.0,
                        help="hold margin (ps) under which a pin still needs its chain, the post-route repair's")
    args = parser.parse_args()

    rows = read_report(args.report)
    timed = [row for row in rows if not row["untimed"]]
    groups = defaultdict(list)
    for row in timed:
        groups[(group(row, "launch"), group(row, "capture"))].append(row)
    ranked = sorted(groups.items(), key=lambda item: (-sum(row["share"] for row in item[1]), item[0]))
    if args.top:
        ranked = ranked[:args.top]

    print(f"{'buffers':>8} {'pins':>5} {'need':>5} {'same':>5} {'skew50':>7} {'skew90':>7} {'check50':>7} "
          f"{'check90':>7} {'bare50':>7}  launch -> capture")
    for (launch, capture), members in ranked:
        skews = [row["skew"] for row in members]
        checks = [row["check_skew"] for row in members]
        bare = [row["slack_without"] for row in members]
        same = sum(row["launch_gate"] == row["capture_gate"] for row in members)
        need = sum(value < args.margin for value in bare)
        print(f"{sum(row['share'] for row in members):8.1f} {len(members):5d} {need:5d} {same:5d} "
              f"{percentile(skews, 0.5):7.1f} {percentile(skews, 0.9):7.1f} "
              f"{percentile(checks, 0.5):7.1f} {percentile(checks, 0.9):7.1f} "
              f"{percentile(bare, 0.5):7.1f}  {launch} -> {capture}")

    print()
    print(f"groups {len(groups)}")
    print(f"data_hold_buffers {sum(row['share'] for row in rows):.1f}")
    print(f"data_end_pins {len(rows)}")
    print(f"untimed_end_pins {len(rows) - len(timed)}")
    if timed:
        skews = [row["skew"] for row in timed]
        checks = [row["check_skew"] for row in timed]
        print(f"skew_ps median {percentile(skews, 0.5):.1f} p90 {percentile(skews, 0.9):.1f}")
        print(f"check_skew_ps median {percentile(checks, 0.5):.1f} p90 {percentile(checks, 0.9):.1f}")
        print(f"capture_later_than_{args.late:g}ps skew {sum(value > args.late for value in skews)} "
              f"check_skew {sum(value > args.late for value in checks)}")
        print(f"end_pins_needing_chain {sum(row['slack_without'] < args.margin for row in timed)} "
              f"of {len(timed)} (hold slack without the chain under {args.margin:g} ps)")
        uncertainty = [row["uncertainty"] for row in timed]
        print(f"uncertainty_ps {min(uncertainty):.2f} to {max(uncertainty):.2f}")


if __name__ == "__main__":
    main()
