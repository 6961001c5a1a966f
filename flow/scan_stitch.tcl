# Scan chains, stitched by location after the first global placement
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

# A chain runs north in the west half of its cells and back south in the east
# half, so both of its ends lie near the scan pins on the south edge.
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

# flip-flops by clock
set fabric {}
set core_cells {}
set clock_of_net {}
foreach inst [$block_db getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_of_net $net]} { dict set clock_of_net $net [clock_port $net] }
    set clock [dict get $clock_of_net $net]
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
# One chain takes every hclk flip-flop; the others share the clk_core
# flip-flops by columns from west to east.
set chains [dict create $scan_fabric_chain [chain_order $fabric]]
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $scan_fabric_chain} { lappend core_chains $chain }
}
set core_cells [lsort -integer -index 1 $core_cells]
set columns [llength $core_chains]
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $core_cells] / $columns}]
    set last [expr {($column + 1) * [llength $core_cells] / $columns - 1}]
    dict set chains [lindex $core_chains $column] [chain_order [lrange $core_cells $first $last]]
}

# A chain must not end on a synchronizer's first stage, whose output may then
# feed only the second stage: the last such cell trades places with the nearest
# earlier cell that is not one.
dict for {chain order} $chains {
    set last [expr {[llength $order] - 1}]
    if {![string match $scan_sync_first_stage [[lindex $order $last] getName]]} continue
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $scan_sync_first_stage [[lindex $order $index] getName]]} break
    }
    set cell [lindex $order $index]
    lset order $index [lindex $order $last]
    lset order $last $cell
    dict set chains $chain $order
}

# wiring
set buffer_master [[ord::get_db] findMaster $port_buffer]
set report [open $stage_dir/scan_chains.txt w]
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
    set previous [[$block_db findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block_db "scan_chain_${chain}_[$inst getName]"]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low; a buffer from the last QN replaces the tie cell.
    set out_net [[$block_db findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    set buffer [odb::dbInst_create $block_db $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    puts $report "$chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
puts "scan: [dict size $chains] chains, [llength $fabric] $scan_fabric_clock and [llength $core_cells] $clock_pin flip-flops"
