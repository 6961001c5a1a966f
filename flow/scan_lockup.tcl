# Lockup latches on the scan steps between clock gates
# Two flip-flops behind different gates part early in the tree, so the 5%
# derate on their clock paths makes a direct step fail hold unless the
# capture clock is about 8 ps early. A latch that is open while its clock is
# low, clocked from the launching flip-flop's own leaf net, holds the bit for
# half a cycle, so such a step needs no hold buffer.
set block_db [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster $scan_lockup_cell]
if {$latch_master eq "NULL"} { error "lockup: no cell $scan_lockup_cell" }

# The gate of a clock net: up through the tree to the first clock gate, or
# to the port.
proc tree_gate {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The flip-flop that drives a scan input, back through buffers and inverters
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set gates {}
set added 0
set long_steps 0
foreach inst [$block_db getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match $spare_name [$inst getName]]} continue
    set scan_input [$inst findITerm SI]
    set source [scan_source [$scan_input getNet]]
    if {$source eq ""} continue
    set source_clock [[$source findITerm CLK] getNet]
    set clock [[$inst findITerm CLK] getNet]
    foreach net [list $source_clock $clock] {
        if {![dict exists $gates $net]} { dict set gates $net [tree_gate $net] }
    }
    if {[dict get $gates $source_clock] eq [dict get $gates $clock]} continue

    # A long step's own wire holds the bit long enough, and through a latch it
    # would have half a cycle in the functional mode.
    lassign [$source getLocation] source_x source_y
    lassign [$inst getLocation] x y
    if {abs($source_x - $x) + abs($source_y - $y) > [ord::microns_to_dbu $scan_lockup_reach]} {
        incr long_steps
        continue
    }

    # The latch stands beside the launching flip-flop, on its leaf net.
    set name "scan_lockup_[incr added]"
    set latch [odb::dbInst_create $block_db $latch_master $name]
    set data [$scan_input getNet]
    $scan_input disconnect
    [$latch findITerm D] connect $data
    set out [odb::dbNet_create $block_db ${name}_q]
    [$latch findITerm Q] connect $out
    $scan_input connect $out
    [$latch findITerm CLK] connect $source_clock
    $latch setLocation {*}[$source getLocation]
    $latch setPlacementStatus PLACED
}
global_connect
puts "lockup: $added latches on scan steps between clock gates, $long_steps steps longer than $scan_lockup_reach um without one"
