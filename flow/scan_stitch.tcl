# Scan chains, stitched by clock gate after the first global placement
set block_db [ord::get_db_block]

proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(CK)?(BUF|INV)|^HB} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The gate of a clock net before the tree: the clock gate that drives it, or
# the port for the free registers.
proc clock_gate {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    return [[$driver getInst] getName]
}

# Nearest-neighbour order of cells {inst x y}, from the cell nearest (x, y)
proc nearest_order {cells x y} {
    set order {}
    set left $cells
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach cell $left {
            set distance [expr {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set cell [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $cell
        lassign $cell inst x y
    }
    return $order
}

# A nearest-neighbour order leaves a few long steps at its end. Reversing a
# stretch of the order wherever that shortens it (2-opt, the first cell kept
# first) takes them out.
proc shorten_order {cells} {
    set count [llength $cells]
    if {$count < 4} { return $cells }
    set xs [lmap cell $cells { lindex $cell 1 }]
    set ys [lmap cell $cells { lindex $cell 2 }]
    for {set pass 0} {$pass < 20} {incr pass} {
        set changed 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set xa [lindex $xs $i]
            set ya [lindex $ys $i]
            set xb [lindex $xs [expr {$i + 1}]]
            set yb [lindex $ys [expr {$i + 1}]]
            set ab [expr {abs($xa - $xb) + abs($ya - $yb)}]
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set xc [lindex $xs $j]
                set yc [lindex $ys $j]
                # the open end has no step after it
                if {$j + 1 < $count} {
                    set xd [lindex $xs [expr {$j + 1}]]
                    set yd [lindex $ys [expr {$j + 1}]]
                    set cd [expr {abs($xc - $xd) + abs($yc - $yd)}]
                    set bd [expr {abs($xb - $xd) + abs($yb - $yd)}]
                } else {
                    set cd 0
                    set bd 0
                }
                if {abs($xa - $xc) + abs($ya - $yc) + $bd < $ab + $cd} {
                    set first [expr {$i + 1}]
                    set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
                    set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
                    set cells [lreplace $cells $first $j {*}[lreverse [lrange $cells $first $j]]]
                    set xb [lindex $xs $first]
                    set yb [lindex $ys $first]
                    set ab [expr {abs($xa - $xb) + abs($ya - $yb)}]
                    set changed 1
                }
            }
        }
        if {!$changed} break
    }
    return $cells
}

# One chain's cells in groups by clock gate: the groups follow each other
# nearest first from the scan pin, and inside a group the cells go nearest
# first from where the last group ended.
proc chain_by_gate {cells gate_of x y {shorten 1}} {
    set groups {}
    foreach cell $cells {
        dict lappend groups [dict get $gate_of [lindex $cell 0]] $cell
    }
    set centres {}
    dict for {gate members} $groups {
        set sum_x 0
        set sum_y 0
        foreach cell $members {
            set sum_x [expr {$sum_x + [lindex $cell 1]}]
            set sum_y [expr {$sum_y + [lindex $cell 2]}]
        }
        lappend centres [list $gate [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set order {}
    foreach centre [nearest_order $centres $x $y] {
        set order_in_gate [nearest_order [dict get $groups [lindex $centre 0]] $x $y]
        if {$shorten} { set order_in_gate [shorten_order $order_in_gate] }
        foreach cell $order_in_gate {
            lappend order [lindex $cell 0]
            lassign $cell inst x y
        }
    }
    return $order
}

# flip-flops by clock and by gate
# Spare flip-flops have their clock tied low and join no chain.
set fabric {}
set core_cells {}
set clock_of_net {}
set gate_of {}
set gate_of_net {}
foreach inst [$block_db getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match $spare_name [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_of_net $net]} {
        dict set clock_of_net $net [clock_port $net]
        dict set gate_of_net $net [clock_gate $net]
    }
    set clock [dict get $clock_of_net $net]
    dict set gate_of $inst [dict get $gate_of_net $net]
    lassign [$inst getLocation] x y
    if {$clock eq $scan_fabric_clock} {
        lappend fabric [list $inst $x $y]
    } elseif {$clock eq $clock_pin} {
        lappend core_cells [list $inst $x $y]
    } else {
        error "scan: [$inst getName] is clocked from '$clock', which no chain takes"
    }
}

# chains
# One chain takes every hclk flip-flop. The core's gates are put in one
# sequence, nearest first from the south-west corner, and the sequence is cut
# into chains of equal length, so at most one gate's group is split between
# two chains.
proc pin_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chain_members [dict create $scan_fabric_chain [lmap cell $fabric { lindex $cell 0 }]]
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $scan_fabric_chain} { lappend core_chains $chain }
}
lassign [ord::get_core_area] core_left core_bottom
set sequence [chain_by_gate $core_cells $gate_of [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $core_bottom] 0]
set columns [llength $core_chains]
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $sequence] / $columns}]
    set last [expr {($column + 1) * [llength $sequence] / $columns - 1}]
    dict set chain_members [lindex $core_chains $column] [lrange $sequence $first $last]
}

# A chain must not end on a synchronizer's first stage, whose output may then
# feed only the second stage: the last such cell trades places with the
# nearest earlier cell behind the same gate that is not one.
proc first_stage {inst} {
    foreach pattern $::scan_sync_first_stage {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# Each chain's order from its members' places as they stand
proc order_chains {} {
    set chains {}
    dict for {chain members} $::chain_members {
        set cells [lmap inst $members { list $inst {*}[$inst getLocation] }]
        set order [chain_by_gate $cells $::gate_of {*}[pin_location "scan_in\[$chain\]"]]
        set last [expr {[llength $order] - 1}]
        set last_cell [lindex $order $last]
        if {[first_stage $last_cell]} {
            for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
                set cell [lindex $order $index]
                if {[dict get $::gate_of $cell] ne [dict get $::gate_of $last_cell]} {
                    error "scan: chain $chain ends on a gate of synchronizers"
                }
                if {![first_stage $cell]} break
            }
            lset order $index $last_cell
            lset order $last $cell
        }
        dict set chains $chain $order
    }
    return $chains
}

# wiring
# The RTL ties scan_out low; a buffer from the last QN replaces the tie cell.
# Wiring again only moves the scan inputs and that buffer's input.
proc wire_chains {chains} {
    set block_db [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $::port_buffer]
    set report [open $::stage_dir/scan_chains.txt w]
    dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
        set previous [[$block_db findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
            $scan_input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block_db "scan_chain_${chain}_[$inst getName]"]
                $output connect $previous
            }
        }

        set buffer [$block_db findInst "scan_out_buffer_$chain"]
        if {$buffer eq "NULL"} {
            set out_net [[$block_db findBTerm "scan_out\[$chain\]"] getNet]
            foreach iterm [$out_net getITerms] {
                if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
            }
            set buffer [odb::dbInst_create $block_db $buffer_master "scan_out_buffer_$chain"]
            [$buffer findITerm Y] connect $out_net
        } else {
            [$buffer findITerm A] disconnect
        }
        [$buffer findITerm A] connect $previous
        $buffer setLocation {*}[[lindex $order end] getLocation]
        $buffer setPlacementStatus PLACED

        set gates [llength [lsort -unique [lmap inst $order { dict get $::gate_of $inst }]]]
        puts $report "$chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] $gates"
    }
    close $report
}

wire_chains [order_chains]
puts "scan: [dict size $chain_members] chains, [llength $fabric] $scan_fabric_clock and [llength $core_cells] $clock_pin flip-flops"
