#!/usr/bin/env python3
"""Write the eqcheck job that proves the flow's netlist against the RTL; the libraries are the arguments."""
import sys

libraries = ", ".join(f"'{path}'" for path in sys.argv[1:])
print(f"""input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'bp_search'
verilog_design2_top: 'bp_search'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'hclk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['inputs/hints']
threads: 8
budget_wall_s: 3600
report_json: report.json
""")
