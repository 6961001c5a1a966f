# Placement: scan chains, pins, timing-driven placement and repair
source flow/setup.tcl

source flow/regions.tcl
source flow/spares.tcl

# first global placement, for the placer's scan chains
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl

# timing-driven placement
global_placement -timing_driven -density $place_density

# chains by clock gate, on the placed flip-flops
wire_chains [gate_chains [gate_members]]

# ports and electrical limits
# scan_en is held by case analysis in the functional constraints, so its net is
# buffered only on request; it reaches every flip-flop and needs a tree.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design_case_ports
detailed_placement

# setup
repair_timing -setup
detailed_placement
check_placement

run_hook after_place
source flow/report.tcl
report_stage place
write_db $stage_dir/$block.odb
write_def $stage_dir/$block.def
write_verilog -remove_cells [list $tap_cell] $stage_dir/$block.v
