#!/usr/bin/env python3
"""Fail the flow's last stage on unconstrained endpoints, negative setup slack or router
violations, unless signoff/pending lists the miss under the key given below."""

import argparse
import os
import re
import sys

PENDING_KEYS = {
    "setup": "flow_setup_slack",
    "drc": "flow_router_drc",
}


def read_summary(path):
    if not os.path.isfile(path):
        sys.exit(f"check_flow: {path} is missing")
    figures = {}
    for number, line in enumerate(open(path), 1):
        parts = line.split()
        if len(parts) < 2:
            sys.exit(f"check_flow: {path}:{number}: cannot read '{line.strip()}'")
        figures[parts[0]] = parts[1:]
    return figures


def pending_keys(path):
    if not os.path.isfile(path):
        return set()
    return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--check-setup", required=True)
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    figures = read_summary(arguments.summary)
    listed = pending_keys(arguments.pending)
    failures = []

    if not os.path.isfile(arguments.check_setup):
        sys.exit(f"check_flow: {arguments.check_setup} is missing")
    text = open(arguments.check_setup).read()
    for kind in ("unclocked register/latch pin", "combinational loop"):
        match = re.search(r"There (?:is|are) (\d+) %ss?\b" % re.escape(kind), text)
        if match and int(match.group(1)):
            failures.append(f"{match.group(1)} {kind}s")
    if "unconstrained_endpoints" not in figures:
        sys.exit(f"check_flow: {arguments.summary} has no count of unconstrained endpoints")
    untimed = int(figures["unconstrained_endpoints"][0])
    if untimed:
        failures.append(f"{untimed} unconstrained endpoints (list in {arguments.check_setup})")

    stage = figures.get("stage", ["?"])[0]
    if "setup_wns_ps" not in figures:
        sys.exit(f"check_flow: {arguments.summary} has no setup slack")
    wns = float(figures["setup_wns_ps"][0])
    tns = float(figures["setup_tns_ps"][0])
    if wns < 0:
        if PENDING_KEYS["setup"] in listed:
            print(f"check_flow: setup WNS {wns:.1f} ps (TNS {tns:.1f}) after {stage}, listed as {PENDING_KEYS['setup']}")
        else:
            failures.append(f"setup WNS {wns:.1f} ps (TNS {tns:.1f}) after {stage}, not listed as {PENDING_KEYS['setup']}")
    if "router_violations" in figures:
        count = int(figures["router_violations"][0])
        if count and PENDING_KEYS["drc"] not in listed:
            failures.append(f"{count} router violations, not listed as {PENDING_KEYS['drc']}")

    for failure in failures:
        print(f"check_flow: FAIL {failure}")
    print(f"check_flow: {'FAIL' if failures else 'PASS'} after {stage}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
