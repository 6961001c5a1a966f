# Placement: scan chains, pins, timing-driven placement and repair
source flow/setup.tcl

source flow/regions.tcl
source flow/spares.tcl

# first global placement, for the scan chains
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl

# timing-driven placement
global_placement -timing_driven -density $place_density

# The timing-driven placement spreads flip-flops that feed the whole lane
# array, such as the tap registers, so each chain is ordered again from the
# places they now have. Its members stay.
wire_chains [order_chains]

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
