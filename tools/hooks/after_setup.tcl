# Steps that the flow names by procedure, since laypnr runs them with options
# or commands of its own.

# Extraction handed straight to the timer, without a SPEF in between.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# scan_en is held by case analysis in the functional constraints, and
# repair_design buffers such a port only with -case_ports.
proc repair_design_case_ports {} {
    repair_design -case_ports
}

# Setup, hold, slew and capacitance repair on extracted wires, with incremental
# routing and a new extraction after each round.
proc repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# Setup repair behind the tree and on global routes, on the cells of failing
# paths alone, a few at a time and each timed. laypnr's default sizes every
# cell of the block for slack and area whenever ends fail before detailed
# routing: 44,000 cells for one far-missed gate enable in release 1.5, 32,000
# for a 14 ps miss after the tree and 7,600 on global routes in release 1.7.
proc repair_setup_few_cells {} {
    repair_timing -setup -skip_vt_swap -few_cells
}
