# Scan chains: by location for the placer, then by clock gate once placed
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

# Placement's chains: a chain runs north in the west half of its cells and
# back south in the east half, so both of its ends lie near the scan pins on
# the south edge. Each links neighbours alone, as release 1.4's chains did, so
# the placer sees the same pull on the flip-flops.
proc chain_order {cells} {
    set band [ord::microns_to_dbu 1.08]
    set xs [lsort -integer [lmap cell $cells { lindex $cell 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set north {}
    set south {}
    foreach cell $cells {
        lassign $cell inst x y
        set row [expr {$y / $band}]
        set across [expr {$row % 2 ? -$x : $x}]
        if {$x < $middle} {
            lappend north [list $inst $row $across]
        } else {
            lappend south [list $inst [expr {-$row}] [expr {-$across}]]
        }
    }
    set order {}
    foreach half [list $north $south] {
        foreach cell [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
            lappend order [lindex $cell 0]
        }
    }
    return $order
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

# One chain's cells in groups by clock gate. For a chain the next gate is the
# one with a flip-flop nearest to where the last gate ended, and inside a gate
# the cells go nearest first from there, shortened. For the whole core, where
# only the gates' sequence matters, the gates follow by their centres. A chain
# that ended wherever its last gate lay put up to 130 um of wire on its scan
# output's functional path, which missed by 82 ps at placement (release18).
proc chain_by_gate {cells gate_of x y {shorten 1} {end {}}} {
    set groups {}
    foreach cell $cells {
        dict lappend groups [dict get $gate_of [lindex $cell 0]] $cell
    }
    set order {}
    if {!$shorten} {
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
        foreach centre [nearest_order $centres $x $y] {
            foreach cell [nearest_order [dict get $groups [lindex $centre 0]] $x $y] {
                lappend order [lindex $cell 0]
                lassign $cell inst x y
            }
        }
        return $order
    }
    # With an end place the chain grows from both ends in turn, the far end
    # backwards, so that it also finishes near its scan output.
    set ends [list [list $x $y]]
    if {[llength $end]} { lappend ends $end }
    set tails [lrepeat [llength $ends] {}]
    set side 0
    while {[dict size $groups]} {
        lassign [lindex $ends $side] x y
        set best ""
        set best_distance -1
        dict for {gate members} $groups {
            foreach cell $members {
                set distance [expr {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $gate
                    set best_distance $distance
                }
            }
        }
        set tail [lindex $tails $side]
        foreach cell [shorten_order [nearest_order [dict get $groups $best] $x $y]] {
            lappend tail [lindex $cell 0]
            lassign $cell inst x y
        }
        lset tails $side $tail
        lset ends $side [list $x $y]
        dict unset groups $best
        set side [expr {($side + 1) % [llength $ends]}]
    }
    set order [lindex $tails 0]
    if {[llength $ends] > 1} { lappend order {*}[lreverse [lindex $tails 1]] }
    return $order
}

# flip-flops by clock and by gate
# Spare flip-flops have their clock tied low and join no chain.
set fabric_flops {}
set core_flops {}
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
    if {$clock eq $scan_fabric_clock} {
        lappend fabric_flops $inst
    } elseif {$clock eq $clock_pin} {
        lappend core_flops $inst
    } else {
        error "scan: [$inst getName] is clocked from '$clock', which no chain takes"
    }
}

# chains
# One chain takes every hclk flip-flop. For the placer the core's flip-flops
# are cut into columns from west to east and chained by location. Once the
# timing-driven placement is done, the chains are made by clock gate: the
# core's gates are put in one sequence, nearest first from the south-west
# corner, and the sequence is cut into chains of equal length, so at most one
# gate's group is split between two chains.
proc pin_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $scan_fabric_chain} { lappend core_chains $chain }
}

proc with_places {insts} {
    lmap inst $insts { list $inst {*}[$inst getLocation] }
}

proc location_chains {} {
    set fabric [with_places $::fabric_flops]
    set core_cells [lsort -integer -index 1 [with_places $::core_flops]]
    set chains [dict create $::scan_fabric_chain [chain_order $fabric]]
    set columns [llength $::core_chains]
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * [llength $core_cells] / $columns}]
        set last [expr {($column + 1) * [llength $core_cells] / $columns - 1}]
        dict set chains [lindex $::core_chains $column] [chain_order [lrange $core_cells $first $last]]
    }
    return [with_sync_rule $chains]
}

proc gate_members {} {
    set members [dict create $::scan_fabric_chain $::fabric_flops]
    lassign [ord::get_core_area] core_left core_bottom
    set sequence [chain_by_gate [with_places $::core_flops] $::gate_of \
        [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $core_bottom] 0]
    set columns [llength $::core_chains]
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * [llength $sequence] / $columns}]
        set last [expr {($column + 1) * [llength $sequence] / $columns - 1}]
        dict set members [lindex $::core_chains $column] [lrange $sequence $first $last]
    }
    return $members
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

proc with_sync_rule {chains} {
    dict for {chain order} $chains {
        set last [expr {[llength $order] - 1}]
        set last_cell [lindex $order $last]
        if {![first_stage $last_cell]} continue
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            set cell [lindex $order $index]
            if {![first_stage $cell]} break
        }
        lset order $index $last_cell
        lset order $last $cell
        dict set chains $chain $order
    }
    return $chains
}

# Each chain by clock gate, from its members' places as they stand. The cell
# that trades places with a last synchronizer stage is behind the same gate,
# or the gate's flip-flops would no longer follow each other.
proc gate_chains {members} {
    set chains {}
    dict for {chain insts} $members {
        dict set chains $chain [chain_by_gate [with_places $insts] $::gate_of {*}[pin_location "scan_in\[$chain\]"] \
            1 [pin_location "scan_out\[$chain\]"]]
    }
    set chains [with_sync_rule $chains]
    dict for {chain order} $chains {
        set gates [lmap inst $order { dict get $::gate_of $inst }]
        set runs {}
        foreach gate $gates {
            if {[lindex $runs end] ne $gate} { lappend runs $gate }
        }
        if {[llength $runs] != [llength [lsort -unique $runs]]} { error "scan: chain $chain splits a gate's flip-flops" }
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

wire_chains [location_chains]
puts "scan: $scan_chains chains, [llength $fabric_flops] $scan_fabric_clock and [llength $core_flops] $clock_pin flip-flops"
