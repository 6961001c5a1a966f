#!/usr/bin/env python3
"""SLVT share of the standard cells in the final layout, with taps, fill and decap counted apart."""

import argparse
import re
import sys
from collections import Counter

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
PHYSICAL = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}


def read_masters(path):
    """Master of every component in a DEF."""
    masters = []
    expected = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                break
        else:
            raise ValueError(f"{path}: no COMPONENTS section")
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if fields[:1] == ["-"]:
                if len(fields) < 3:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                masters.append(fields[2])
    if len(masters) != expected:
        raise ValueError(f"{path}: {len(masters)} components read of {expected}")
    return masters


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    try:
        masters = read_masters(arguments.layout)
    except (OSError, ValueError) as error:
        print(f"vt_share: FAIL, {error}")
        return 1

    counts = Counter()
    slvt = Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            counts["macro"] += 1
            continue
        kind = next((kind for prefix, kind in PHYSICAL.items() if match.group(1).startswith(prefix)), "logic")
        counts[kind] += 1
        slvt[kind] += match.group(2) == "SL"
    if not counts["logic"]:
        print(f"vt_share: FAIL, no standard cells in {arguments.layout}")
        return 1

    standard = sum(counts[kind] for kind in ("logic", "tap", "fill", "decap"))
    standard_slvt = sum(slvt.values())
    logic_share = share(slvt["logic"], counts["logic"])
    all_share = share(standard_slvt, standard)
    print(f"logic cells {counts['logic']}, SLVT {slvt['logic']} ({logic_share:.2f}%)")
    for kind in ("tap", "fill", "decap"):
        print(f"{kind} cells {counts[kind]}, SLVT {slvt[kind]}")
    print(f"all standard cells {standard}, SLVT {standard_slvt} ({all_share:.2f}%); macros {counts['macro']}")

    # Both shares are reported, and the higher one is held to the cap.
    held = max(logic_share, all_share)
    if held == logic_share:
        text = f"{logic_share:.2f}% of {counts['logic']} cells without taps, fill and decap ({all_share:.2f}% with them)"
    else:
        text = f"{all_share:.2f}% of {standard} cells with taps, fill and decap ({logic_share:.2f}% without them)"
    verdict = "PASS" if held <= arguments.limit else "FAIL"
    print(f"vt_share: {verdict}, SLVT {text}, limit {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
