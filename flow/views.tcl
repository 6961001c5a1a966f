# Hand-off views of the routed block at one corner
source flow/setup.tcl

# A session holds one corner, since with several loaded the fast view takes
# the slow clock-to-output times.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$block.spef
read_spef $stage_dir/$block.spef
write_timing_model -library_name ${block}_[string tolower $corners] $stage_dir/$block.lib
write_sdc $stage_dir/$block.sdc
if {$corners eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$block.lef
}

# clock arrival at the registers
# The chip's clock tree balances against these, and the hand-off constraints
# count the port budgets from the mean, as the block's own constraints do.
set sram_clock_pins {}
foreach cell [get_cells -filter "ref_name == $sram_cell" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "clk"} { lappend sram_clock_pins $pin }
    }
}
set arrivals [open $stage_dir/clock_arrival.txt w]
puts $arrivals "clock pins early_mean_ps late_min_ps late_mean_ps late_max_ps budget_reference_ps"
foreach clock [list $clock_pin $scan_fabric_clock] {
    set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
    if {$clock eq $clock_pin} { set pins [concat $pins $sram_clock_pins] }
    set times {}
    set early 0.0
    foreach pin $pins {
        lappend times [get_property $pin arrival_max_rise]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    set times [lsort -real $times]
    set late 0.0
    foreach time $times { set late [expr {$late + $time}] }
    set count [llength $times]
    puts $arrivals [format "%s %d %.1f %.1f %.1f %.1f %.1f" $clock $count [expr {$early / $count}] [lindex $times 0] \
        [expr {$late / $count}] [lindex $times end] [mean_clock_arrival $clock]]
}
close $arrivals
