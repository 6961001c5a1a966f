# bp_search, functional mode (ps, fF)

# clocks
# The speed grade gives the clk_core period in ps: 740.7 at 1.35 GHz, 689.7 at 1.45 GHz.
if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD is not set: 740.7 for the 1.35 GHz grade or 689.7 for the 1.45 GHz grade"
}
set core_period $::env(CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# mode
# Scan shift is off in functional mode, which also leaves every clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival hclk]

# clk_core: pixel input
set_input_delay {*}$core -max 300 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -max 300 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]

# clk_core: reconstructed write-back
set_input_delay {*}$core -max 370 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {rec_valid rec_data[*]}]

# clk_core: decision output
set_input_delay {*}$core -max 335 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 335 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_data[*]}]

# clk_core: scan chains 1 to 15
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# hclk: AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# hclk: fabric reset
# hresetn is released on hclk by the fabric's reset controller, so it gets the AHB budget.
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# hclk: scan chain 0
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0]}]

# core reset
# rst_core_n is asserted asynchronously. Its raw level feeds the two-stage reset
# pipeline and gates pix_ready and dec_valid, so every path from the pin is held
# to one core period (output budgets included) and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# crossings
# Configuration goes to clk_core by a req/ack handshake and status comes back
# through synchronizers and a Gray count, so paths between the clocks are held
# to one core period, which keeps the Gray bits in order, and have no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
