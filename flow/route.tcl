# Routing: global route, repair on routed estimates, detailed route and fill
source flow/setup.tcl

# global route
run_hook before_global_route
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $stage_dir/congestion.txt
estimate_parasitics -global_routing
repair_setup_few_cells
repair_hold $hold_margin
detailed_placement
global_route -congestion_report_file $stage_dir/congestion.txt

# detailed route
detailed_route -output_drc $stage_dir/drc.txt
set router_violations [detailed_route_num_drvs]

# repair on the extracted routes
# Detailed routing handed on up to 3 ps less than global routing promised at
# 689.7 ps, and leakage recovery then holds the whole block at that worst
# slack, so the stage repairs setup and hold on extracted wires before it
# hands on. The repair routes again only where it changes something.
extract_for_timing $platform_dir/rcx_patterns.rules
repair_routed 0 $hold_margin $platform_dir/rcx_patterns.rules
if {![catch {detailed_route_num_drvs} count]} { set router_violations $count }

# fill
filler_placement $fill_cells
global_connect
check_placement
foreach net {VDD VSS} { check_power_grid -net $net -error_file $stage_dir/grid_$net.txt }

run_hook after_route
write_db $stage_dir/$block.odb
write_def $stage_dir/$block.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $stage_dir/$block.v

# timing on extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
source flow/report.tcl
report_stage route
set summary [open $stage_dir/summary.txt a]
puts $summary "router_violations $router_violations"
close $summary
report_clock_skew > $stage_dir/clock_skew.txt
report_clock_latency > $stage_dir/clock_latency.txt
