#!/usr/bin/env python3
"""The scan chains of a netlist, flip-flop by flip-flop, with each one's clock gate.

Each chain is followed from its scan_in port through buffers to the scan
inputs of the flip-flops and on from each QN, to its scan_out port. The table
is written for the hand-off, and a summary line per chain gives its length,
its clock gates and whether each gate's flip-flops follow each other.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_trace import read_netlist  # noqa: E402

CHAINS = 16
BUFFER_OUTPUTS = {"Y"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output", help="write the chain table here")
    parser.add_argument("--run", default="", help="name of the layout, for the table's first line")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    loads = {}
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def plain(name):
        return name.lstrip("\\")

    def gate_of(name):
        net = cells[name][1].get("CLK")
        for _ in range(64):
            if net not in driver:
                return net
            source, pin = driver[net]
            master = cells[source][0]
            if master.startswith("ICG"):
                return plain(source)
            if master.startswith(("TIE")):
                return "tied"
            net = cells[source][1].get("A")
        return "unknown"

    def next_flop(net):
        # through buffer trees to the one scan input behind them
        found = []
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master = cells[name][0]
                if pin == "SI" and master.startswith("SDFH"):
                    found.append(name)
                elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV", "CKBUF")):
                    nets.append(cells[name][1].get("Y"))
                elif pin == "D" and plain(name).startswith("scan_lockup_"):
                    nets.append(cells[name][1].get("Q"))
        if len(found) > 1:
            raise SystemExit(f"scan_chain_list: {len(found)} scan inputs behind one net")
        return found[0] if found else None

    rows = []
    failed = 0
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        if net not in loads:
            net = f"\\scan_in[{chain}] "
        order = []
        flop = next_flop(net)
        while flop is not None and len(order) < len(cells):
            order.append(flop)
            flop = next_flop(cells[flop][1].get("QN"))
        gates = [gate_of(flop) for flop in order]
        runs = [gate for index, gate in enumerate(gates) if index == 0 or gate != gates[index - 1]]
        together = len(runs) == len(set(runs))
        failed += not order or not together
        print(f"chain {chain:2}: {len(order)} flip-flops, {len(set(runs))} clock gates, "
              f"{'each gate together' if together else 'gates split'}")
        for position, (flop, gate) in enumerate(zip(order, gates)):
            rows.append(f"{chain}\t{position}\t{plain(flop)}\t{gate}")

    if args.output:
        with open(args.output, "w") as table:
            table.write(f"# scan chains of bp_search{' ' + args.run if args.run else ''}, written by "
                        "scripts/scan_chain_list.py from the final netlist; position 0 is next to scan_in\n")
            table.write("chain\tposition\tflip_flop\tclock_gate\n")
            table.write("\n".join(rows) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
