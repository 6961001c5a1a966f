# Post-route ECO: timing on extracted wires, repair, incremental routing
source flow/setup.tcl
source flow/report.tcl
set mode $::env(MODE)
set rules $platform_dir/rcx_patterns.rules

# timing and limits on the extracted routes, by corner
proc eco_figures {} {
    global corners
    set figures {}
    foreach name $corners {
        dict set figures setup_wns_ps_$name [worst_slack -max -corner $name]
        dict set figures setup_tns_ps_$name [total_negative_slack -max -corner $name]
        dict set figures hold_wns_ps_$name [worst_slack -min -corner $name]
        dict set figures hold_tns_ps_$name [total_negative_slack -min -corner $name]
    }
    dict set figures slew_violations [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    dict set figures fanout_violations [sta::max_fanout_violation_count]
    return $figures
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

extract_for_timing $rules
set before [eco_figures]
set masters_before [cell_masters]

# repair
# Fillers leave no site free, so they come out for the repair and go back after it.
remove_fillers
repair_routed $eco_setup_margin $eco_hold_margin $rules
filler_placement $fill_cells
global_connect
check_placement
# The repair routes only when it changes something, so the count of router
# violations stands only where it ran.
set routed [expr {![catch {detailed_route_num_drvs} router_violations]}]

extract_for_timing $rules
set after [eco_figures]
set masters_after [cell_masters]

# changes
set added {}
set removed {}
set resized {}
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        lappend added "$name $master"
    } elseif {[dict get $masters_before $name] ne $master} {
        lappend resized "$name [dict get $masters_before $name] $master"
    }
}
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} { lappend removed "$name $master" }
}

set changed [expr {[llength $added] + [llength $removed] + [llength $resized]}]
if {$changed && !$routed} { error "the repair changed $changed cells but routed nothing" }

set report [open $stage_dir/changes_$mode.txt w]
puts $report "mode $mode"
puts $report [format "%-24s %12s %12s" figure before after]
dict for {key value} $before {
    puts $report [format "%-24s %12s %12s" $key [format %.1f $value] [format %.1f [dict get $after $key]]]
}
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "cells_resized [llength $resized]"
puts $report "router_violations [expr {$routed ? $router_violations : {not routed}}]"
foreach {kind lines} [list added $added removed $removed resized $resized] {
    foreach line $lines { puts $report "$kind $line" }
}
close $report

write_db $stage_dir/$mode.odb
# outputs of the last session
if {$mode eq "func"} {
    write_db $stage_dir/$block.odb
    write_def $stage_dir/$block.def
    write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $stage_dir/$block.v
    report_stage eco
    set summary [open $stage_dir/summary.txt a]
    if {$routed} { puts $summary "router_violations $router_violations" }
    close $summary
    report_clock_skew > $stage_dir/clock_skew.txt
}
