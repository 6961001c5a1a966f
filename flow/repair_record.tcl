# Records of a repair: the worst paths that it starts from, and the cells that
# it sizes, adds, removes or rewires. The clock stage writes them around the
# repair behind the tree, so every run shows how far the tree left timing from
# the placement's and how much the repair had to change.

# the instance of a pin, as the database names it
proc record_inst_of {pin} {
    return [get_full_name [get_property $pin instance]]
}

# a location in um, or "port"
proc record_place {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} { return "port" }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    lassign [$inst getLocation] x y
    return [format "%.1f,%.1f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the clock arrival at the clock pin of a pin's instance, or "" for a port
proc record_clock_arrival {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} { return "" }
    set inst [get_property $pin instance]
    foreach clock_pin {CLK clk} {
        set found [get_pins -quiet [get_full_name $inst]/$clock_pin]
        if {[llength $found]} {
            set time [get_property $found arrival_max_rise]
            if {[string is double -strict $time] && abs($time) < 1e6} { return [format "%.1f" $time] }
        }
    }
    return ""
}

# The worst setup paths, one for each endpoint: slack, launch and capture
# clock arrivals, the places of the first and last gate and the unit of each.
# Writes FILE and the full paths beside it, and returns the worst slack.
proc record_worst_paths {file count} {
    set out [open $file w]
    set worst [worst_slack -max]
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    puts $out [format "worst_setup_ps %.1f" $worst]
    puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    puts $out "failing_ends [llength $ends]"
    puts $out "# slack launch_clock capture_clock skew start_place end_place cells start -> end"
    set shown 0
    foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set launch [record_clock_arrival $start]
        set capture [record_clock_arrival $finish]
        set skew [expr {$launch ne "" && $capture ne "" ? [format "%.1f" [expr {$capture - $launch}]] : "-"}]
        set cells 0
        set last ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
            set inst [record_inst_of $pin]
            if {$inst ne $last} { incr cells; set last $inst }
        }
        puts $out [format "%8.1f %7s %7s %6s %12s %12s %3d %s -> %s" [get_property $end slack] \
            [expr {$launch eq "" ? "-" : $launch}] [expr {$capture eq "" ? "-" : $capture}] $skew \
            [record_place $start] [record_place $finish] $cells \
            [string map {\\ ""} [get_full_name $start]] [string map {\\ ""} [get_full_name $finish]]]
        incr shown
    }
    close $out
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > [file rootname $file]_full.txt
    if {!$shown} { error "record_worst_paths: no timing path found" }
    return $worst
}

# Every instance's cell and the nets on its input pins.
proc record_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            lappend inputs [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $inputs]
    }
    return $snapshot
}

# The kind of a cell for the record: buffer, inverter, flip-flop or gate.
proc record_cell_kind {master} {
    switch -glob -- $master {
        BUF* - HB* { return buffer }
        INV* { return inverter }
        *DFF* - SDF* - ICG* - DHL* - DLL* { return sequential }
        default { return gate }
    }
}

# Compares two snapshots: cells sized (same instance, another cell), added,
# removed, and rewired (same cell, other nets on its inputs: pin swaps and the
# loads that new buffers take over). Writes FILE and returns the changed count.
proc record_changes {file before after label} {
    set counts [dict create sized 0 added 0 removed 0 rewired 0]
    set kinds [dict create]
    set vt_only 0
    dict for {name entry} $after {
        lassign $entry master inputs
        if {![dict exists $before $name]} {
            dict incr counts added
            dict incr kinds "added [record_cell_kind $master]"
            continue
        }
        lassign [dict get $before $name] old_master old_inputs
        if {$master ne $old_master} {
            dict incr counts sized
            dict incr kinds "sized [record_cell_kind $master]"
            regsub {_ASAP7_75t_\w+$} $master {} base
            regsub {_ASAP7_75t_\w+$} $old_master {} old_base
            if {$base eq $old_base} { incr vt_only }
        } elseif {$inputs ne $old_inputs} {
            dict incr counts rewired
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            dict incr counts removed
            dict incr kinds "removed [record_cell_kind [lindex $entry 0]]"
        }
    }
    set changed [expr {[dict get $counts sized] + [dict get $counts added] + [dict get $counts removed] + [dict get $counts rewired]}]
    set out [open $file a]
    puts $out "repair $label"
    dict for {key value} $counts { puts $out "  $key $value" }
    puts $out "  sized_vt_only $vt_only"
    foreach key [lsort [dict keys $kinds]] { puts $out "  $key [dict get $kinds $key]" }
    puts $out "  changed $changed"
    close $out
    return $changed
}

# Places of the clock gates, by name.
proc record_gate_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        dict set places [$inst getName] [$inst getLocation]
    }
    return $places
}

# How far the tree moved the clock gates (um): the farthest, and the count
# beyond 20 um.
proc record_gate_moves {before after} {
    set farthest 0.0
    set far 0
    dict for {name place} $before {
        if {![dict exists $after $name]} continue
        lassign $place x y
        lassign [dict get $after $name] new_x new_y
        set step [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
        set farthest [expr {max($farthest, $step)}]
        if {$step > 20.0} { incr far }
    }
    return [list $farthest $far]
}

# The worst setup slack at the clock gates' enables.
proc record_gate_enable_slack {} {
    set worst ""
    foreach pin [get_pins -hierarchical */ENA] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "record_gate_enable_slack: no clock gate enable is timed" }
    return $worst
}
