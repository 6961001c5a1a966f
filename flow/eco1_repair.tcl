# Repair after the functional ECO: scan shift, then the functional mode, with
# every released cell held in place and size
source flow/setup.tcl
source flow/report.tcl
set mode $::env(MODE)
set rules $platform_dir/rcx_patterns.rules
set block_db [ord::get_db_block]

# held cells
# The ECO's own cells and those of an earlier repair session are free; the
# repair may only buffer the nets of released cells, never move or size them.
set channel [open $::env(NEW_CELLS)]
set free [lsort [split [string trim [read $channel]] "\n"]]
close $channel
set held {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[lsearch -exact -sorted $free [$inst getName]] >= 0} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

proc figures {} {
    global corners
    set figures {}
    foreach name $corners {
        dict set figures setup_wns_ps_$name [worst_slack -max -corner $name]
        dict set figures hold_wns_ps_$name [worst_slack -min -corner $name]
    }
    dict set figures slew_violations [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    return $figures
}

proc masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

extract_for_timing $rules
set before [figures]
set masters_before [masters]

# repair
remove_fillers
repair_routed $eco_setup_margin $eco_hold_margin $rules
filler_placement $fill_cells
global_connect
check_placement
set routed [expr {![catch {detailed_route_num_drvs} router_violations]}]

extract_for_timing $rules
set after [figures]
set masters_after [masters]

# release the held cells
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst [$block_db getInsts] { $inst setDoNotTouch 0 }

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

# Cells that this session added are free in the next one.
set channel [open $stage_dir/new_cells_$mode.txt w]
puts $channel [join [concat $free [lmap line $added {lindex $line 0}]] "\n"]
close $channel

write_db $stage_dir/$mode.odb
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
