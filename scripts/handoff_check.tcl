# Reads the routed block with one corner's hand-off constraints in a plain timing session
# LIBERTY, NETLIST, SPEF, SDC and REPORT come from the environment.
foreach library $::env(LIBERTY) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design bp_search
read_spef $::env(SPEF)
read_sdc $::env(SDC)
report_parasitic_annotation

set report [open $::env(REPORT) w]
puts $report "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $report "hold_wns_ps [format %.1f [worst_slack -min]]"
close $report
