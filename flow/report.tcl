# Stage reports: area, cell mix, timing and the worst paths by unit

# The unit of a pin: its instance path without the register, lanes folded.
proc path_unit {pin} {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[llength [get_ports -quiet $name]]} {
        return "port [regsub {\[\d+\]$} $name {}]"
    }
    regsub {/[^/]+$} $name {} inst
    set parts [lrange [split $inst .] 0 end-1]
    if {![llength $parts]} { return top }
    return [regsub -all {\[\d+\]} [join [lrange $parts 0 2] .] {[*]}]
}

proc report_stage {name} {
    global stage_dir loop_registers
    set block_db [ord::get_db_block]
    set summary [open $stage_dir/summary.txt w]

    # cells and area
    set counts [dict create cells 0 taps 0 flops 0 slvt 0 macros 0]
    set areas [dict create cells 0.0 taps 0.0 macros 0.0]
    foreach inst [$block_db getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell [$master getName]
        switch -glob -- [$master getType] {
            BLOCK { set kind macros }
            CORE_WELLTAP { set kind taps }
            CORE_SPACER { continue }
            default { set kind cells }
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
        if {$kind ne "cells"} continue
        if {[string match *_SL $cell]} { dict incr counts slvt }
        if {[regexp {^(SDF|DFF)} $cell]} { dict incr counts flops }
    }
    lassign [ord::get_core_area] left bottom right top
    set core_area [expr {($right - $left) * ($top - $bottom)}]
    lassign [ord::get_die_area] left bottom right top
    set die_width [expr {$right - $left}]
    set die_height [expr {$top - $bottom}]
    set utilization [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]
    puts $summary "stage $name"
    dict for {key value} $counts { puts $summary "${key} $value" }
    puts $summary [format "cell_area_um2 %.1f" [dict get $areas cells]]
    puts $summary [format "tap_area_um2 %.1f" [dict get $areas taps]]
    puts $summary [format "macro_area_um2 %.1f" [dict get $areas macros]]
    puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
    puts $summary [format "core_area_um2 %.1f" $core_area]
    puts $summary [format "utilization_pct %.2f" $utilization]
    puts $summary [format "slvt_pct %.2f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]

    # constraints
    # check_setup lists an input port only when nothing reads it
    # (ahb_htrans[0], the structure check's business), and the raw reset's
    # first stage, which only a set_max_delay times and sign-off counts as
    # timed; neither counts here. An output port that it lists has no output
    # delay and counts, even where the reset's set_max_delay reaches it. The
    # summary names the first ten.
    check_setup -verbose > $stage_dir/check_setup.txt
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set untimed {}
    foreach line [split $text "\n"] {
        if {![string match "  *" $line]} continue
        set name [string trim $line]
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            if {[get_property $port direction] ne "input"} { lappend untimed $name }
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin] || ![llength [find_timing_paths -to $pin -path_delay max]]} { lappend untimed $name }
    }
    puts $summary [string trimright "unconstrained_endpoints [llength $untimed] [join [lrange $untimed 0 9] { }]"]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.txt

    # timing
    if {$name ne "floorplan"} {
        puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
        puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
        puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
        if {[info exists ::clock_tree_built]} {
            set worst 0.0
            foreach pin [all_registers -edge_triggered -clock_pins] {
                if {[get_property [get_property $pin instance] is_macro]} continue
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            puts $summary [format "clock_pin_slew_ps %.1f" $worst]
        }
        set loop [get_cells -hierarchical $loop_registers]
        set ends [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1]
        puts $summary [format "loop_slack_ps %.1f" [get_property [lindex $ends 0] slack]]
        report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
            -digits 1 > $stage_dir/setup_paths.txt
        report_checks -path_delay min -group_path_count 10 -digits 1 > $stage_dir/hold_paths.txt

        set groups {}
        foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
            set start [get_property $end startpoint]
            set finish [get_property $end endpoint]
            set key "[path_unit $start] -> [path_unit $finish]"
            set slack [get_property $end slack]
            if {[dict exists $groups $key]} {
                dict set groups $key count [expr {[dict get $groups $key count] + 1}]
                if {$slack >= [dict get $groups $key slack]} continue
            } else {
                dict set groups $key count 1
            }
            set cells {}
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
                set inst [get_property $pin instance]
                set cell [get_property $inst ref_name]
                if {[lindex $cells end-1] ne [get_full_name $inst]} {
                    lappend cells [get_full_name $inst] $cell
                }
            }
            dict set groups $key slack $slack
            dict set groups $key start [get_full_name $start]
            dict set groups $key end [get_full_name $finish]
            dict set groups $key cells $cells
        }
        set by_unit [open $stage_dir/paths_by_unit.txt w]
        set ranked [lsort -real -index 1 [lmap key [dict keys $groups] { list $key [dict get $groups $key slack] }]]
        foreach entry $ranked {
            set key [lindex $entry 0]
            set cells [dict get $groups $key cells]
            puts $by_unit [format "%8.1f ps  %4d ends  %s" [dict get $groups $key slack] [dict get $groups $key count] $key]
            puts $by_unit "    worst: [dict get $groups $key start] -> [dict get $groups $key end]"
            puts $by_unit "    [expr {[llength $cells] / 2}] cells: [join [dict values $cells] { }]"
        }
        close $by_unit
    }
    close $summary
}
