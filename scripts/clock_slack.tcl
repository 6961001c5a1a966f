# Worst setup and hold slack of each clock, on a hand-off netlist, SPEF and constraints
# LIBERTY, NETLIST, SPEF, SDC and REPORT come from the environment.
foreach library $::env(LIBERTY) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design bp_search
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set report [open $::env(REPORT) w]
foreach clock {clk_core hclk} {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $clock]
        if {[llength $paths] != 1} { error "no $delay path of $clock" }
        set path [lindex $paths 0]
        puts $report "$clock [dict get {max setup min hold} $delay] [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [$path pin]]"
    }
}
close $report
