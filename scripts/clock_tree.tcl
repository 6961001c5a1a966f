# Clock tree of the final layout in one mode and corner: sink arrivals and tree slews
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)
set mode $::env(MODE)

# libraries of the corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_256x34.lef
foreach flavour {LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
        lassign [split $group _] kind date
        set suffix [expr {$kind eq "SEQ" ? "" : ".gz"}]
        read_liberty $lib_dir/asap7sc7p5t_${kind}_${flavour}_${corner}_nldm_$date.lib$suffix
    }
}
# port driver of the constraints
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
# The SRAM has a typical view only, so its figures are estimates at every corner.
read_liberty $lib_dir/fakeram7_256x34.lib

# design and constraints
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Walk each clock's nets from its port: a register's clock pin ends a branch,
# and any other cell on the way is part of the tree.
proc walk_tree {port} {
    set sinks {}
    set tree {}
    # In the flat layout the port's net has the port's name.
    set nets [get_nets $port]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                lappend sinks $pin
                continue
            }
            lappend tree $pin
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set name [get_full_name $output]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                lappend tree $output
                lappend nets {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
    return [list $sinks $tree]
}

# a pin as its name and its cell
proc pin_text {pin} {
    return "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]"
}

proc known {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc arrivals {sinks} {
    set missing 0
    set late {}
    set early {}
    foreach pin $sinks {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {![known $max] || ![known $min]} {
            incr missing
            continue
        }
        lappend late [list $max $pin]
        lappend early [list $min $pin]
    }
    return [list $missing [lsort -real -index 0 $late] [lsort -real -index 0 $early]]
}

set report [open $::env(REPORT) w]
foreach clock {clk_core hclk} {
    lassign [walk_tree $clock] sinks tree
    lassign [arrivals $sinks] missing late early

    # An ICG whose test enable is held at 1 passes no rising edge in the
    # timer, so in shift mode the registers behind the clock gates would have
    # no arrival. Where that happens, scan_en is released and the sinks are
    # read again; the tree's cells and wires are the same in both modes.
    if {$missing && $mode eq "shift"} {
        puts $report "note $clock $missing sinks without a rising arrival while scan_en is held, scan_en released"
        unset_case_analysis [get_ports scan_en]
        lassign [arrivals $sinks] missing late early
    }

    set registers [llength [all_registers -clock_pins -clock [get_clocks $clock]]]
    puts $report "sinks $clock reached [llength $sinks] registers $registers missing $missing tree [llength $tree]"
    if {![llength $late]} continue
    lassign [lindex $late end] latency latency_pin
    puts $report [format "latency %s %.1f %s" $clock $latency [pin_text $latency_pin]]
    # skew over the late arrivals, or the early ones if they spread wider
    set spread $late
    if {[lindex $early end 0] - [lindex $early 0 0] > [lindex $late end 0] - [lindex $late 0 0]} { set spread $early }
    lassign [lindex $spread 0] first first_pin
    lassign [lindex $spread end] last last_pin
    puts $report [format "skew %s %.1f %s %s" $clock [expr {$last - $first}] [pin_text $first_pin] [pin_text $last_pin]]
    # the same over the flip-flops alone, for the record
    set flops {}
    foreach entry $spread {
        if {[get_property [get_cells -of_objects [lindex $entry 1]] ref_name] ne "fakeram7_256x34"} { lappend flops $entry }
    }
    puts $report [format "flop_skew %s %.1f" $clock [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]]

    # slew, rising or falling, at every pin of the tree and at the sinks
    foreach {kind pins} [list slew [concat $tree $sinks] sink_slew $sinks] {
        set worst 0.0
        set worst_pin ""
        set unknown 0
        foreach pin $pins {
            set slews {}
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {[known $slew]} { lappend slews $slew }
            }
            if {![llength $slews]} {
                incr unknown
                continue
            }
            set slew [tcl::mathfunc::max {*}$slews]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
        }
        puts $report [format "%s %s %.1f %s unknown %d" $kind $clock $worst [pin_text $worst_pin] $unknown]
    }
}
close $report
