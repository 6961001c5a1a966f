"""The kit's Verilog models of the cells that a netlist uses, under its LVT and SLVT names."""

import glob
import os
import re

# The kit ships its models for RVT only, and the flavours share their function.
KIT_SUFFIX = "_ASAP7_75t_R"
CELL_NAME = re.compile(r"^\s*(\w+?)_ASAP7_75t_(L|SL|R)\s", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^`ifdef _udp_def_(\w+)_\s*\n`else.*?^`endif", re.MULTILINE | re.DOTALL)


def write_models(netlist, kit, out_path):
    """Write the models to out_path and return the number of cells; ValueError if one is missing."""
    modules = {}
    primitives = {}
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise ValueError(f"no cell models in {kit}")
    for path in files:
        text = open(path).read()
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    cells = set(CELL_NAME.findall(open(netlist).read()))
    missing = sorted(f"{base}_ASAP7_75t_{flavour}" for base, flavour in cells if base + KIT_SUFFIX not in modules)
    if missing:
        raise ValueError(f"the kit has no model of {', '.join(missing)}")

    with open(out_path, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for base, flavour in sorted(cells):
            text = modules[base + KIT_SUFFIX].replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}")
            out.write(f"`celldefine\n{text}\n`endcelldefine\n\n")
        out.write("\n\n".join(primitives.values()) + "\n")
    return len(cells)
