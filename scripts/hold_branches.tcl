# Hold buffers on data pins of the final layout, by launch and capture clock branch
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CORNER)
set_thread_count 4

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
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x34.lib

# design and constraints
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Every path search between clk_core and hclk warns that they share no period.
suppress_message STA 1010

proc output_pin {cell} {
    get_pins -of_objects $cell -filter "direction == output"
}

proc input_pin {cell name} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    error "hold_branches: [get_full_name $cell] has no input $name"
}

proc driver_cell {pin} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string first / [get_full_name $driver]] >= 0} { return [get_cells -of_objects $driver] }
    }
    return ""
}

proc is_hold {cell} {
    expr {$cell ne "" && [string match hold* [get_full_name $cell]]}
}

proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "hold_branches: no $side clock arrival at [get_full_name $pin]"
    }
    return $value
}

# hold buffers and their loads
set hold_cells [get_cells hold*]
if {![llength $hold_cells]} { error "hold_branches: no cell in the layout starts with hold" }
set cells {}
set loads {}
foreach cell $hold_cells {
    set name [get_full_name $cell]
    dict set cells $name $cell
    set net [get_nets -of_objects [output_pin $cell]]
    dict set loads $name [get_pins -of_objects $net -filter "direction == input"]
}

# A load ends a chain on a data pin unless it is a scan input, the D pin of a
# lockup latch or an SRAM pin, which are counted apart as hold_trace.py does.
proc end_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match fakeram7_256x34* $master]} { return sram }
    if {[string match SDF* $master] && $port eq "SI"} { return scan_in }
    if {[string match scan_lockup_* [get_full_name $cell]] && $port eq "D"} { return scan_in }
    return data
}

proc chain_ends {name} {
    global ends loads cells
    if {[dict exists $ends $name]} { return [dict get $ends $name] }
    set found {}
    foreach pin [dict get $loads $name] {
        set cell [get_cells -of_objects $pin]
        if {[is_hold $cell]} {
            lappend found {*}[chain_ends [get_full_name $cell]]
        } else {
            lappend found [list [end_kind $pin] [get_full_name $pin] $pin]
        }
    }
    dict set ends $name $found
    return $found
}

# A buffer whose chain ends on data pins alone is shared out evenly among
# them, so the shares add up to the count of such buffers.
set ends {}
set data_buffers 0
foreach name [dict keys $cells] {
    set found [chain_ends $name]
    if {![llength $found] || [llength [lsearch -all -inline -not -index 0 $found data]]} continue
    incr data_buffers
    foreach end $found {
        set end_name [lindex $end 1]
        if {![info exists share($end_name)]} { set share($end_name) 0.0 }
        set share($end_name) [expr {$share($end_name) + 1.0 / [llength $found]}]
    }
}

# chains, from each buffer that no hold buffer drives
proc chain_size {name} {
    global loads
    set size 1
    foreach pin [dict get $loads $name] {
        set cell [get_cells -of_objects $pin]
        if {[is_hold $cell]} { incr size [chain_size [get_full_name $cell]] }
    }
    return $size
}

set chains {}
foreach name [dict keys $cells] {
    if {[is_hold [driver_cell [input_pin [dict get $cells $name] A]]]} continue
    dict set chains $name [chain_size $name]
}

# Clock tree cells above a clock pin, nearest first, up to the port. Each gate
# is passed through its clock input, each buffer through A.
set trees {}
proc tree_cells {pin} {
    global trees
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $trees $net]} { return [dict get $trees $net] }
    set cell [driver_cell $pin]
    if {$cell eq ""} {
        set above {}
    } else {
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            set above [linsert [tree_cells [input_pin $cell CLK]] 0 $cell]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set above [linsert [tree_cells [input_pin $cell A]] 0 $cell]
        } else {
            error "hold_branches: clock net $net is driven by [get_full_name $cell] ($master)"
        }
    }
    dict set trees $net $above
    return $above
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string tolower [get_property $pin lib_pin_name]] eq "clk"} { return $pin }
    }
    error "hold_branches: [get_full_name $cell] has no clock pin"
}

# register, cell, gate, leaf buffer, tree depth and the tree cells
proc branch {cell clock} {
    set above [tree_cells $clock]
    set gate ungated
    foreach tree_cell $above {
        if {[string match ICG* [get_property $tree_cell ref_name]]} {
            set gate [get_full_name $tree_cell]
            break
        }
    }
    set leaf [expr {[llength $above] ? [get_full_name [lindex $above 0]] : "-"}]
    list [get_full_name $cell] [get_property $cell ref_name] $gate $leaf [llength $above] $above
}

# The clock paths share the cells from the root down to where they part. The
# early and late arrival at the last shared cell's output is the pessimism
# that the hold check gives back.
proc shared_crpr {launch_cells capture_cells} {
    set common ""
    foreach launch [lreverse $launch_cells] capture [lreverse $capture_cells] {
        if {$launch eq "" || $capture eq "" || [get_full_name $launch] ne [get_full_name $capture]} break
        set common $launch
    }
    if {$common eq ""} { return [list - 0.0] }
    set pin [output_pin $common]
    list [get_full_name $common] [expr {[arrival $pin max] - [arrival $pin min]}]
}

set register_data {}
foreach pin [all_registers -data_pins] { dict set register_data [get_full_name $pin] 1 }

# worst hold path through each data end pin
# Everything is read off a path before the next search or arrival query, which
# frees it.
set records {}
set end_pins {}
dict for {head size} $chains {
    set head_input [get_full_name [input_pin [dict get $cells $head] A]]
    foreach end [chain_ends $head] {
        lassign $end kind end_name end_pin
        if {$kind ne "data"} continue
        dict set end_pins $end_name 1

        set depth 0
        set cell [driver_cell $end_pin]
        while {[is_hold $cell]} {
            incr depth
            set cell [driver_cell [input_pin $cell A]]
        }
        set part [expr {[info exists share($end_name)] ? $share($end_name) : 0.0}]
        set record [dict create head $head size $size depth $depth share $part end $end_name]

        if {[dict exists $register_data $end_name]} {
            set paths [find_timing_paths -to $end_pin -path_delay min -group_path_count 1 -sort_by_slack]
        } else {
            set paths [find_timing_paths -through $end_pin -path_delay min -group_path_count 1 -sort_by_slack]
        }
        if {![llength $paths]} {
            lappend records $record
            continue
        }
        set path [lindex $paths 0]
        set times {}
        foreach point [get_property $path points] {
            dict set times [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        if {![dict exists $times $head_input] || ![dict exists $times $end_name]} {
            error "hold_branches: the worst hold path through $end_name misses $head_input"
        }
        set startpoint [get_property $path startpoint]
        set endpoint [get_property $path endpoint]
        dict set record slack [get_property $path slack]
        dict set record chain_delay [expr {[dict get $times $end_name] - [dict get $times $head_input]}]
        dict set record startpoint $startpoint
        dict set record start_time [dict get $times [get_full_name $startpoint]]
        dict set record endpoint $endpoint
        dict set record clock [expr {[string first / [get_full_name $endpoint]] < 0 ? "" : [get_property $path endpoint_clock_pin]}]
        dict set record target [sta::time_sta_ui [$path target_clk_delay]]
        dict set record required [sta::time_sta_ui [$path data_required_time]]
        dict set record margin [sta::time_sta_ui [$path margin]]
        lappend records $record
    }
}

# one line for each data end pin
# Arrivals are the rising clock's late ones, so skew compares the branches as
# built. check_skew is what the hold check sees (capture late, launch early,
# less the pessimism given back), and uncertainty is what is left of the
# required time, which must equal the constraints' hold uncertainty. A port
# launches at its own arrival, the input delay counted from the clock.
set report [open $::env(REPORT) w]
set columns {head chain_buffers path_buffers share end_pin slack chain_delay slack_without
    capture capture_cell capture_gate capture_leaf capture_depth capture_arrival
    launch launch_cell launch_gate launch_leaf launch_depth launch_arrival
    skew common crpr check_skew uncertainty}
puts $report [join $columns \t]
set untimed 0
foreach record $records {
    set line [list [dict get $record head] [dict get $record size] [dict get $record depth] \
        [format %.4f [dict get $record share]] [dict get $record end]]

    # A pin on paths without a hold check (from rst_core_n, say) is listed as untimed.
    if {![dict exists $record slack]} {
        lappend line none {*}[lrepeat [expr {[llength $columns] - [llength $line] - 1}] -]
        puts $report [join $line \t]
        incr untimed
        continue
    }
    set slack [dict get $record slack]
    set chain_delay [dict get $record chain_delay]
    lappend line [format %.2f $slack] [format %.2f $chain_delay] [format %.2f [expr {$slack - $chain_delay}]]

    # capture side
    set endpoint [dict get $record endpoint]
    set target [dict get $record target]
    if {[dict get $record clock] eq ""} {
        set capture [list [get_full_name $endpoint] port port - 0 {}]
        set capture_late $target
    } else {
        set clock [dict get $record clock]
        set capture [branch [get_cells -of_objects $endpoint] $clock]
        set capture_late [arrival $clock max]
    }
    lappend line {*}[lrange $capture 0 4] [format %.2f $capture_late]

    # launch side
    set startpoint [dict get $record startpoint]
    if {[string first / [get_full_name $startpoint]] < 0} {
        set launch [list [get_full_name $startpoint] port port - 0 {}]
        set launch_late [dict get $record start_time]
        set launch_early $launch_late
    } else {
        set cell [get_cells -of_objects $startpoint]
        set clock [clock_pin $cell]
        set launch [branch $cell $clock]
        set launch_late [arrival $clock max]
        set launch_early [arrival $clock min]
    }
    lappend line {*}[lrange $launch 0 4] [format %.2f $launch_late]

    # skew as built and as the check sees it
    lassign [shared_crpr [lindex $launch 5] [lindex $capture 5]] common crpr
    set rest [expr {[dict get $record required] - $target - [dict get $record margin] + $crpr}]
    lappend line [format %.2f [expr {$capture_late - $launch_late}]] $common [format %.2f $crpr] \
        [format %.2f [expr {$target - $crpr - $launch_early}]] [format %.2f $rest]
    puts $report [join $line \t]
}
close $report

puts "hold_branches: [llength $hold_cells] hold buffers, $data_buffers on data pins alone, [dict size $chains] chains"
puts "hold_branches: [llength $records] lines for [dict size $end_pins] data end pins, $untimed without a hold path"
if {![llength $records]} { error "hold_branches: no data end pin in $::env(REPORT)" }
if {[llength $records] != [dict size $end_pins]} { error "hold_branches: a data end pin lies on more than one chain" }
