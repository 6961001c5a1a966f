#!/usr/bin/env python3
"""deliberate test bug: damages one built file of the final layout in place, so that
one of the project's own checks must fail on it. Run from the root of a copy of
the project, never on the real build folder."""

import re
import sys

DEF = "eco/bp_search.def"
NETLIST = "eco/bp_search.v"
BLOCK = "build/bp_search"


def rewrite(path, change):
    text = open(path).read()
    damaged = change(text)
    if damaged == text:
        sys.exit(f"damage: nothing changed in {path}")
    open(path, "w").write(damaged)


def broken_chain(text):
    # the scan input of one flip-flop tied low, as a stitch that was lost
    return re.sub(r"(SDFH\w+ [^;]*?\.SI\()[^)]+\)", r"\g<1>1'b0)", text, count=1)


def early_sram(text):
    # one SRAM clock pin taken off its gated net and hung on the clock port's net
    pin = r" \( line_buffer\.slot\\\[0\\\]\.memory\.macro clk \)"
    moved = re.subn(pin, "", text, count=1)
    if not moved[1]:
        return text
    return re.sub(r"(- clk_core \( PIN clk_core \) \( \S+ A \))",
                  r"\1 ( line_buffer.slot\\[0\\].memory.macro clk )", moved[0], count=1)


def fast_cells(text):
    # every low-Vt logic cell swapped for its SLVT twin
    def swap(match):
        line = match.group(0)
        return line if re.search(r" (SDF|DFF|ICG|TAP|FILL|DECAP)", line) else line.replace("_ASAP7_75t_L ", "_ASAP7_75t_SL ")
    return re.sub(r"^\s*- \S+ \w+_ASAP7_75t_L .*$", swap, text, flags=re.MULTILINE)


def moved_pin(text):
    # dec_valid placed on the west edge
    return re.sub(r"(- dec_valid \+ NET dec_valid .*?\+ (?:PLACED|FIXED) \( )\d+ (\d+ \))", r"\g<1>42 \2", text, count=1, flags=re.DOTALL)


def unknown_ready(text):
    # pix_ready driven by an unknown value
    return re.sub(r"(\.A\()[^)]+(\)\s*,\s*\.Y\(pix_ready\))", r"\g<1>1'bx\2", text, count=1)


def moved_spare(text):
    # one spare cell moved by one site (54 nm) to the east
    return re.sub(r"(- spare_\d+_\w+ \w+ \+ (?:FIXED|PLACED) \( )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 54}",
                  text, count=1)


FAULTS = {
    "scan": (NETLIST, broken_chain),
    "clock": (DEF, early_sram),
    "vt": (DEF, fast_cells),
    "floorplan": (DEF, moved_pin),
    "reset": (NETLIST, unknown_ready),
    "spare": (DEF, moved_spare),
}

if __name__ == "__main__":
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: damage.py {'|'.join(FAULTS)} [file]")
    name, change = FAULTS[sys.argv[1]]
    path = sys.argv[2] if len(sys.argv) == 3 else f"{BLOCK}/{name}"
    rewrite(path, change)
    print(f"damage: {sys.argv[1]} in {path}")
