#!/usr/bin/env python3
"""Endpoints by path class from the lists of scripts/path_list.tcl."""
import argparse
import re
import sys

# first match wins: (class, endpoint pattern, startpoint pattern)
CLASSES = [
    ("column sums (current block)", r"\.column_sad_q\[", r"^pixel_input\.cur_pix"),
    ("column sums (taps)", r"\.column_sad_q\[", r"^window\.tap_pix"),
    ("column sums (other)", r"\.column_sad_q\[", r""),
    ("lane stage 1", r"\.unit\.(sad_q|lambda_bits_q)\[", r""),
    ("lane stage 2", r"\.unit\.(part_cost|pair_cost)\[", r""),
    ("tap select", r"^window\.tap_pix\[|^window\.cand_base", r""),
    ("window read position", r"^window\.(select|position|oldest|cycle)", r""),
    ("SRAM read", r"^window\.slice\[", r"\.memory\.macro/"),
    ("window slots", r"^window\.slice\[", r""),
    ("SRAM write and address", r"\.memory\.macro/", r""),
    ("cost trees", r"^search\.cost\[\d+\]\.tree\.", r""),
    ("running best", r"^search\.cost\[\d+\]\.best\.", r""),
    ("merge", r"^search\.merge", r""),
    ("decision output", r"^search\.output_buffer\.|^dec_", r""),
    ("position queue", r"^line_buffer\.queue\.", r""),
    ("line-buffer control", r"^line_buffer\.", r""),
    ("pixel input", r"^pixel_input\.|^pix_ready", r""),
    ("register file and crossings", r"^registers\.|^ahb_", r""),
]


def classify(start, end):
    for name, end_pattern, start_pattern in CLASSES:
        if re.search(end_pattern, end) and re.search(start_pattern, start):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="list written by scripts/path_list.tcl")
    parser.add_argument("--delay", choices=["max", "min"], default="max")
    parser.add_argument("--near", type=float, default=20.0, help="also count endpoints below this slack (ps)")
    args = parser.parse_args()
    rows = {}
    read = 0
    with open(args.paths) as paths:
        for number, line in enumerate(paths, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"path_classes: {args.paths}:{number}: cannot read '{line.strip()}'")
            delay, slack, start, end = fields
            if delay != args.delay:
                continue
            read += 1
            ends = rows.setdefault(classify(start, end), [])
            ends.append((float(slack), start, end))
    if read == 0:
        sys.exit(f"path_classes: no {args.delay} paths in {args.paths}")
    print(f"{'class':32} {'worst':>8} {'< 0':>6} {'< ' + str(args.near):>6}  worst path")
    for name, ends in sorted(rows.items(), key=lambda item: min(item[1])[0]):
        worst = min(ends)
        failing = sum(1 for slack, _, _ in ends if slack < 0)
        near = sum(1 for slack, _, _ in ends if slack < args.near)
        print(f"{name:32} {worst[0]:8.1f} {failing:6d} {near:6d}  {worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
