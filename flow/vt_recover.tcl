# Leakage recovery: SLVT cells with slack move to their LVT twins
source flow/setup.tcl
source flow/report.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set started [clock seconds]
set db [ord::get_db]
set block_db [ord::get_db_block]

# cell mix, leakage and timing
proc recover_figures {} {
    global block_db corners
    set cells 0
    set slvt 0
    foreach inst [$block_db getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} continue
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    }
    dict set figures cells $cells
    dict set figures slvt_cells $slvt
    dict set figures slvt_pct [expr {100.0 * $slvt / $cells}]
    foreach corner $corners {
        dict set figures setup_wns_ps_$corner [worst_slack -max -corner $corner]
        dict set figures hold_wns_ps_$corner [worst_slack -min -corner $corner]
    }
    foreach corner $corners {
        with_output_to_variable text { report_power -corner $corner -digits 4 }
        regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> leakage
        dict set figures leakage_uw_$corner [expr {$leakage * 1e6}]
    }
    dict set figures slew_violations [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    return $figures
}

# worst setup slack over the pins of a cell
proc cell_slack {inst} {
    set worst INF
    foreach pin [get_pins -of_objects $inst] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

# cells of this round on a failing setup path, the slowest first, enough to win back its miss
proc path_culprits {end floor round} {
    global lvt_delay_share
    set delays {}
    set nets {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend nets [get_nets -of_objects $pin]
            set inst [get_property $pin instance]
            if {[dict exists $round $inst] && $previous ne ""} {
                dict set delays $inst [expr {$arrival - $previous}]
            }
        }
        set previous $arrival
    }
    set culprits {}
    set deficit [expr {$floor - [get_property $end slack]}]
    foreach entry [lsort -real -decreasing -index 1 [lmap {inst delay} $delays { list $inst $delay }]] {
        lappend culprits [lindex $entry 0]
        set deficit [expr {$deficit - $lvt_delay_share * [lindex $entry 1]}]
        if {$deficit <= 0} break
    }
    # A path that lost time with none of its own cells swapped was slowed by
    # the input load of a swapped cell on one of its nets.
    if {![llength $culprits]} {
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net] {
                set inst [get_property $pin instance]
                if {[dict exists $round $inst]} { lappend culprits $inst }
            }
        }
    }
    return $culprits
}

extract_for_timing $platform_dir/rcx_patterns.rules
set before [recover_figures]
set rounds {}

if {$mode eq "func"} {
    # candidates
    # Clock buffers and gates, flip-flops, taps, fill and decap stay as they are.
    set candidates {}
    foreach inst [get_cells *] {
        set cell [get_property $inst ref_name]
        if {![regsub {_ASAP7_75t_SL$} $cell _ASAP7_75t_L twin]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
        if {[get_property $inst is_sequential] || [get_property $inst is_clock_gate]} continue
        if {[$db findMaster $twin] eq "NULL" || ![llength [get_lib_cells -quiet */$twin]]} continue
        set clocked 0
        foreach pin [get_pins -of_objects $inst] {
            if {[llength [get_property $pin clocks]]} { set clocked 1 }
        }
        foreach term [[sta::sta_to_db_inst $inst] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {$clocked} continue
        dict set candidates $inst [list $cell $twin]
    }
    puts "leakage recovery: [dict size $candidates] SLVT cells with an LVT twin off the clock network"

    # margins
    # A block that starts below the setup margin may give up to half a ps of
    # its slack, never below 0. Held exactly where it starts, the block undid
    # every swap of a round on the last hundredth of a ps that swapping the
    # cells back did not restore (eb15-12: 12,226 swaps tried, none kept).
    set setup_floor [expr {min($recover_setup_margin, max(0.0, [worst_slack -max] - 0.5))}]
    set hold_floor [expr {min($eco_hold_margin, [worst_slack -min])}]
    # An LVT cell is about 1.2 times as slow as its SLVT twin at SS, so undoing
    # a swap wins back about a sixth of the cell's delay on the path.
    set lvt_delay_share 0.17

    # rounds, from the most slack down
    set swapped {}
    set undone {}
    foreach step $recover_slack_steps {
        set round {}
        foreach inst [dict keys $candidates] {
            if {[dict exists $swapped $inst] || [dict exists $undone $inst]} continue
            if {[cell_slack $inst] > $step} { dict set round $inst 1 }
        }
        foreach inst [dict keys $round] {
            replace_cell $inst [lindex [dict get $candidates $inst] 1]
            dict set swapped $inst 1
        }
        set tried [dict size $round]

        # undo on failing paths until both floors hold
        set passes 0
        while {[worst_slack -max] < $setup_floor || [worst_slack -min] < $hold_floor} {
            incr passes
            set culprits {}
            foreach end [find_timing_paths -path_delay max -slack_max $setup_floor \
                             -group_path_count 100000 -endpoint_path_count 1] {
                if {[get_property $end slack] >= $setup_floor} continue
                foreach inst [path_culprits $end $setup_floor $round] { dict set culprits $inst 1 }
            }
            # Slower data cells only help hold, so a hold miss, or a setup miss
            # that names no cell of the round, takes the whole round back.
            if {![dict size $culprits] || [worst_slack -min] < $hold_floor} { set culprits $round }
            if {![dict size $culprits]} { error "leakage recovery: timing misses a floor with every swap of the round undone" }
            foreach inst [dict keys $culprits] {
                replace_cell $inst [lindex [dict get $candidates $inst] 0]
                dict unset swapped $inst
                dict unset round $inst
                dict set undone $inst 1
            }
        }

        # Slew and load limits are not traded for leakage either.
        if {[sta::max_slew_violation_count] > [dict get $before slew_violations]
            || [sta::max_capacitance_violation_count] > [dict get $before capacitance_violations]} {
            foreach inst [dict keys $round] {
                replace_cell $inst [lindex [dict get $candidates $inst] 0]
                dict unset swapped $inst
                dict set undone $inst 1
            }
            set round {}
        }
        lappend rounds [list $step $tried [dict size $round] $passes \
                            [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
        puts [format "leakage recovery: above %s ps, %d tried, %d kept LVT after %d passes, setup SS %.1f ps, hold FF %.1f ps" \
                  {*}[lindex $rounds end]]
    }
}

set after [recover_figures]
set runtime [expr {[clock seconds] - $started}]

# report
set report [open $stage_dir/[expr {$mode eq "func" ? "recover" : "recover_$mode"}].txt w]
puts $report "mode $mode"
set columns [expr {$mode eq "func" ? [list before $before after $after] : [list value $after]}]
puts $report [format "%-24s" figure][join [lmap {title figures} $columns { format %12s $title }] ""]
foreach key [dict keys $after] {
    set line [format "%-24s" $key]
    foreach {title figures} $columns {
        set value [dict get $figures $key]
        append line [format %12s [format [expr {[string is integer $value] ? "%d" : "%.2f"}] $value]]
    }
    puts $report $line
}
if {$mode eq "func"} {
    puts $report "cells_swapped [dict size $swapped]"
    puts $report "cells_undone [dict size $undone]"
    puts $report "setup_floor_ps [format %.2f $setup_floor]"
    puts $report "hold_floor_ps [format %.2f $hold_floor]"
    puts $report [format "%-10s %8s %8s %8s %14s %14s" above_ps tried kept passes setup_wns_SS hold_wns_FF]
    foreach entry $rounds {
        puts $report [format "%-10s %8d %8d %8d %14.2f %14.2f" {*}$entry]
    }
}
puts $report "runtime_s $runtime"
close $report

# checks
# Scan shift is only checked, against zero: the swaps are chosen on the
# functional constraints, and shift runs at a 10 ns period.
set misses {}
foreach corner $corners {
    foreach {delay key} {max setup_wns_ps min hold_wns_ps} {
        set slack [dict get $after ${key}_$corner]
        set floor [expr {$mode ne "func" ? 0.0 : ($delay eq "max" ? $setup_floor : $hold_floor)}]
        if {$slack < $floor} { lappend misses [format "%s %s %.1f ps under %.1f ps" $corner $key $slack $floor] }
    }
}
if {[llength $misses]} { error "leakage recovery, $mode mode: [join $misses {, }]" }

# outputs of the functional session
if {$mode eq "func"} {
    write_db $stage_dir/$block.odb
    write_def $stage_dir/$block.def
    write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $stage_dir/$block.v
    report_stage recover
}
